# PORT ENVIRONMENT
# The timing views for the top are written without drivers, because a driver on clk would add its delay to every arc of the view.
if {![info exists timing_view]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# SPINE SIDE
set spine_inputs [get_ports {rst_n bc_valid bc_data[*] egr_ready scan_in[*]}]
set_input_delay {*}$outside -max 667 $spine_inputs
set_input_delay {*}$outside -min 0 $spine_inputs

set spine_outputs [get_ports {rej_valid rej_data[*] egr_valid egr_data[*] egr_first egr_last egr_tag[*] egr_die[*] egr_channel init_done scan_out[*]}]
set_output_delay {*}$outside -max 667 $spine_outputs
set_output_delay {*}$outside -min 0 $spine_outputs

# CHANNELS
# The negative minimum delays leave 35 ps of hold margin at the channel pins. A slot can be clocked up to 35 ps
# away from the top's mean arrival, and the top has only its port buffer there, with no room to repair hold.
set channel_inputs [get_ports {ch*_cmd_ready ch*_sense_valid ch*_sense_data[*] ch*_die_ready[*] ch*_sense_idle}]
set_input_delay {*}$outside -max 495 $channel_inputs
set_input_delay {*}$outside -min -35 $channel_inputs

set channel_outputs [get_ports {ch*_cmd_valid ch*_cmd_data[*]}]
set_output_delay {*}$outside -max 495 $channel_outputs
set_output_delay {*}$outside -min -35 $channel_outputs
