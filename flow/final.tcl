source flow/common.tcl
source flow/checks.tcl

read_db $results/5_route.odb
flow_hook final_start

# nets routed again where sign-off's layout check found a fault in the route
if {$::env(ECO_NETS) ne ""} {
  read_timing_setup
  set block [ord::get_db_block]
  global_route -start_incremental
  foreach name $::env(ECO_NETS) {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "no net $name to route again"
    }
    odb::dbWire_destroy [$net getWire]
  }
  global_route -end_incremental
  detailed_route -bottom_routing_layer $::env(ECO_BOTTOM_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -output_drc $reports/6_eco.drc.rpt
  check_wiring
}

# fill every row
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
check_supplies

write_db $results/6_final.odb
write_def $results/final.def
write_verilog $results/final.v
