source flow/common.tcl
source flow/checks.tcl
source flow/corners.tcl
source flow/scan.tcl

read_db $results/3_place.odb
note_cells
read_constraints $results/1_synth.sdc
read_timing_setup
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
flow_hook cts_start

# the memories stay on the clock net: the builder's tree clocks them within
# the registers' range at both corners, where a buffer hung from a node above
# them was wire-bound and came 70 ps after the registers at the fast corner,
# and its hold padding at the memory inputs cost more setup on global routes
# than repair could win back
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
  -max_skew $::env(CTS_MAX_SKEW_PS) -max_slew $::env(CTS_MAX_SLEW_PS) -max_sink_slew $::env(CTS_MAX_SINK_SLEW_PS) \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER_UM) \
  -sink_clustering_buffer $::env(CTS_LEAF_BUFFER) {*}$::env(CTS_OPTIONS)

proc clock_arrival {pin} {
  return [get_property [get_pins $pin] arrival_max_rise]
}

set block [ord::get_db_block]
join_regions
detailed_placement
estimate_parasitics -placement
repair_clock_tree -max_skew $::env(CTS_MAX_SKEW_PS) {*}$::env(CTS_REPAIR_OPTIONS)
report_clock_skew -digits 1

# scan chains along the tree
# stitched by place, half of the shift hops joined flops on different
# branches, where the early and late derates of the clock paths left them up
# to 35 ps short of hold, and their padding was most of the hold buffers; the
# chains now follow the tree, leaf by leaf
scan_restitch_by_tree $::env(CLOCK_NET) clock_arrival
join_regions
detailed_placement

# port budgets now count from the built tree
# the constraints pick the register at the mean arrival when they are read,
# so the wires must be estimated first or the pick falls on an early pin
read_timing_setup
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints $results/1_synth.sdc
report_corners 4_cts_tree
flow_hook cts_built

# a buffer behind every input that meets a gate or a synchronizer directly
# placement's repair rebuilt some input cones into the gates at the pins, and
# sign-off wants a buffer at each switching port; ports into registers and
# buffers are left alone, since a buffer there costs the tight port paths
set input_buffers 0
set started [clock milliseconds]
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  set gates 0
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[string match $::env(CTS_BUFFER_PATTERN) [$master getName]]} {
      continue
    }
    # a synchronizer's input has no port budget, so a buffer there costs nothing
    if {![$master isSequential] || [is_synchronizer_stage [string map {\\ {}} [$inst getName]]]} {
      incr gates
    }
  }
  if {$gates > 0} {
    insert_buffer -buffer_cell $::env(INPUT_BUFFER) -net [get_nets -of_objects [get_ports [$bterm getName]]] \
      -buffer_name input_buffer -net_name input_buffered
    incr input_buffers
  }
}
utl::report "input buffers added: $input_buffers in [expr {([clock milliseconds] - $started) / 1000}] s"

# setup, then hold at both corners
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
join_regions
detailed_placement
global_connect
check_placement -verbose
check_supplies

estimate_parasitics -placement
report_corners 4_cts
report_cts -out_file $reports/4_cts.tree.rpt

write_db $results/4_cts.odb
write_sdc $results/4_cts.sdc
write_verilog $results/4_cts.v
