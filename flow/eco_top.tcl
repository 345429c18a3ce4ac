read_db $::env(START_DB)

# The top is not edited in release 1.1. Its layout is written again from release 1.0's database as the top's
# own DEF, which the sign-off configuration compares with release 1.0's DEF under [frozen]. A comment line
# says where it comes from.
set def_file $::env(RESULTS_DIR)/final.def
write_def $def_file.written
set input [open $def_file.written]
set output [open $def_file w]
puts $output "# Release 1.1 top: release 1.0's routed database, unchanged, written again by flow/eco_top.tcl"
fcopy $input $output
close $input
close $output
file delete $def_file.written
