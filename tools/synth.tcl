set top $::env(DESIGN)
set results $::env(RESULTS_DIR)

set_thread_count $::env(NUM_CORES)

# libraries
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
set_dont_use $::env(DONT_USE_CELLS)

# flops come from the first threshold only, so that every one of them has a
# scan twin of the same threshold for the swap after the floorplan
set_dont_use $::env(SYNTH_DONT_USE_FLOPS)

# registers as written
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# hierarchy: the units that the floorplan places are kept, so that every
# cell, not only the registers, carries its unit's path in the flat netlist
set_flatten_separator .
if {$::env(SYNTH_KEEP_MODULES) ne ""} {
  set_keep_hierarchy {*}$::env(SYNTH_KEEP_MODULES)
}

# sources
set blackboxes {}
if {[info exists ::env(SYNTH_BLACKBOXES)]} {
  set blackboxes $::env(SYNTH_BLACKBOXES)
}
set rtl_options {}
foreach box $blackboxes {
  lappend rtl_options -blackbox $box
}
foreach parameter $::env(SYNTH_PARAMETERS) {
  lappend rtl_options -parameter $parameter
}
read_rtl -top $top {*}$rtl_options {*}$::env(RTL_FILES)

# constraints; signoff's SDC procedures go first, so that their folder and the project's are both readable
read_sdc -read_dir $::env(SIGNOFF_HOME) $::env(SIGNOFF_HOME)/sdc.tcl
read_sdc -read_dir [pwd] $::env(SDC_FILE)

# a late derate above the sign-off one leaves room for the wires of placement
set_timing_derate -late -cell_delay -net_delay $::env(SYNTH_LATE_DERATE)

# build
file mkdir $results/synth_stages
synthesize -effort $::env(SYNTH_EFFORT) -stages $results/synth_stages

# reports
file mkdir $results/reports
report_results > $results/reports/synth_results.rpt
report_cell_usage -flat > $results/reports/synth_cells.rpt
report_design_area > $results/reports/synth_area.rpt
report_checks -path_count 20 > $results/reports/synth_paths.rpt

write_netlist -flat -paths $results/1_synth.v
