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
  set widened 0
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      set west {}
      set across {}
      foreach sbox [$swire getWires] {
        set centre [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
        if {$centre > $right} {
          odb::dbSBox_destroy $sbox
          incr removed
        } elseif {$centre < $left} {
          lappend west $sbox
        } elseif {![$sbox isVia] && [$sbox xMin] < $left && [$sbox xMax] > $right} {
          lappend across $sbox
        }
      }
      # A strap that crosses the spine keeps the tool's ends, which differ at the two edges of the core: the
      # west end reaches the row end strap and the east end stops at the M9 strap before it. It is widened
      # to the union of itself and its mirror image, so that it covers the mirrored vias at the east end.
      foreach sbox $across {
        set x0 [expr {min([$sbox xMin], $mirror_sum - [$sbox xMax])}]
        set x1 [expr {max([$sbox xMax], $mirror_sum - [$sbox xMin])}]
        if {$x0 != [$sbox xMin] || $x1 != [$sbox xMax]} {
          set layer [$sbox getTechLayer]
          set shape [$sbox getWireShapeType]
          set y0 [$sbox yMin]
          set y1 [$sbox yMax]
          odb::dbSBox_destroy $sbox
          odb::dbSBox_create $swire $layer $x0 $y0 $x1 $y1 $shape
          incr widened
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
  return [list $removed $copied $widened]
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
  set min_spacing [ord::microns_to_dbu 0.040]
  set wide_run [ord::microns_to_dbu 1.800]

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
  set bridged 0
  set skipped 0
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

        # M8 of the same net within spacing: where the partitions' M8 ends on the same M9 strap a little
        # above or below, the gap between the two is filled over their common width, so that they form one
        # shape. The wide spacing holds over a parallel run of 1.8 um or more, the minimum spacing of the
        # layer below that. Shapes that touch the strap or its extension are part of it. Any other shape of
        # the net within spacing leaves the strap as it is.
        set ux0 [expr {min($x0, $ex0)}]
        set ux1 [expr {max($x1, $ex1)}]
        set bridges {}
        foreach box $lower_boxes($net_name) {
          lassign $box bx0 by0 bx1 by1
          if {$bx0 <= $ux1 && $bx1 >= $ux0 && $by0 <= $y1 && $by1 >= $y0} {
            continue
          }
          set gap_x [expr {max($bx0 - $ex1, $ex0 - $bx1)}]
          set gap_y [expr {max($by0 - $y1, $y0 - $by1)}]
          set common [expr {min($ex1, $bx1) - max($ex0, $bx0)}]
          set run [expr {$gap_y > 0 ? $common : min($y1, $by1) - max($y0, $by0)}]
          set needed [expr {$run >= $wide_run ? $spacing : $min_spacing}]
          if {hypot(max($gap_x, 0), max($gap_y, 0)) >= $needed} {
            continue
          }
          if {$gap_x < 0 && $gap_y > 0 && $common >= $strap_width - $min_spacing} {
            set bridge [list [expr {max($ex0, $bx0)}] [expr {$by0 > $y1 ? $y1 : $by1}] \
              [expr {min($ex1, $bx1)}] [expr {$by0 > $y1 ? $by0 : $y0}]]
            set bridges [lsort -unique [concat $bridges [list $bridge]]]
          } else {
            set clear 0
            break
          }
        }
        foreach bridge $bridges {
          lassign $bridge bx0 by0 bx1 by1
          foreach box $lower_boxes($other) {
            lassign $box ox0 oy0 ox1 oy1
            if {$ox0 < $bx1 + $spacing && $ox1 > $bx0 - $spacing && $oy0 < $by1 + $spacing && $oy1 > $by0 - $spacing} {
              set clear 0
            }
          }
        }
        if {!$clear} {
          incr skipped
          continue
        }
        foreach bridge $bridges {
          odb::dbSBox_create $swire [[ord::get_db_tech] findLayer M8] {*}$bridge STRIPE
          lappend lower_boxes($net_name) $bridge
          incr bridged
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
  return [list $added $bridged $skipped]
}
