foreach name {DESIGN LEF_FILES LIB_FILES NETLIST SPEF MODE_SDC PROJECT OUT} {
  if {![info exists ::env($name)]} {
    error "sdc arrivals: $name is not set"
  }
}
foreach path [concat $::env(LEF_FILES) $::env(LIB_FILES) $::env(NETLIST) $::env(SPEF) $::env(MODE_SDC)] {
  if {![file readable $path]} {
    error "sdc arrivals: missing input $path"
  }
}

# final layout
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
read_spef $::env(SPEF)
set_cmd_units -time ps

# the project's constraints, with the sign-off SDC file left out and each budget
# reference noted; the budgets then count from the clock edge, which does not
# move the clock arrivals measured below
set ::reference_clocks {}
proc at_mean_arrival {clock} {
  lappend ::reference_clocks $clock
  return [list -clock $clock]
}
set project [file normalize $::env(PROJECT)]
rename ::source ::project_source
proc ::source {args} {
  set path [file normalize [lindex $args end]]
  if {[string first $::project/ $path] != 0} {
    utl::report "arrivals: skipped $path, outside the project"
    return
  }
  uplevel 1 [list ::project_source {*}$args]
}
set sdc [file normalize $::env(MODE_SDC)]
cd $project
read_sdc $sdc
rename ::source {}
rename ::project_source ::source
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation

# register clock pins; macros and clock gates are no sinks of the tree
set db [ord::get_db]
set out [open $::env(OUT) w]
puts $out "clock\tpin\tedge\tearly_ps\tlate_ps"
foreach clock [lsort -unique $::reference_clocks] {
  set pattern [format {^\(%s ([\^v])\) r (-?[0-9.]+):(-?[0-9.]+)} $clock]
  foreach pin [all_registers -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[[$db findMaster [get_property $cell ref_name]] isBlock]} {
      continue
    }
    set gate 0
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
      if {[llength [get_property $output clocks]] > 0} {
        set gate 1
      }
    }
    if {$gate} {
      continue
    }
    sta::redirect_string_begin
    report_arrival -digits 6 $pin
    set text [sta::redirect_string_end]
    foreach line [split $text \n] {
      if {[regexp $pattern [string trim $line] -> edge early late]} {
        puts $out [join [list $clock [get_full_name $pin] $edge $early $late] \t]
      }
    }
  }
}
close $out
utl::report "arrivals: [llength [lsort -unique $::reference_clocks]] clocks measured"
