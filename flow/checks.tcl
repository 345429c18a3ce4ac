# Every data pin and output is timed.
proc check_constrained {report} {
  check_setup -unconstrained_endpoints -verbose > $report
  if {[file size $report] > 0} {
    error "unconstrained endpoints, listed in $report"
  }
}

# Every supply pin of every instance is on its net, and both grids are whole.
proc check_supplies {} {
  set open {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $open] > 0} {
    error "[llength $open] supply pins on no net, such as [lrange $open 0 4]"
  }
  check_power_grid -net VDD
  check_power_grid -net VSS
}
