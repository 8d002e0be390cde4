source constraints/speed_grade.sdc
create_clock -name core_clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 32 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

source constraints/tss_top.derate.sdc

# functional traffic on core_clk, with bist idle and the scan flops on their D inputs
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports mbist_en]

# u_clock_mux does not select scan_clk here, so the port is held still to leave no half-timed input
set_case_analysis 0 [get_ports scan_clk]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
source constraints/tss_top.ports.sdc

set reset_clock core_clk
source constraints/tss_top.resets.sdc
