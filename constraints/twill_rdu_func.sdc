# CLOCK
create_clock -name clk -period 1111 [get_ports clk]

# MODE
# Scan enable is held low in function. The timing views leave it free, so that their arcs carry its setup
# and hold for the chip's shift mode.
if {![info exists timing_view]} {
    set_case_analysis 0 [get_ports scan_en]
}

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] twill_rdu.tcl]

# SCAN ENABLE
# The layout flow frees scan_en for its buffer tree and hold repair, and then sees the shift mode's minimum
# delay. Case analysis holds the port in this mode.
set_input_delay {*}$outside -min 0 [get_ports scan_en]
