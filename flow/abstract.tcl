source flow/common.tcl
source flow/checks.tcl

read_db $results/$::env(ABSTRACT_STAGE).odb
if {$::env(VIEW) eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $results/$design.lef
} else {
  # one corner in each session, and constraints without driving cells, so
  # that every arc carries this corner's own delays
  source $::env(PLATFORM_DIR)/setRC.tcl
  set ::clock_tree_built 1
  extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  read_constraints $::env(VIEW_SDC)
  set_propagated_clock [all_clocks]
  write_timing_model -library_name ${design}_$::env(VIEW) -cell_name $design $results/${design}_$::env(VIEW).lib

  # the registers' clock arrival from the clock pin, late and early, which the
  # top balances its own registers against
  set clock_file [open $results/${design}_$::env(VIEW).clock.txt w]
  foreach {key property} {arrival arrival_max_rise early arrival_min_rise} {
    set arrivals {}
    foreach pin [all_registers -edge_triggered -clock_pins] {
      if {[sta::is_clock $pin]} {
        lappend arrivals [get_property $pin $property]
      }
    }
    set arrivals [lsort -real $arrivals]
    puts $clock_file "${key}_min [format %.1f [lindex $arrivals 0]]"
    puts $clock_file "${key}_mean [format %.1f [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]]"
    puts $clock_file "${key}_max [format %.1f [lindex $arrivals end]]"
  }
  puts $clock_file "registers [llength $arrivals]"
  close $clock_file
}
