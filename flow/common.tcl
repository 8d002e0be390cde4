set design $::env(DESIGN)
set results $::env(RESULTS_DIR)
set reports $results/reports
file mkdir $reports

proc flow_hook {name} {
  set hook $::env(FLOW_HOOKS_DIR)/$name.tcl
  if {[file exists $hook]} {
    source $hook
  }
}

# technology and cells
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}

proc read_timing_setup {} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_dont_use $::env(DONT_USE_CELLS)
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  utl::report "routing layers: $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)"
}
