set mode $::env(MODE)
set corner $::env(CORNER)
set design $::env(TIMING_DESIGN)
set out $::env(OUT_DIR)/${mode}_$corner
set slices $::env(SLICE_INSTANCES)
set view_lib [expr {[info exists ::env(SLICE_VIEW_LIB)] ? $::env(SLICE_VIEW_LIB) : ""}]

proc require_file {path what} {
  if {$path eq "" || ![file readable $path]} {
    error "missing $what: '$path'"
  }
}

# inputs
set inputs [list $::env(TECH_LEF) "technology LEF" $::env(TOP_NETLIST) "netlist of $design" \
  $::env(TOP_SPEF) "parasitics of $design" $::env(MODE_SDC) "constraints of mode $mode"]
if {[llength $slices] > 0 && $view_lib eq ""} {
  lappend inputs $::env(SLICE_NETLIST) "slice netlist" $::env(SLICE_SPEF) "slice parasitics"
}
if {$view_lib ne ""} {
  lappend inputs $view_lib "slice timing view" $::env(SLICE_VIEW_LEF) "slice abstract"
}
foreach lef $::env(CELL_LEFS) {
  lappend inputs $lef "cell LEF"
}
foreach lib $::env(LIB_FILES) {
  lappend inputs $lib "Liberty of corner $corner"
}
foreach sdc $::env(EXTRA_SDC) {
  lappend inputs $sdc "derates"
}
foreach {path what} $inputs {
  require_file $path $what
}

# cells and netlists
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
if {$view_lib ne ""} {
  read_lef $::env(SLICE_VIEW_LEF)
  read_liberty $view_lib
  read_verilog $::env(TOP_NETLIST)
  link_design $design
} else {
  read_verilog $::env(TOP_NETLIST)
  if {[llength $slices] > 0} {
    read_verilog $::env(SLICE_NETLIST)
  }
  link_design -hier $design
}
foreach slice $slices {
  if {[llength [get_cells -quiet $slice]] != 1} {
    error "$design has no instance $slice"
  }
}

# parasitics
# each slice copy takes the one slice extraction under its own path, which
# needs the hierarchy kept at link time
proc read_parasitics {} {
  upvar #0 slices slices view_lib view_lib
  read_spef $::env(TOP_SPEF)
  if {$view_lib eq ""} {
    foreach slice $slices {
      read_spef -path $slice $::env(SLICE_SPEF)
    }
  }
}
tee -variable ::spef_log -quiet read_parasitics
set spef_faults [regexp -all -inline -line {^\[WARNING STA-\d+\].*(?:has no pin|not found|no net|no instance).*$} $::spef_log]

# constraints
# a warning that a name or list matches nothing is kept and fails the check
set ::clock_tree_built 1
set sdc_faults {}
foreach sdc [concat $::env(MODE_SDC) $::env(EXTRA_SDC)] {
  tee -variable ::sdc_log -quiet [list read_sdc $sdc]
  foreach line [regexp -all -inline -line {^\[WARNING STA-\d+\].*(?:not found|does nothing|matches nothing).*$} $::sdc_log] {
    lappend sdc_faults "$sdc: $line"
  }
}
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation

# the port constraints ask for arrivals, after which a net keeps the reduced
# model it had then, so the parasitics are read again on the full constraints
tee -variable ::spef_log -quiet read_parasitics

# drivers of loaded nets without parasitics; a constant net carries no timing
proc unannotated_drivers {} {
  with_output_to_variable report {
    report_parasitic_annotation -report_unannotated
  }
  set found {}
  foreach line [split $report \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 0} {
      set pin [get_ports -quiet $name]
    }
    if {[llength $pin] == 0} {
      lappend found $name
      continue
    }
    with_output_to_variable value {
      report_constant $pin
    }
    if {[lindex $value end] in {0 1}} {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] == 0} {
      continue
    }
    set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
      [get_ports -quiet -of_objects $net -filter "direction == output"]]
    if {[llength $loads] > 0} {
      lappend found $name
    }
  }
  return $found
}

proc write_faults {file faults} {
  set handle [open $file w]
  foreach fault $faults {
    puts $handle $fault
  }
  close $handle
}

set unannotated [unannotated_drivers]
write_faults $out.faults.txt [concat \
  [lmap line $spef_faults {string cat "parasitics: " $line}] \
  [lmap line $sdc_faults {string cat "constraint matches nothing: " $line}] \
  [lmap name $unannotated {string cat "loaded net without parasitics: " $name}]]
utl::report "session $design $mode $corner: [llength $spef_faults] parasitics warnings,\
 [llength $sdc_faults] unmatched constraints, [llength $unannotated] loaded drivers without parasitics"
