source flow/common.tcl

set stage $::env(REPORT_STAGE)
read_db $results/$stage.odb
set block [ord::get_db_block]
set to_um [expr {1.0 / [$block getDbUnitsPerMicron]}]

set counts [dict create logic 0 flops 0 scan_flops 0 clock_gates 0 taps 0 macros 0 buffers 0]
set vt [dict create L 0 R 0 SL 0]
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {[$master getWidth] * [$master getHeight] * $to_um * $to_um}]
  if {[$master isBlock]} {
    dict incr counts macros
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[$master getType] eq "CORE_WELLTAP"} {
    dict incr counts taps
    set tap_area [expr {$tap_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[string match "SDFH*" $name]} {
    dict incr counts scan_flops
  } elseif {[string match "ICG*" $name]} {
    dict incr counts clock_gates
  } elseif {[$master isSequential]} {
    dict incr counts flops
  } else {
    dict incr counts logic
  }
  if {[regexp {^(BUF|HB)} $name]} {
    dict incr counts buffers
  }
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavour]} {
    dict incr vt $flavour
  }
}

set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] * $to_um * $to_um}]
set die [$block getDieArea]
set cells [expr {[dict get $counts logic] + [dict get $counts flops] + [dict get $counts scan_flops] \
  + [dict get $counts clock_gates]}]
set utilization [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]
set slvt_share [expr {$cells > 0 ? 100.0 * [dict get $vt SL] / $cells : 0}]

set out [open $reports/$stage.area.txt w]
puts $out "die_um [format {%.3f x %.3f} [expr {[$die dx] * $to_um}] [expr {[$die dy] * $to_um}]]"
puts $out "core_um [format {%.3f x %.3f} [expr {[$core dx] * $to_um}] [expr {[$core dy] * $to_um}]]"
puts $out "core_area_um2 [format %.1f $core_area]"
puts $out "standard_cells $cells"
dict for {kind count} $counts {
  puts $out "${kind} $count"
}
puts $out "cell_area_um2 [format %.1f $cell_area]"
puts $out "tap_area_um2 [format %.1f $tap_area]"
puts $out "macro_area_um2 [format %.1f $macro_area]"
puts $out "utilization_pct [format %.2f $utilization]"
dict for {flavour count} $vt {
  puts $out "vt_${flavour} $count"
}
puts $out "slvt_share_pct [format %.2f $slvt_share]"
close $out
puts [exec cat $reports/$stage.area.txt]

report_cell_usage > $reports/$stage.cells.rpt
