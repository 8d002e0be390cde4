source flow/common.tcl
source flow/checks.tcl

set mode $::env(MODE)
set stage $::env(REPORT_STAGE)
read_db $results/$stage.odb
read_constraints $::env(MODE_SDC)
read_timing_setup
estimate_parasitics -placement

set prefix $reports/${stage}_$mode
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > $prefix.setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $prefix.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $prefix.electrical.rpt

# the worst paths by end point, with their depth in cells, and the worst
# path between each pair of units
proc unit_of {name} {
  set unit [lindex [split [string map {\\ {}} $name] ./] 0]
  return [expr {[string match u_* $unit] ? $unit : "ports"}]
}
set table [open $prefix.paths.tsv w]
puts $table "slack_ps\tarrival_ps\tlevels\tstart\tend"
set worst_by_units [dict create]
set listed 0
foreach path_end [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 -sort_by_slack] {
  set path [$path_end path]
  set cells {}
  foreach pin [$path pins] {
    set inst [$pin instance]
    if {$inst ne "NULL" && $inst ne ""} {
      lappend cells [get_full_name $inst]
    }
  }
  set levels [expr {max([llength [lsort -unique $cells]] - 2, 0)}]
  set start [get_full_name [$path_end startpoint]]
  set end [get_full_name [$path_end endpoint]]
  set line [format "%.1f\t%.1f\t%d\t%s\t%s" [expr {[$path_end slack] * 1e12}] \
    [expr {[$path_end data_arrival_time] * 1e12}] $levels $start $end]
  if {$listed < 40} {
    puts $table $line
    incr listed
  }
  set units "[unit_of $start] [unit_of $end]"
  if {![dict exists $worst_by_units $units]} {
    dict set worst_by_units $units $line
  }
}
close $table
set table [open $prefix.units.tsv w]
puts $table "slack_ps\tarrival_ps\tlevels\tstart\tend"
dict for {units line} $worst_by_units {
  puts $table $line
}
close $table

set summary [open $prefix.summary.txt w]
puts $summary "mode $mode"
puts $summary "wns_ps [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]]"
puts $summary "tns_ps [format %.1f [expr {[sta::total_negative_slack_cmd max] * 1e12}]]"
puts $summary "hold_wns_ps [format %.1f [expr {[sta::worst_slack_cmd min] * 1e12}]]"
close $summary
