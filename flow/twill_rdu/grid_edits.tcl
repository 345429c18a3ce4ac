# EAST HALF AS THE MIRROR IMAGE OF THE WEST
# The grid tool extends a strap only at its east end, onto the strap of the next layer that it meets there,
# so the east column and the east edge strip came out unlike the west: in the east strip the partition
# grid's M8 reached over the VDD strap of M9, and the strip lost 18 of its VDD M6 straps. Outside the spine
# every supply shape east of the spine is removed and the shapes west of it are copied in mirrored. The
# spine holds the report queue SRAMs east of the axis and keeps the shapes the tool drew.
proc mirror_west_grid {spine_left spine_right} {
  set block [ord::get_db_block]
  set mirror_sum [expr {[[$block getDieArea] xMin] + [[$block getDieArea] xMax]}]
  set left [ord::microns_to_dbu $spine_left]
  set right [ord::microns_to_dbu $spine_right]
  set removed 0
  set copied 0
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      set west {}
      foreach sbox [$swire getWires] {
        set centre [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
        if {$centre > $right} {
          odb::dbSBox_destroy $sbox
          incr removed
        } elseif {$centre < $left} {
          lappend west $sbox
        }
      }
      foreach sbox $west {
        set shape [$sbox getWireShapeType]
        if {[$sbox isVia]} {
          set via [$sbox getTechVia]
          if {$via eq "NULL"} {
            set via [$sbox getBlockVia]
          }
          lassign [$sbox getViaXY] x y
          set copy [odb::dbSBox_create $swire $via [expr {$mirror_sum - $x}] $y $shape]
          if {[$copy xMin] != $mirror_sum - [$sbox xMax] || [$copy xMax] != $mirror_sum - [$sbox xMin]} {
            error "via [$via getName] is not symmetric about its origin"
          }
        } else {
          odb::dbSBox_create $swire [$sbox getTechLayer] [expr {$mirror_sum - [$sbox xMax]}] [$sbox yMin] \
            [expr {$mirror_sum - [$sbox xMin]}] [$sbox yMax] $shape
        }
        incr copied
      }
    }
  }
  return [list $removed $copied]
}

# SPINE STRAP ENDS
# The spine's M8 straps end short of the M9 straps that stand over the partitions' spine edges, and the
# partitions' own M8 runs at another phase, so the spine met the bump straps beside it only in the channels
# and bands. Each spine M8 strap is carried on at both ends over the next M9 strap of its net within reach,
# where no M8 of the other net comes within spacing, and joined to it by a via like the grid's own.
proc extend_spine_straps {spine_left spine_right strap_width reach spacing} {
  set block [ord::get_db_block]
  set strap_width [ord::microns_to_dbu $strap_width]
  set left [ord::microns_to_dbu $spine_left]
  set right [ord::microns_to_dbu $spine_right]
  set reach [ord::microns_to_dbu $reach]
  set spacing [ord::microns_to_dbu $spacing]

  # SHAPES ON M8 AND M9
  foreach net_name {VDD VSS} {
    set straps($net_name) {}
    set upper($net_name) {}
    set lower_boxes($net_name) {}
    set joints($net_name) {}
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia]} {
          set via [$sbox getTechVia]
          if {$via eq "NULL"} {
            set via [$sbox getBlockVia]
          }
          foreach shape [$via getBoxes] {
            if {[$shape getTechLayer] ne "NULL" && [[$shape getTechLayer] getName] eq "M8"} {
              lassign [$sbox getViaXY] x y
              lappend lower_boxes($net_name) [list [expr {$x + [$shape xMin]}] [expr {$y + [$shape yMin]}] \
                [expr {$x + [$shape xMax]}] [expr {$y + [$shape yMax]}]]
            }
          }
          if {[[$via getBottomLayer] getName] eq "M8" && [[$via getTopLayer] getName] eq "M9"} {
            lappend joints($net_name) [$sbox getViaXY]
            if {[$sbox getDX] == $strap_width && [$sbox getDY] == $strap_width} {
              set template($net_name) $via
            }
          }
          continue
        }
        set layer [[$sbox getTechLayer] getName]
        set box [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
        if {$layer eq "M8"} {
          lappend lower_boxes($net_name) $box
          set centre [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
          if {$centre > $left && $centre < $right} {
            lappend straps($net_name) [list $swire {*}$box]
          }
        } elseif {$layer eq "M9" && [$sbox getDY] > [$sbox getDX]} {
          lappend upper($net_name) $box
        }
      }
    }
  }

  set added 0
  foreach net_name {VDD VSS} other {VSS VDD} {
    foreach strap $straps($net_name) {
      lassign $strap swire x0 y0 x1 y1
      foreach side {-1 1} {
        set end [expr {$side < 0 ? $x0 : $x1}]

        # nearest M9 strap of the net that reaches past the end
        set target {}
        set best [expr {$reach + 1}]
        foreach box $upper($net_name) {
          lassign $box mx0 my0 mx1 my1
          if {$my0 > $y0 || $my1 < $y1} {
            continue
          }
          set distance [expr {$side < 0 ? $end - $mx0 : $mx1 - $end}]
          if {$distance > 0 && $distance < $best} {
            set best $distance
            set target $box
          }
        }
        if {$target eq ""} {
          continue
        }
        lassign $target mx0 my0 mx1 my1
        set ex0 [expr {$side < 0 ? $mx0 : $x1}]
        set ex1 [expr {$side < 0 ? $x0 : $mx1}]

        # other net's M8 within spacing
        set clear 1
        foreach box $lower_boxes($other) {
          lassign $box bx0 by0 bx1 by1
          if {$bx0 < $ex1 + $spacing && $bx1 > $ex0 - $spacing && $by0 < $y1 + $spacing && $by1 > $y0 - $spacing} {
            set clear 0
            break
          }
        }
        if {!$clear} {
          continue
        }
        odb::dbSBox_create $swire [[ord::get_db_tech] findLayer M8] $ex0 $y0 $ex1 $y1 STRIPE
        set joined 0
        foreach joint $joints($net_name) {
          lassign $joint jx jy
          if {$jx > $mx0 && $jx < $mx1 && $jy > $y0 && $jy < $y1} {
            set joined 1
          }
        }
        if {!$joined} {
          odb::dbSBox_create $swire $template($net_name) [expr {($mx0 + $mx1) / 2}] [expr {($y0 + $y1) / 2}] STRIPE
        }
        lappend lower_boxes($net_name) [list $ex0 $y0 $ex1 $y1]
        incr added
      }
    }
  }
  return $added
}
