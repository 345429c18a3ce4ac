set platform $::env(PLATFORM_DIR)
set corner $::env(TIMING_CORNER)
set report_dir $::env(REPORT_DIR)
set clock_root_loads 16
file mkdir $report_dir

# LIBRARIES
# The same releases as the platform's corner lists, which leave out a later SIMPLE release at FF.
set process [dict get {slow SS typical TT fast FF} $corner]
set releases {INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120}
source $platform/liberty_suppressions.tcl
foreach vt $::env(VT_LIST) {
  dict for {group release} $releases {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${process}_nldm_$release.lib.gz
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_${process}_nldm_220123.lib
}
# The SRAMs have one view, which the constraints derate for every corner.
foreach macro $::env(TIMING_MACROS) {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# NETLISTS
foreach file [list $::env(PART_NETLIST) $::env(TOP_NETLIST) $::env(TOP_SPEF) $::env(PART_SPEF) \
    $::env(TOP_DEF) $::env(PART_DEF)] {
  if {![file readable $file]} {
    error "missing input $file"
  }
}
read_verilog $::env(PART_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design -hier twill_rdu

# PARASITICS
# Every copy of the partition takes the same extracted file under its own instance path. The SPEF reader
# only warns about a net or pin that the netlist lacks and then leaves it out, so any message stops the run.
proc read_parasitics {file args} {
  sta::redirect_string_begin
  set failed [catch {read_spef {*}$args $file} result]
  set messages [string trim [sta::redirect_string_end]]
  if {$failed && $messages eq ""} {
    set messages $result
  }
  if {$failed || $messages ne ""} {
    error "cannot read $file in full:\n[join [lrange [split $messages "\n"] 0 4] "\n"]"
  }
}
read_parasitics $::env(TOP_SPEF)
set copies [get_cells -filter "ref_name == rdu_part" *]
if {[llength $copies] != 8} {
  error "expected eight copies of rdu_part, found [llength $copies]"
}
foreach copy $copies {
  read_parasitics $::env(PART_SPEF) -path [get_full_name $copy]
}

# NETS WITHOUT WIRES
# Extraction writes a net that has no routed wire in the DEF, such as a special net, with its pins only,
# so its SPEF entry looks complete. Such nets are counted from each level's DEF.
proc unrouted_nets {def_file design} {
  set fh [open $def_file]
  set text [read $fh]
  close $fh
  if {![regexp -line {^DESIGN\s+(\S+)\s*;} $text -> name] || $name ne $design} {
    error "$def_file is not a layout of $design"
  }
  set special 0
  set start [string first "\nSPECIALNETS " $text]
  if {$start >= 0} {
    set section [string range $text $start [string first "\nEND SPECIALNETS" $text $start]]
    set special [regexp -all -line {^\s*- \S+.*\+ USE (SIGNAL|CLOCK)} $section]
  }
  set start [string first "\nNETS " $text]
  set end [string first "\nEND NETS" $text $start]
  if {$start < 0 || $end < 0} {
    error "$def_file has no NETS section"
  }
  set nets 0
  set unrouted {}
  set name ""
  foreach line [split [string range $text $start $end] "\n"] {
    if {[regexp {^\s*- (\S+)(.*)$} $line -> net rest]} {
      set name [string map {\\ {}} $net]
      set pins 0
      set wired 0
      set header 1
      set line $rest
    } elseif {$name eq ""} {
      continue
    }
    if {$header} {
      set plus [string first + $line]
      set head [expr {$plus < 0 ? $line : [string range $line 0 $plus-1]}]
      incr pins [regexp -all {\(\s*\S+\s+\S+\s*\)} $head]
      set header [expr {$plus < 0}]
    }
    if {[regexp {\+\s*(ROUTED|FIXED|COVER|NOSHIELD)\M} $line]} {
      set wired 1
    }
    if {[string match {*;} [string trimright $line]]} {
      if {$pins >= 2} {
        incr nets
        if {!$wired} {
          lappend unrouted $name
        }
      }
      set name ""
    }
  }
  puts "$def_file: [llength $unrouted] of $nets signal nets with two or more pins have no routed wire,\
    $special are special nets"
  return $unrouted
}
set unrouted_top [unrouted_nets $::env(TOP_DEF) twill_rdu]
set unrouted_part [unrouted_nets $::env(PART_DEF) rdu_part]

# A name that the netlist lacks means that the DEF belongs to another layout.
set ::bare_nets {}
foreach name $unrouted_top {
  if {[get_nets -quiet $name] eq ""} {
    error "$::env(TOP_DEF) names net $name, which the netlist lacks"
  }
  lappend ::bare_nets $name
}
foreach copy $copies {
  foreach name $unrouted_part {
    set net [get_nets -quiet [get_full_name $copy]/$name]
    if {$net eq ""} {
      error "$::env(PART_DEF) names net $name, which the netlist lacks"
    }
    lappend ::bare_nets [get_full_name $net]
  }
}

# Tie cells and outputs that drive nothing may lack parasitics. Any other driver or input port without
# them means that a file does not match its netlist.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated 0
foreach line [split $annotation "\n"] {
  if {![regexp {^\s+(\S+)\s*$} $line -> name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    if {[string match TIE* [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      continue
    }
    set driver 1
  } else {
    set net [get_nets -quiet -of_objects [get_ports -quiet $name]]
    set driver 0
  }
  if {$net eq "" || [llength [get_pins -quiet -of_objects $net]] > $driver} {
    incr unannotated
    lappend ::bare_nets [expr {$net eq "" ? $name : [get_full_name $net]}]
  }
}
puts "timer: $unannotated loaded nets without parasitics"
set ::bare_nets [lsort -unique $::bare_nets]
puts "nets without parasitics: [llength $::bare_nets] in the flat design"
if {[llength $::bare_nets] > 0} {
  puts "  such as [join [lrange $::bare_nets 0 4] {, }]"
}

# CLOCK TREE
# A built tree leaves the clock port with a few loads. Without one the clock stays ideal, and the figures
# then only show that the script runs.
set clock_loads [llength [get_pins -of_objects [get_nets -of_objects [get_ports clk]]]]
set ::clock_tree_built [expr {$clock_loads <= $clock_root_loads}]
puts "clock port: $clock_loads loads, [expr {$::clock_tree_built ? {propagated clock} : {no tree, ideal clock}}]"
