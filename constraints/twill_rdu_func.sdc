# CLOCK
create_clock -name clk -period 1111 [get_ports clk]

# MODE
# Scan enable is held low in function. It is static in both modes, so its own paths to the scan flops and
# clock gates are timed in neither.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] twill_rdu.tcl]
