create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 32 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

source constraints/tss_top.derate.sdc

# scan shift: u_clock_mux selects scan_clk, the scan outputs are enabled and every scan flop takes its scan input
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# u_clock_mux does not select clk here, so the port is held still to leave no half-timed input
set_case_analysis 0 [get_ports clk]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
set_load 10 [get_ports {db_valid db_data[*]}]

source /opt/signoff/sdc.tcl
set scan_reference [at_mean_arrival scan_clk]

# 40% of the shift period
set shift_inputs [get_ports {frag*_valid frag*_data[*] frag*_last rdo*_ready db_ready pwr_iso_en mbist_en scan_in[*]}]
set_input_delay {*}$scan_reference -max 4000 $shift_inputs
set_input_delay {*}$scan_reference -min 0 $shift_inputs
set_output_delay {*}$scan_reference -max 4000 [all_outputs]
set_output_delay {*}$scan_reference -min 0 [all_outputs]

set reset_clock scan_clk
source constraints/tss_top.resets.sdc
