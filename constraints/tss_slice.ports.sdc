source constraints/speed_grade.sdc
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival core_clk]

# fragments from the top ports through the bist mux and the spine
set fragment_inputs [get_ports {frag_valid frag_data[*] frag_last}]
set_input_delay {*}$core_reference -max $slice_fragment_budget $fragment_inputs
set_input_delay {*}$core_reference -min 0 $fragment_inputs

# commands, read-out ready and reset from top registers
set registered_inputs [get_ports {cmd_valid cmd_slot[*] cmd_row[*] cmd_bytes[*] rdo_ready rst_n}]
set_input_delay {*}$core_reference -max 260 $registered_inputs
set_input_delay {*}$core_reference -min 0 $registered_inputs

# scan chains straight from the top ports
set_input_delay {*}$core_reference -max 640 [get_ports {scan_in[*]}]
set_input_delay {*}$core_reference -min 0 [get_ports {scan_in[*]}]

# every output is captured by a top register
set_output_delay {*}$core_reference -max 250 [all_outputs]
set_output_delay {*}$core_reference -min 0 [all_outputs]
