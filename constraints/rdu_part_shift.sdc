# CLOCK
create_clock -name clk -period 10000 [get_ports clk]

# MODE
# Scan enable is held high for the whole shift. Capture cycles run with it low and are covered by the func mode at its shorter period.
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] rdu_part.tcl]
