source flow/common.tcl
source flow/checks.tcl
source flow/corners.tcl
source flow/spares.tcl

read_db $::env(BASE_ODB)
read_timing_setup
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
set ::clock_tree_built 1
read_constraints $::env(BASE_SDC)
set block [ord::get_db_block]

# the base's cells as they stand, to prove the change metal-only
proc cell_places {} {
  set places [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $places
}
set before [cell_places]

# change list commands; only spares' tie connections and the named pins move
set ::eco_touched [dict create]
proc eco_iterm {inst_name pin} {
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL"} {
    error "eco: no instance $inst_name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: no pin $inst_name/$pin"
  }
  return $iterm
}
proc eco_net_named {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "eco: no net $name"
  }
  return $net
}
proc eco_net {name} {
  if {[[ord::get_db_block] findNet $name] ne "NULL"} {
    error "eco: net $name exists already"
  }
  [odb::dbNet_create [ord::get_db_block] $name] setSigType SIGNAL
}
proc eco_cut {inst_name pin} {
  set iterm [eco_iterm $inst_name $pin]
  set net [$iterm getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match TIE* [[[$driver getInst] getMaster] getName]]} {
    error "eco: $inst_name/$pin is not tied off"
  }
  [$iterm getInst] setDoNotTouch 0
  $net setDoNotTouch 0
  $iterm disconnect
  dict set ::eco_touched [$net getName] 1
}
proc eco_connect {inst_name pin net_name} {
  set iterm [eco_iterm $inst_name $pin]
  if {[$iterm getNet] ne "NULL"} {
    error "eco: $inst_name/$pin is connected to [[$iterm getNet] getName]"
  }
  [$iterm getInst] setDoNotTouch 0
  $iterm connect [eco_net_named $net_name]
  dict set ::eco_touched $net_name 1
}
proc eco_move {inst_name pin net_name} {
  set iterm [eco_iterm $inst_name $pin]
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect [eco_net_named $net_name]
  dict set ::eco_touched [$old getName] 1
  dict set ::eco_touched $net_name 1
}

foreach {layer adjustment} $::env(ROUTE_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
source $::env(CHANGE_LIST)

# the touched nets are routed again from nothing; used spares stay held
foreach name [dict keys $::eco_touched] {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
foreach inst [$block getInsts] {
  if {[string match spare_g* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
global_route -end_incremental -congestion_report_file $reports/7_eco_global_route.congestion.rpt
utl::report "eco: [dict size $::eco_touched] nets routed again: [lsort [dict keys $::eco_touched]]"

detailed_route -bottom_routing_layer $::env(DETAILED_BOTTOM_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -output_drc $reports/7_eco_route.drc.rpt
check_antennas -report_file $reports/7_eco_route.antenna.rpt
check_wiring
global_connect

# no cell added, removed, moved or resized
set after [cell_places]
set differences {}
foreach name [lsort [concat [dict keys $before] [dict keys $after]]] {
  if {![dict exists $before $name] || ![dict exists $after $name] || [dict get $before $name] ne [dict get $after $name]} {
    lappend differences $name
  }
}
if {[llength $differences] > 0} {
  error "eco: [llength [lsort -unique $differences]] cells differ from the base, such as [lindex $differences 0]"
}
utl::report "eco: [dict size $after] cells, none added, removed, moved or resized"
check_placement -verbose
check_supplies

write_spares $results/spares.csv $reports/7_eco_spares.txt
write_db $results/6_final.odb
write_def $results/final.def
write_verilog $results/final.v

# timed on extracted wires, with the changed paths
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
read_constraints $::env(BASE_SDC)
report_corners 7_eco
set paths [open $reports/7_eco_paths.rpt w]
foreach corner {slow fast} {
  foreach delay {max min} {
    with_output_to_variable report {
      report_checks -path_delay $delay -corner $corner -through [get_nets eco_*] -group_path_count 8 \
        -format full -digits 1
    }
    puts $paths $report
  }
}
close $paths
