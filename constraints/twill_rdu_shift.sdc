# CLOCK
create_clock -name clk -period 10000 [get_ports clk]

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] twill_rdu.tcl]

# SCAN ENABLE
# Scan enable is timed as an input of the test clock, so its buffer tree to every SE pin and clock gate
# test enable must settle within the period. The chip gets half the test period to bring it to the pin.
# Capture cycles run with scan enable low and are covered by the func mode at its shorter period.
set_input_delay {*}$outside -max 5000 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
