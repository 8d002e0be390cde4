source constraints/speed_grade.sdc
create_clock -name core_clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 32 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

source constraints/tss_slice.derate.sdc

# scan_en is low outside shift, so the timing views hold the functional arcs
set_case_analysis 0 [get_ports scan_en]

# no driving cells, because a timing model would count the clock driver into every arc
source constraints/tss_slice.ports.sdc
