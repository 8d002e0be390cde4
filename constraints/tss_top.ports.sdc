source constraints/speed_grade.sdc
set_load 5 [all_outputs]
set_load 10 [get_ports {db_valid db_data[*]}]

source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival core_clk]

# transport engine streams
set stream_inputs [get_ports {frag*_valid frag*_data[*] frag*_last rdo*_ready}]
set_input_delay {*}$core_reference -max $stream_input_budget $stream_inputs
set_input_delay {*}$core_reference -min 0 $stream_inputs
set stream_outputs [get_ports {frag*_ready rdo*_valid rdo*_data[*] rdo*_last rdo*_slot[*] rdo*_bytes[*] rdo*_abort}]
set_output_delay {*}$core_reference -max $stream_output_budget $stream_outputs
set_output_delay {*}$core_reference -min 0 $stream_outputs

# doorbells
set_input_delay {*}$core_reference -max 585 [get_ports db_ready]
set_input_delay {*}$core_reference -min 0 [get_ports db_ready]
set_output_delay {*}$core_reference -max 585 [get_ports {db_valid db_data[*]}]
set_output_delay {*}$core_reference -min 0 [get_ports {db_valid db_data[*]}]

# power controller, bist and scan inputs
set control_inputs [get_ports {pwr_iso_en mbist_en scan_in[*]}]
set_input_delay {*}$core_reference -max 430 $control_inputs
set_input_delay {*}$core_reference -min 0 $control_inputs
set_output_delay {*}$core_reference -max 535 [get_ports {mbist_done mbist_fail[*]}]
set_output_delay {*}$core_reference -min 0 [get_ports {mbist_done mbist_fail[*]}]
