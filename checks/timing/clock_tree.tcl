source checks/timing/session.tcl

set summary [open $out.summary.txt w]
puts $summary "design $design"
puts $summary "mode $mode"
puts $summary "corner $corner"
puts $summary "slices [llength $slices]"
puts $summary "clocks [lsort [get_full_name [all_clocks]]]"

# clock-path transition limits of the constraints as the timer holds them
write_sdc $out.constraints.sdc
set handle [open $out.constraints.sdc]
set clock_limits [regexp -all -inline -line {^set_max_transition\s.*-clock_path.*$} [read $handle]]
close $handle
puts $summary "sdc_clock_path_limits [llength $clock_limits]"

proc group_of {name} {
  upvar #0 slices slices
  foreach slice $slices {
    if {[string match $slice/* $name]} {
      return $slice
    }
  }
  return top
}

# arrival at every register and memory clock pin, midway between early and late
set sinks [open $out.sinks.tsv w]
puts $sinks "pin\tgroup\tkind\tearly_ps\tlate_ps"
set memory_pins {}
foreach cell [get_cells -hierarchical *] {
  if {![get_property $cell is_hierarchical] && ([get_property $cell is_memory] || [get_property $cell is_macro])} {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {[sta::is_clock $pin]} {
        lappend memory_pins $pin
      }
    }
  }
}
# a spare flop's clock pin is tied off, so it is no sink of the tree
proc tied_off {pin} {
  foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
    if {[string match TIE* [get_property [get_cells -of_objects $driver] ref_name]]} {
      return 1
    }
  }
  return 0
}

foreach {pin_kind pins} [list register [all_registers -clock_pins] memory $memory_pins] {
  foreach pin $pins {
    set name [get_full_name $pin]
    set kind $pin_kind
    if {$kind eq "register" && [regexp {(^|/)spare_g[0-9]+_} $name] && [tied_off $pin]} {
      set kind spare
    }
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late] \
        || abs($early) > 1e20 || abs($late) > 1e20} {
      set early none
      set late none
    } else {
      set early [format %.1f $early]
      set late [format %.1f $late]
    }
    puts $sinks [join [list $name [group_of $name] $kind $early $late] \t]
  }
}
close $sinks

# the timer's own skew between registers joined by a path
foreach {check option} {setup -setup hold -hold} {
  with_output_to_variable report {
    report_clock_skew $option -digits 1
  }
  set handle [open $out.skew_$check.rpt w]
  puts $handle $report
  close $handle
  foreach {-> clock} [regexp -all -inline -line {^Clock (\S+)} $report] \
    {-> skew} [regexp -all -inline -line "^\\s*(-?\[0-9.\]+) $check skew" $report] {
    puts $summary "path_skew_${check}_$clock $skew"
  }
}

# slew at every pin of the tree, and the worst check of each clock net
set tree_pins {}
foreach pin [get_pins -hierarchical *] {
  if {![get_property $pin is_hierarchical] && [sta::is_clock $pin]} {
    lappend tree_pins $pin
  }
}
foreach port [get_ports *] {
  if {[llength [get_property $port clocks]] > 0} {
    lappend tree_pins $port
  }
}
set nets [dict create]
set slews [open $out.slews.tsv w]
puts $slews "pin\tgroup\tnet\tslew_ps"
foreach pin $tree_pins {
  set name [get_full_name $pin]
  set net [get_full_name [get_nets -of_objects $pin]]
  dict set nets $net 1
  puts $slews [join [list $name [group_of $name] $net [format %.1f [get_property $pin slew_max]]] \t]
}
close $slews

set checks [open $out.limits.tsv w]
puts $checks "net\tpin\tlimit_ps\tslew_ps\tslack_ps"
dict for {net -} $nets {
  with_output_to_variable report {
    report_check_types -max_slew -net $net -verbose -digits 1
  }
  if {![regexp {Pin (\S+)} $report -> pin] || ![regexp {max slew\s+(-?[0-9.]+)} $report -> limit] ||
      ![regexp {\nslew\s+(-?[0-9.]+)} $report -> slew] || ![regexp {Slack\s+(-?[0-9.]+)} $report -> slack]} {
    set pin none
    set limit none
    set slew none
    set slack none
  }
  puts $checks [join [list $net $pin $limit $slew $slack] \t]
}
close $checks
puts $summary "tree_pins [llength $tree_pins]"
puts $summary "tree_nets [dict size $nets]"
puts $summary "complete 1"
close $summary
