source checks/timing/session.tcl

proc ps {seconds} {
  format %.1f [expr {$seconds * 1e12}]
}

proc path_row {path_end} {
  list [format %.1f [get_property $path_end slack]] [get_full_name [get_property $path_end startpoint]] \
    [get_full_name [get_property $path_end endpoint]]
}

# slack and failing ends
set summary [open $out.summary.txt w]
puts $summary "design $design"
puts $summary "mode $mode"
puts $summary "corner $corner"
puts $summary "slices [llength $slices]"
puts $summary "view [expr {$view_lib ne ""}]"
puts $summary "netlists [concat $::env(TOP_NETLIST) [expr {[llength $slices] && $view_lib eq "" ? $::env(SLICE_NETLIST) : $view_lib}]]"
puts $summary "parasitics [concat $::env(TOP_SPEF) [expr {[llength $slices] && $view_lib eq "" ? $::env(SLICE_SPEF) : ""}]]"
foreach {check side} {setup max hold min} {
  puts $summary "${check}_wns_ps [ps [sta::worst_slack_cmd $side]]"
  puts $summary "${check}_tns_ps [ps [sta::total_negative_slack_cmd $side]]"
  set failing [find_timing_paths -path_delay $side -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]
  puts $summary "${check}_failing_ends [llength $failing]"
}

# worst paths over the boundary of each slice
# in the flat design the slice pins are hierarchical and paths pass them;
# on the timing view an input of the slice ends the path
set crossing [open $out.crossing.tsv w]
puts $crossing "check\tslice\tdirection\tslack_ps\tstart\tend"
foreach slice $slices {
  set outputs [get_pins $slice/* -filter "direction == output"]
  set inputs [get_pins $slice/* -filter "direction == input"]
  foreach {check side} {setup max hold min} {
    set leaving [find_timing_paths -path_delay $side -through $outputs -group_path_count 5 \
      -endpoint_path_count 1 -sort_by_slack]
    if {$view_lib eq ""} {
      set entering [find_timing_paths -path_delay $side -through $inputs -group_path_count 5 \
        -endpoint_path_count 1 -sort_by_slack]
    } else {
      set entering [find_timing_paths -path_delay $side -to $inputs -group_path_count 5 \
        -endpoint_path_count 1 -sort_by_slack]
    }
    foreach {direction ends} [list out $leaving in $entering] {
      foreach path_end $ends {
        puts $crossing [join [concat $check $slice $direction [path_row $path_end]] \t]
      }
    }
  }
}
close $crossing

# the worst ends of the whole design
set worst [open $out.worst.tsv w]
puts $worst "check\tslack_ps\tstart\tend"
foreach {check side} {setup max hold min} {
  foreach path_end [find_timing_paths -path_delay $side -group_path_count 20 -endpoint_path_count 1 -sort_by_slack] {
    puts $worst [join [concat $check [path_row $path_end]] \t]
  }
}
close $worst

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap nets} \
  -digits 1 > $out.setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {slew cap nets} \
  -digits 1 > $out.hold.rpt
puts $summary "complete 1"
close $summary
