source constraints/speed_grade.sdc
create_clock -name core_clk -period $core_period [get_ports clk]
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 32 [get_clocks {core_clk scan_clk}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk scan_clk}]

# u_clock_mux passes one of the two clocks to every register, so no path runs between them
set_clock_groups -logically_exclusive -group core_clk -group scan_clk

# test_mode is held still in every mode that sign-off times, where it selects
# one clock by case analysis; left free here, it would make the mux's select a
# gating check that hold repair pads by thousands of picoseconds. synthesis
# times no gating checks and lacks the command
if {[llength [info commands set_disable_inferred_clock_gating]] > 0} {
  set_disable_inferred_clock_gating [get_cells u_clock_mux.u_mux]
}

source constraints/tss_top.derate.sdc

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
source constraints/tss_top.ports.sdc

# test ports at the shift budget, with test_mode and scan_en free so that shift paths get hold repair
set scan_reference [at_mean_arrival scan_clk]
set_input_delay {*}$scan_reference -max 4000 [get_ports {test_mode scan_en}]
set_input_delay {*}$scan_reference -min 0 [get_ports {test_mode scan_en}]
set_input_delay {*}$scan_reference -max 4000 -add_delay [get_ports {scan_in[*]}]
set_input_delay {*}$scan_reference -min 0 -add_delay [get_ports {scan_in[*]}]
set_output_delay {*}$scan_reference -max 4000 [get_ports {scan_out[*]}]
set_output_delay {*}$scan_reference -min 0 [get_ports {scan_out[*]}]

set reset_clock core_clk
source constraints/tss_top.resets.sdc
