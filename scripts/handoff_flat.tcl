set mode $::env(TIMING_MODE)
source scripts/flat_design.tcl
foreach file $::env(MODE_SDC) {
  read_sdc $file
}
set name ${mode}_$corner
set table [open $::env(TABLE_FILE) w]

# REPORTS
report_checks -path_delay max -group_path_count 3 -digits 1 > $report_dir/${name}_setup.rpt
report_checks -path_delay min -group_path_count 3 -digits 1 > $report_dir/${name}_hold.rpt
check_setup -unconstrained_endpoints -verbose > $report_dir/${name}_unconstrained.rpt

# SUMMARY
foreach {check side} {setup max hold min} {
  puts $table [join [list summary $check [format %.1f [worst_slack -$side]] \
    [format %.1f [total_negative_slack -$side]] [sta::endpoint_violation_count $side]] \t]
}

# WORST PATHS
# Paths that start or end at an SRAM are timed on the kit's typical view of it.
proc point_name {pin} {
  if {[get_property $pin is_port]} {
    return [list [get_full_name $pin] ""]
  }
  set master [get_property [get_cells -of_objects $pin] ref_name]
  return [list [get_full_name $pin] [expr {[string match fake* $master] ? $master : ""}]]
}
foreach {check side} {setup max hold min} {
  foreach path_end [find_timing_paths -path_delay $side -group_path_count 3 -endpoint_path_count 1] {
    lassign [point_name [get_property $path_end startpoint]] start start_model
    lassign [point_name [get_property $path_end endpoint]] end end_model
    puts $table [join [list path $check [$path_end path_group_name] [format %.1f [get_property $path_end slack]] \
      $start $end [string trim "$start_model $end_model"]] \t]
  }
}

# SLOTS
# The worst slack of every path through a partition pin, for each side and direction of the partition.
foreach copy [lsort [lmap copy $copies {get_full_name $copy}]] {
  set clock_pin [get_pins $copy/clk]
  puts $table [join [list clock $copy [format %.1f [get_property $clock_pin arrival_max_rise]] \
    [format %.1f [get_property $clock_pin arrival_min_rise]]] \t]
  set worst {}
  foreach pin [get_pins $copy/*] {
    set port [string range [get_full_name $pin] [string length $copy/] end]
    if {$port eq "clk"} {
      continue
    }
    set side [expr {[string match ch* $port] ? "channel" : "spine"}]
    set direction [get_property $pin direction]
    foreach {check property} {setup slack_max hold slack_min} {
      set slack [get_property $pin $property]
      if {![string is double -strict $slack] || abs($slack) > 1e6} {
        continue
      }
      set key [list $side $direction $check]
      if {![dict exists $worst $key] || $slack < [lindex [dict get $worst $key] 0]} {
        dict set worst $key [list $slack $port]
      }
    }
  }
  dict for {key value} $worst {
    puts $table [join [list port $copy {*}$key [format %.1f [lindex $value 0]] [lindex $value 1]] \t]
  }
}

# VERDICT
set failures {}
if {[file size $report_dir/${name}_unconstrained.rpt] > 0} {
  lappend failures "unconstrained endpoints, see $report_dir/${name}_unconstrained.rpt"
}
if {[llength $::bare_nets] > 0} {
  lappend failures "[llength $::bare_nets] nets without parasitics"
}
if {!$::clock_tree_built} {
  lappend failures "no clock tree, so the clock is ideal"
}
puts $table [join [list verdict {*}$failures] \t]
close $table
