source flow/common.tcl
source flow/scan.tcl
source flow/checks.tcl
source flow/spares.tcl

read_db $results/2_floorplan.odb
note_cells

# nothing may stand between a switched slice's output and its clamp, so the
# nets into the clamps are kept from repair
set held 0
foreach pattern $::env(CLAMP_CELLS) {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [string map {\\ {}} [$inst getName]]]} {
      [[$inst findITerm A] getNet] setDoNotTouch 1
      incr held
    }
  }
}
utl::report "clamp inputs held from repair: $held"
read_constraints $results/1_synth.sdc
read_timing_setup
flow_hook place_start

# first placement, for the scan order
global_placement -skip_io -density $::env(PLACE_DENSITY)
scan_stitch $::env(SCAN_CHAINS)
global_connect

# sign-off wants a buffer at each output port, and the top's outputs leave
# synthesis on gates and flops
if {$::env(OUTPUT_BUFFER) ne ""} {
  buffer_ports -outputs -buffer_cell $::env(OUTPUT_BUFFER)
}
check_constraints

# timing-driven placement of the stitched netlist
global_placement -skip_io -timing_driven -routability_driven -density $::env(PLACE_DENSITY)

# spare groups, tied off and held from repair, out of the chains
insert_spares
write_db $results/3_1_global_place.odb

# electrical repair, then sizing of the late paths, and legal rows
estimate_parasitics -placement
repair_design
flow_hook place_repaired
join_regions
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS)
join_regions
detailed_placement

# each clamp below its slice pin
# placed freely in their strip, clamps stood up to 22 um from the pins that
# drive them, and the slices' weak scan outputs broke the slew limit there;
# fixed now, no later stage moves them
if {$held > 0} {
  set block [ord::get_db_block]
  set clamps {}
  foreach pattern $::env(CLAMP_CELLS) {
    foreach inst [$block getInsts] {
      if {[string match $pattern [string map {\\ {}} [$inst getName]]]} {
        set source [[[$inst findITerm A] getNet] getFirstOutput]
        set pin [$source getBBox]
        set box [[$inst getRegion] getBoundaries]
        $inst setLocation [expr {([$pin xMin] + [$pin xMax]) / 2}] [[lindex $box 0] yMax]
        lappend clamps $inst
      }
    }
  }
  detailed_placement
  foreach inst $clamps {
    $inst setPlacementStatus FIRM
  }
  utl::report "clamps placed below their pins: [llength $clamps]"
}
check_placement -verbose
check_macros
check_supplies

estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $results/3_place.odb
write_def $results/3_place.def
write_verilog $results/3_place.v
write_sdc $results/3_place.sdc
