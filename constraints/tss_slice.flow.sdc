source constraints/speed_grade.sdc
create_clock -name core_clk -period $core_period [get_ports clk]
create_clock -name scan_clk -period 10000 -add [get_ports clk]
set_clock_uncertainty -setup 32 [get_clocks {core_clk scan_clk}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk scan_clk}]

# core_clk and scan_clk share the port clk and are never present together
set_clock_groups -physically_exclusive -group core_clk -group scan_clk

source constraints/tss_slice.derate.sdc

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
source constraints/tss_slice.ports.sdc

# outputs keep a tenth of the views' 320 ps slew limit in hand, because the
# top's own load on a pin can pass the 5 fF of its budget
set_max_transition 288 [all_outputs]

# scan ports also at the shift budget, with scan_en free so that shift paths get hold repair
set scan_reference [at_mean_arrival scan_clk]
set_input_delay {*}$scan_reference -max 4500 [get_ports scan_en]
set_input_delay {*}$scan_reference -min 0 [get_ports scan_en]
set_input_delay {*}$scan_reference -max 4500 -add_delay [get_ports {scan_in[*]}]
set_input_delay {*}$scan_reference -min 0 -add_delay [get_ports {scan_in[*]}]
set_output_delay {*}$scan_reference -max 4500 -add_delay [get_ports {scan_out[*]}]
set_output_delay {*}$scan_reference -min 0 -add_delay [get_ports {scan_out[*]}]
