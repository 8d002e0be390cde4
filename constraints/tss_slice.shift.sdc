create_clock -name scan_clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 32 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

source constraints/tss_slice.derate.sdc

# shift mode holds scan_en high for the whole shift, so every scan flop takes its scan input
set_case_analysis 1 [get_ports scan_en]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set scan_reference [at_mean_arrival scan_clk]

# 45% of the shift period
set shift_inputs [get_ports {frag_valid frag_data[*] frag_last cmd_valid cmd_slot[*] cmd_row[*] cmd_bytes[*] rdo_ready rst_n scan_in[*]}]
set_input_delay {*}$scan_reference -max 4500 $shift_inputs
set_input_delay {*}$scan_reference -min 0 $shift_inputs
set_output_delay {*}$scan_reference -max 4500 [all_outputs]
set_output_delay {*}$scan_reference -min 0 [all_outputs]
