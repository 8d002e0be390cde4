source flow/common.tcl
source flow/scan.tcl
source flow/checks.tcl

read_verilog $results/1_synth.v
link_design $design
read_constraints $results/1_synth.sdc
flow_hook floorplan_start

# netlist figures for the outline
set block [ord::get_db_block]
set to_um [expr {1.0 / [$block getDbUnitsPerMicron]}]
set std_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set width [expr {[$master getWidth] * $to_um}]
  set height [expr {[$master getHeight] * $to_um}]
  if {[$master isBlock]} {
    lappend macros [format {{"name": "%s", "master": "%s", "width": %.4f, "height": %.4f}} \
      [string map {\\ {}} [$inst getName]] [$master getName] $width $height]
  } else {
    set std_area [expr {$std_area + $width * $height}]
  }
}

# scan flops grow by their second input; regions are sized by the area of the
# cells that their patterns take, scan flops counted at their scan size
set scan_delta 0.0
set scan_flops 0
set scan_masters [scan_flop_masters]
set region_patterns [split $::env(REGION_PATTERNS)]
set pattern_area [dict create]
foreach pattern $region_patterns {
  dict set pattern_area $pattern 0.0
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set area [expr {[$master getWidth] * [$master getHeight] * $to_um * $to_um}]
  set name [$inst getName]
  if {[dict exists $scan_masters [$master getName]] && ![is_synchronizer_stage $name]} {
    set scan [dict get $scan_masters [$master getName]]
    set growth [expr {([$scan getWidth] - [$master getWidth]) * [$scan getHeight] * $to_um * $to_um}]
    set scan_delta [expr {$scan_delta + $growth}]
    set area [expr {$area + $growth}]
    incr scan_flops
  }
  foreach pattern $region_patterns {
    if {[string match $pattern $name]} {
      dict set pattern_area $pattern [expr {[dict get $pattern_area $pattern] + $area}]
      break
    }
  }
}
set module_figures {}
dict for {pattern area} $pattern_area {
  lappend module_figures [format {"%s": %.3f} $pattern $area]
}

set tap [[ord::get_db] findMaster $::env(TAP_CELL)]
set tap_area [expr {[$tap getWidth] * [$tap getHeight] * $to_um * $to_um}]
set site_height [expr {[$tap getHeight] * $to_um}]
# one tap each tap distance in every row, and an end cap at both ends of
# about one row in three, which are cut by macros or stop at the core edge
set tap_density [expr {$tap_area * (1.0 / $::env(TAP_DISTANCE) + 0.02) / $site_height}]

set figures [open $results/floorplan_figures.json w]
puts $figures [format {{"std_area": %.3f, "scan_area_delta": %.3f, "scan_flops": %d, "tap_area_per_um2": %.6f, "macros": [%s], "module_area": {%s}}} \
  $std_area $scan_delta $scan_flops $tap_density [join $macros ", "] [join $module_figures ", "]]
close $figures

exec python3 flow/floorplan.py $design $results/floorplan_figures.json $results/floorplan_plan.tcl \
  --json $results/floorplan_plan.json {*}$::env(FLOORPLAN_OPTIONS) >@ stdout
source $results/floorplan_plan.tcl

# outline and rows
initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 $pin_inset $core_width [expr {$pin_inset + $core_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
read_timing_setup

# macros
set placed {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set match ""
  foreach place $macro_places {
    if {[lindex $place 0] eq [string map {\\ {}} $name]} {
      set match $place
    }
  }
  if {$match eq ""} {
    error "no place planned for macro $name"
  }
  lassign $match pattern x y orientation
  place_macro -macro_name $name -location [list $x [expr {$y + $pin_inset}]] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  lappend placed $pattern
}
foreach place $macro_places {
  if {[lindex $place 0] ni $placed} {
    error "planned macro [lindex $place 0] is not in the netlist"
  }
}

# taps, with the rows beside and between macros cut back to the halo
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
  -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $::env(MIN_ROW_WIDTH)

# scan flops, before the regions take in their members
scan_swap

# placement regions; a register left out of a region takes the logic just
# ahead of its data input along with it, so that a mux stage stays beside it
proc data_cone {inst depth} {
  set cone {}
  if {$depth == 0} {
    return $cone
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    if {[[$inst getMaster] isSequential] && [[$iterm getMTerm] getName] ne "D"} {
      continue
    }
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set source [$driver getInst]
    if {[[$source getMaster] isSequential] || [[$source getMaster] isBlock]} {
      continue
    }
    lappend cone $source {*}[data_cone $source [expr {$depth - 1}]]
  }
  return $cone
}

foreach region_plan $placement_regions {
  lassign $region_plan region_name box patterns
  lassign $box x1 y1 x2 y2
  set region [odb::dbRegion_create $block $region_name]
  $region setRegionType INCLUSIVE
  set to_dbu [$block getDbUnitsPerMicron]
  odb::dbBox_create $region [expr {round($x1 * $to_dbu)}] [expr {round(($y1 + $pin_inset) * $to_dbu)}] \
    [expr {round($x2 * $to_dbu)}] [expr {round(($y2 + $pin_inset) * $to_dbu)}]
  set members 0
  set chosen [dict create]
  set taken [lsearch -all -inline -not $patterns !*]
  set left_out [lmap pattern [lsearch -all -inline $patterns !*] {string range $pattern 1 end}]
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[[$inst getMaster] isBlock] || [$inst getRegion] ne "NULL"} {
      continue
    }
    set member 0
    foreach pattern $taken {
      if {[string match $pattern $name]} {
        set member 1
      }
    }
    foreach pattern $left_out {
      if {[string match $pattern $name]} {
        set member 0
      }
    }
    if {$member} {
      dict set chosen [$inst getId] $inst
    }
  }
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    foreach pattern $left_out {
      if {[string match $pattern $name] && [[$inst getMaster] isSequential]} {
        foreach ahead [data_cone $inst 2] {
          dict unset chosen [$ahead getId]
        }
      }
    }
  }
  dict for {id inst} $chosen {
    $region addInst $inst
    incr members
  }
  utl::report "region $region_name: $members cells in $box"
}

# pins
exec python3 flow/pins.py $design flow/pin_order/$design.csv $results/floorplan_plan.json $results/pin_places.csv \
  {*}$::env(PIN_OPTIONS) >@ stdout
source flow/place_pins.tcl

# power grid
source $::env(PDN_SCRIPT)

flow_hook floorplan_end
check_macros
check_supplies

write_db $results/2_floorplan.odb
write_def $results/2_floorplan.def
