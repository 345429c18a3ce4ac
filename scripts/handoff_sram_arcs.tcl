# An arc of a timing view is the worst path from or to its port, so it rests on an SRAM model when that path
# starts or ends at an SRAM, or crosses a partition pin whose own arc does.
set partition_cell ""
set partition_ports {}
if {[info exists ::env(PART_SRAM_ARCS)]} {
  set partition_cell $::env(PART_CELL)
  set file [open $::env(PART_SRAM_ARCS)]
  foreach line [split [read $file] "\n"] {
    set fields [split $line \t]
    if {[lindex $fields 0] eq "arc"} {
      dict set partition_ports [lindex $fields 1] 1
    }
  }
  close $file
}

set file [open $::env(SRAM_ARCS) w]
set paths 0
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_full_name $port]
  set input [expr {[get_property $port direction] eq "input"}]
  foreach side {max min} {
    if {$input} {
      set path_end [find_timing_paths -from $port -path_delay $side]
    } else {
      set path_end [find_timing_paths -to $port -path_delay $side]
    }
    if {$path_end eq ""} {
      continue
    }
    incr paths
    set models {}
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port]} {
        continue
      }
      set cell [get_cells -of_objects $pin]
      set master [get_property $cell ref_name]
      set pin_name [string range [get_full_name $pin] [string length [get_full_name $cell]/] end]
      if {[string match fake* $master] || ($master eq $partition_cell && [dict exists $partition_ports $pin_name])} {
        lappend models [get_full_name $pin]
      }
    }
    if {[llength $models] > 0} {
      puts $file [join [list arc $name $side [format %.1f [get_property $path_end slack]] {*}[lsort -unique $models]] \t]
    }
  }
}
puts $file [join [list paths $paths] \t]
close $file
