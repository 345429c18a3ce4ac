# SETTINGS
# Each set holds these spares, in RVT like the logic around them, and one tie cell whose net holds every
# spare input low. The level's own file gives the distances and control prefixes, and may change the mix.
set spare_mix {
  inv   INVx2_ASAP7_75t_R   2
  buf   BUFx2_ASAP7_75t_R   2
  nand2 NAND2x1_ASAP7_75t_R 2
  nor2  NOR2x1_ASAP7_75t_R  2
  ao21  AO21x1_ASAP7_75t_R  1
  ao32  AO32x1_ASAP7_75t_R  1
  xor2  XOR2x1_ASAP7_75t_R  1
  sdf   SDFHx1_ASAP7_75t_R  1
}
set spare_tie TIELOx1_ASAP7_75t_R
set spare_register_masters {DFF* SDF* DHL* DLL*}
# The cover is built this far inside each distance, because legalisation spreads a set's 5 um of cells
# over the free sites nearby and so moves its mean.
set spare_allowance 1.5
source $::env(FLOW_DIR)/$::env(DESIGN)/spares.tcl

set spare_block [ord::get_db_block]
set spare_db [ord::get_db]
set spare_dbu [$spare_block getDbUnitsPerMicron]

# POINTS
# Logic cells and control registers of the layout as it stands, by their origins.
set logic_points {}
set control_points {}
foreach instance [$spare_block getInsts] {
  set master [$instance getMaster]
  if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW} || ![$instance isPlaced]} {
    continue
  }
  lassign [$instance getLocation] x y
  lappend logic_points $x $y
  set is_register 0
  foreach pattern $spare_register_masters {
    if {[string match $pattern [$master getName]]} {
      set is_register 1
    }
  }
  if {!$is_register} {
    continue
  }
  set name [string map {\\ {}} [$instance getName]]
  foreach prefix $spare_control_prefixes {
    if {[string first $prefix $name] == 0} {
      lappend control_points $x $y
      break
    }
  }
}
puts "SPARES: [expr {[llength $logic_points] / 2}] logic cells, [expr {[llength $control_points] / 2}] control registers"
if {[llength $logic_points] == 0} {
  error "SPARES: no placed logic cells"
}
if {[llength $control_points] == 0} {
  error "SPARES: no register matches the control prefixes $spare_control_prefixes"
}

# GREEDY COVER
# Candidate centres are cell origins, one per square of a quarter radius, so that a set starts on rows that
# hold logic and never inside a macro. The candidate that covers the most uncovered points is taken until
# every point is covered. Centres passed in cover their points beforehand.
proc spare_cover {points radius centres} {
  set r2 [expr {$radius * $radius}]
  set step [expr {max(1, $radius / 4)}]
  array set bucket {}
  array set centre_bucket {}
  foreach {x y} $centres {
    lappend centre_bucket([expr {$x / $radius}],[expr {$y / $radius}]) $x $y
  }

  set index 0
  array set best {}
  foreach {x y} $points {
    set bx [expr {$x / $radius}]
    set by [expr {$y / $radius}]
    set covered 0
    foreach dx {-1 0 1} {
      foreach dy {-1 0 1} {
        if {![info exists centre_bucket([expr {$bx + $dx}],[expr {$by + $dy}])]} {
          continue
        }
        foreach {centre_x centre_y} $centre_bucket([expr {$bx + $dx}],[expr {$by + $dy}]) {
          if {($x - $centre_x) * ($x - $centre_x) + ($y - $centre_y) * ($y - $centre_y) <= $r2} {
            set covered 1
          }
        }
      }
    }
    if {!$covered} {
      set px($index) $x
      set py($index) $y
      lappend bucket($bx,$by) $index
      incr index
    }
    set sx [expr {$x / $step}]
    set sy [expr {$y / $step}]
    set key $sx,$sy
    set offset [expr {abs($x - $sx * $step - $step / 2) + abs($y - $sy * $step - $step / 2)}]
    if {![info exists best($key)] || $offset < [lindex $best($key) 0]} {
      set best($key) [list $offset $x $y]
    }
  }
  if {$index == 0} {
    return {}
  }

  set candidates 0
  array set candidate_bucket {}
  foreach key [array names best] {
    lassign $best($key) offset x y
    set cx($candidates) $x
    set cy($candidates) $y
    lappend candidate_bucket([expr {$x / $radius}],[expr {$y / $radius}]) $candidates
    incr candidates
  }

  for {set candidate 0} {$candidate < $candidates} {incr candidate} {
    set x $cx($candidate)
    set y $cy($candidate)
    set count($candidate) 0
    foreach dx {-1 0 1} {
      foreach dy {-1 0 1} {
        set key [expr {$x / $radius + $dx}],[expr {$y / $radius + $dy}]
        if {![info exists bucket($key)]} {
          continue
        }
        foreach point $bucket($key) {
          if {($px($point) - $x) * ($px($point) - $x) + ($py($point) - $y) * ($py($point) - $y) <= $r2} {
            incr count($candidate)
          }
        }
      }
    }
  }

  set new_centres {}
  set left $index
  while {$left > 0} {
    set chosen 0
    for {set candidate 1} {$candidate < $candidates} {incr candidate} {
      if {$count($candidate) > $count($chosen)} {
        set chosen $candidate
      }
    }
    if {$count($chosen) == 0} {
      error "SPARES: $left points left that no candidate covers"
    }
    set x $cx($chosen)
    set y $cy($chosen)
    lappend new_centres $x $y
    foreach dx {-1 0 1} {
      foreach dy {-1 0 1} {
        set key [expr {$x / $radius + $dx}],[expr {$y / $radius + $dy}]
        if {![info exists bucket($key)]} {
          continue
        }
        set kept {}
        foreach point $bucket($key) {
          set px_point $px($point)
          set py_point $py($point)
          if {($px_point - $x) * ($px_point - $x) + ($py_point - $y) * ($py_point - $y) > $r2} {
            lappend kept $point
            continue
          }
          incr left -1
          foreach ex {-1 0 1} {
            foreach ey {-1 0 1} {
              set near [expr {$px_point / $radius + $ex}],[expr {$py_point / $radius + $ey}]
              if {![info exists candidate_bucket($near)]} {
                continue
              }
              foreach candidate $candidate_bucket($near) {
                if {($cx($candidate) - $px_point) * ($cx($candidate) - $px_point)
                    + ($cy($candidate) - $py_point) * ($cy($candidate) - $py_point) <= $r2} {
                  incr count($candidate) -1
                }
              }
            }
          }
        }
        set bucket($key) $kept
      }
    }
  }
  return $new_centres
}

set control_radius [expr {round(($spare_control_distance - $spare_allowance) * $spare_dbu)}]
set core_radius [expr {round(($spare_core_distance - $spare_allowance) * $spare_dbu)}]
set spare_centres [spare_cover $control_points $control_radius {}]
set control_sets [expr {[llength $spare_centres] / 2}]
lappend spare_centres {*}[spare_cover $logic_points $core_radius $spare_centres]
puts "SPARES: $control_sets sets for control registers within $spare_control_distance um,\
  [expr {[llength $spare_centres] / 2 - $control_sets}] more for logic cells within $spare_core_distance um"

# SETS
# Sets are numbered from the south-west corner, row by row of 20 um, so that neighbours get near numbers.
set ordered {}
foreach {x y} $spare_centres {
  lappend ordered [list [expr {$y / (20 * $spare_dbu)}] $x $y]
}
set ordered [lsort -integer -index 1 $ordered]
set ordered [lsort -integer -index 0 $ordered]

proc spare_place {block db name master_name net x y} {
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "SPARES: no master $master_name"
  }
  set instance [odb::dbInst_create $block $master $name]
  if {$instance eq "NULL"} {
    error "SPARES: $name exists already"
  }
  foreach iterm [$instance getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isInputSignal] && $master_name ne $::spare_tie} {
      $iterm connect $net
    } elseif {[$iterm isOutputSignal] && $master_name eq $::spare_tie} {
      $iterm connect $net
    }
  }
  $instance setOrient R0
  $instance setLocation $x $y
  $instance setPlacementStatus PLACED
  $instance setDoNotTouch 1
  lappend ::spare_cells $instance
}

set ::spare_cells {}
set ::spare_nets {}
set set_number 0
foreach centre $ordered {
  lassign $centre band x y
  incr set_number
  set net [odb::dbNet_create $spare_block spare_${set_number}_tie_lo]
  $net setSigType SIGNAL
  lappend ::spare_nets $net
  spare_place $spare_block $spare_db spare_${set_number}_tie $spare_tie $net $x $y
  foreach {kind master count} $spare_mix {
    for {set n 1} {$n <= $count} {incr n} {
      spare_place $spare_block $spare_db spare_${set_number}_${kind}_$n $master $net $x $y
    }
  }
  if {[llength [$net getITerms]] < 2} {
    error "SPARES: spare_${set_number}_tie_lo holds no spare input"
  }
  $net setDoNotTouch 1
}
global_connect
puts "SPARES: $set_number sets, [llength $::spare_cells] cells"
