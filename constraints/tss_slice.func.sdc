source constraints/speed_grade.sdc
create_clock -name core_clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 32 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

source constraints/tss_slice.derate.sdc

# scan_en is low outside shift, so functional mode times only the D paths of the scan flops
set_case_analysis 0 [get_ports scan_en]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
source constraints/tss_slice.ports.sdc
