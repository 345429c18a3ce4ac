set insertion_limit $::env(INSERTION_LIMIT)
set skew_limit $::env(SKEW_LIMIT)
set top_budget $::env(TOP_TREE_BUDGET)
set slot_spread_budget $::env(SLOT_SPREAD_BUDGET)
set partition_budget $::env(PARTITION_TREE_BUDGET)
set partition_skew_budget $::env(PARTITION_SKEW_BUDGET)
set spine_match_budget $::env(SPINE_MATCH_BUDGET)
source scripts/flat_design.tcl
read_sdc constraints/twill_rdu_func.sdc

# SINK ARRIVALS
# Late arrivals at every register and SRAM clock pin, with the late derate of the constraints.
# A spare flop (an instance named spare_) has its clock pin on its set's tie cell, so it has no arrival and
# is counted apart. Every other clock pin without an arrival fails the check.
set spare_flops [expr {$::env(SPARE_FLOPS_TOP) + $::env(PARTITION_COUNT) * $::env(SPARE_FLOPS_PARTITION)}]
set arrivals {}
set unclocked {}
set tied 0
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $late] || abs($late) > 1e6} {
    set instance [lindex [split [get_full_name [get_cells -of_objects $pin]] /] end]
    set drivers [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"]
    if {[string match spare_* $instance] && [llength $drivers] == 1
        && [string match TIE* [get_property [get_cells -of_objects $drivers] ref_name]]} {
      incr tied
    } else {
      lappend unclocked $name
    }
    continue
  }
  set group spine
  regexp {^(u_part[0-7])/} $name -> group
  if {[string match fake* [get_property [get_cells -of_objects $pin] ref_name]]} {
    append group " SRAM"
  }
  dict lappend arrivals $group [list $late $name]
}
if {[dict size $arrivals] == 0} {
  error "no register clock pin has an arrival"
}

# TABLE
if {!$::clock_tree_built} {
  puts "no clock tree: the arrivals below come from an unbuffered clock net and are no latency"
}
puts [format "%-16s %6s %9s %9s %9s" group sinks earliest mean latest]
set all {}
foreach group [lsort [dict keys $arrivals]] {
  set times [lsort -real -index 0 [dict get $arrivals $group]]
  lappend all {*}$times
  set values [lmap item $times {lindex $item 0}]
  puts [format "%-16s %6d %9.1f %9.1f %9.1f" $group [llength $values] [lindex $values 0] \
    [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [lindex $values end]]
}

# PLAN BUDGETS
# Each partition copy is measured from its own clock pin, flops and SRAMs together.
set pin_arrivals {}
set partition_failures {}
set partition_flop_times {}
foreach copy [lsort [lmap copy $copies {get_full_name $copy}]] {
  set at [get_property [get_pins $copy/clk] arrival_max_rise]
  if {![string is double -strict $at] || abs($at) > 1e6 ||
      ![dict exists $arrivals $copy] || ![dict exists $arrivals "$copy SRAM"]} {
    lappend partition_failures "$copy unclocked"
    continue
  }
  dict set pin_arrivals $copy $at
  set values {}
  foreach group [list $copy "$copy SRAM"] {
    lappend values {*}[lmap item [dict get $arrivals $group] {lindex $item 0}]
  }
  lappend partition_flop_times {*}[lmap item [dict get $arrivals $copy] {lindex $item 0}]
  set tree [expr {[tcl::mathfunc::max {*}$values] - $at}]
  set copy_skew [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
  puts [format "%-16s clock pin at %.1f ps, its tree %.1f ps, skew %.1f ps" $copy $at $tree $copy_skew]
  if {$tree > $partition_budget} {
    lappend partition_failures [format "%s tree %.1f ps" $copy $tree]
  }
  if {$copy_skew > $partition_skew_budget} {
    lappend partition_failures [format "%s skew %.1f ps" $copy $copy_skew]
  }
}
set pin_times [dict values $pin_arrivals]
set top_tree [tcl::mathfunc::max {*}$pin_times]
set slot_spread [expr {$top_tree - [tcl::mathfunc::min {*}$pin_times]}]
set partition_mean [expr {[tcl::mathop::+ {*}$partition_flop_times] / [llength $partition_flop_times]}]
set spine_offsets {}
foreach group {spine "spine SRAM"} {
  if {![dict exists $arrivals $group]} {
    error "no clock pin arrival in $group"
  }
  set values [lmap item [dict get $arrivals $group] {lindex $item 0}]
  lappend spine_offsets $group [expr {[tcl::mathop::+ {*}$values] / [llength $values] - $partition_mean}]
}
puts [format "top tree %.1f ps to the latest partition pin, spread %.1f ps, budgets %s and %s ps" \
  $top_tree $slot_spread $top_budget $slot_spread_budget]
puts [format "partition trees and skews, budgets %s and %s ps" $partition_budget $partition_skew_budget]
foreach {group offset} $spine_offsets {
  puts [format "%s mean %+.1f ps from the partitions' register mean of %.1f ps, budget %s ps" \
    $group $offset $partition_mean $spine_match_budget]
}
set all [lsort -real -index 0 $all]
lassign [lindex $all 0] earliest earliest_pin
lassign [lindex $all end] latest latest_pin
set skew [expr {$latest - $earliest}]
puts [format "insertion %.1f ps at %s, limit %s ps" $latest $latest_pin $insertion_limit]
puts [format "skew %.1f ps, from %s to %s, limit %s ps" $skew $earliest_pin $latest_pin $skew_limit]

# The latest arrival must agree with the timer's own clock latency report.
if {$::clock_tree_built} {
  with_output_to_variable latency {report_clock_latency -clock clk -digits 1}
  if {![regexp {\n\s*(-?[\d.]+)\s+(-?[\d.]+)\s+latency} $latency -> early_latency late_latency]} {
    error "cannot read the clock latency report:\n$latency"
  }
  if {abs($late_latency - $latest) > 0.5} {
    error "the latest arrival, [format %.1f $latest] ps, differs from the reported latency, $late_latency ps"
  }
}

# NETS WITHOUT PARASITICS
# Only a clock net without parasitics falsifies the figures above. The flat timing check fails on the others.
set bare_clock_nets {}
foreach name $::bare_nets {
  foreach pin [get_pins -quiet -of_objects [get_nets -quiet $name]] {
    if {[get_property $pin clocks] ne ""} {
      lappend bare_clock_nets $name
      break
    }
  }
}
puts "clock nets without parasitics: [llength $bare_clock_nets]"
puts "register clock pins tied low (spare flops): $tied, against $spare_flops in the spare lists"

# VERDICT
set failures {}
if {[llength $bare_clock_nets] > 0} {
  lappend failures "[llength $bare_clock_nets] clock nets without parasitics, such as [lindex $bare_clock_nets 0]"
}
if {[llength $unclocked] > 0} {
  lappend failures "[llength $unclocked] clock pins without an arrival, such as [lindex $unclocked 0]"
}
if {$tied != $spare_flops} {
  lappend failures "$tied spare flops with a tied clock, against $spare_flops in the spare lists"
}
if {!$::clock_tree_built} {
  lappend failures "the clock has no tree, so nothing was measured"
} else {
  if {$latest > $insertion_limit} {
    lappend failures [format "insertion %.1f ps" $latest]
  }
  if {$skew > $skew_limit} {
    lappend failures [format "skew %.1f ps" $skew]
  }
  if {$top_tree > $top_budget} {
    lappend failures [format "top tree %.1f ps" $top_tree]
  }
  if {$slot_spread > $slot_spread_budget} {
    lappend failures [format "partition pins %.1f ps apart" $slot_spread]
  }
  lappend failures {*}$partition_failures
  foreach {group offset} $spine_offsets {
    if {abs($offset) > $spine_match_budget} {
      lappend failures [format "%s %+.1f ps from the partitions" $group $offset]
    }
  }
}
if {[llength $failures] > 0} {
  puts "CLOCK FAIL: [join $failures {, }]"
  exit 1
}
puts "CLOCK PASS: insertion and skew within the limits, trees within the budgets"
