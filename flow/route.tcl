source flow/common.tcl
source flow/checks.tcl
source flow/corners.tcl
source flow/port_window.tcl
source flow/scan.tcl
source flow/ports.tcl

read_db $results/4_cts.odb
note_cells
read_timing_setup
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints_in_window $results/1_synth.sdc
flow_hook route_start

# global route
foreach {layer adjustment} $::env(ROUTE_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $reports/5_global_route.congestion.rpt -verbose
estimate_parasitics -global_routing
report_corners 5_global_route

# repair on the global routes, then the touched nets again
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS)
repair_timing -hold -hold_margin $::env(ROUTE_HOLD_MARGIN_PS) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
# repair removes buffers and rebuilds cones, and can leave an input on a gate
# (frag0_data[2] of the 1.0 GHz top once): it gets its buffer again, kept from
# later repair
foreach name [buffer_gated_inputs] {
  [[ord::get_db_block] findInst $name] setDoNotTouch 1
}
join_regions
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_global_route_repaired.congestion.rpt
global_connect
estimate_parasitics -global_routing
report_corners 5_global_route_repaired
write_db $results/5_1_global_route.odb

# detailed routing starts only from a global route that nearly meets setup
set slow_wns [expr {[sta::worst_slack_scene [lindex [sta::scenes] 0] max] * 1e12}]
if {$slow_wns < -$::env(ROUTE_SETUP_FLOOR_PS)} {
  error "setup at the slow corner misses by [format %.1f [expr {-$slow_wns}]] ps on the global routes"
}

# antennas
set antenna_violations [check_antennas -report_file $reports/5_antenna.rpt]
if {$antenna_violations > 0} {
  if {$::env(ANTENNA_CELL) eq ""} {
    error "$antenna_violations antenna violations and no diode cell"
  }
  repair_antennas $::env(ANTENNA_CELL) -ratio_margin $::env(ANTENNA_MARGIN_PCT)
  join_regions
  detailed_placement
  global_route -start_incremental
  global_route -end_incremental
}
utl::report "antenna violations after global route: $antenna_violations"

# detailed route
detailed_route -bottom_routing_layer $::env(DETAILED_BOTTOM_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -output_drc $reports/5_route.drc.rpt
check_antennas -report_file $reports/5_route.antenna.rpt
check_wiring

# the last misses are repaired on extracted wires, each round routed again
if {$::env(ROUTED_REPAIR_ROUNDS) > 0} {
  repair_routed_timing -rounds $::env(ROUTED_REPAIR_ROUNDS) -setup_margin $::env(ROUTED_SETUP_MARGIN_PS) \
    -hold_margin $::env(ROUTED_HOLD_MARGIN_PS) \
    -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules] \
    -route_args [list -bottom_routing_layer $::env(DETAILED_BOTTOM_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)]
  check_wiring
}

set gated [gated_inputs]
if {[llength $gated] > 0} {
  error "[llength $gated] inputs meet a gate or a synchronizer with no buffer after routing: [lrange $gated 0 9]"
}

# the database goes out before extraction, which drops the router's patches
write_db $results/5_route.odb
write_def $results/5_route.def

# timed as sign-off does, with the constraints read on extracted wires
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
read_constraints_in_window $results/1_synth.sdc
report_corners 5_route
