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
foreach file [list $::env(PART_NETLIST) $::env(TOP_NETLIST) $::env(TOP_SPEF) $::env(PART_SPEF)] {
  if {![file readable $file]} {
    error "missing input $file"
  }
}
read_verilog $::env(PART_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design -hier twill_rdu

# PARASITICS
# Every copy of the partition takes the same extracted file under its own instance path.
read_spef $::env(TOP_SPEF)
set copies [get_cells -filter "ref_name == rdu_part" *]
if {[llength $copies] != 8} {
  error "expected eight copies of rdu_part, found [llength $copies]"
}
foreach copy $copies {
  read_spef -path [get_full_name $copy] $::env(PART_SPEF)
}

# Tie cells and outputs that drive nothing may lack parasitics. Any other driver without them means that a
# file does not match its netlist.
with_output_to_variable unannotated {report_parasitic_annotation -report_unannotated}
set missing {}
foreach line [lrange [split $unannotated "\n"] 1 end] {
  set name [string trim $line]
  if {$name eq ""} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    continue
  }
  if {[string match TIE* [get_property [get_cells -of_objects $pin] ref_name]]} {
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net ne "" && [llength [get_pins -of_objects $net]] > 1} {
    lappend missing $name
  }
}
if {[llength $missing] > 0} {
  error "[llength $missing] loaded nets have no parasitics, such as [lrange $missing 0 4]"
}

# CLOCK TREE
# A built tree leaves the clock port with a few loads. Without one the clock stays ideal, and the figures
# then only show that the script runs.
set clock_loads [llength [get_pins -of_objects [get_nets -of_objects [get_ports clk]]]]
set ::clock_tree_built [expr {$clock_loads <= $clock_root_loads}]
puts "clock port: $clock_loads loads, [expr {$::clock_tree_built ? {propagated clock} : {no tree, ideal clock}}]"
