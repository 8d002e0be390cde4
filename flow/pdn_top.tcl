# slices 2 and 3 take their supply from the switched rail
add_global_connection -net VDD -inst_pattern {^(?!u_slice[23]$).*} -pin_pattern {^VDD$} -power
add_global_connection -net VDD_SW -inst_pattern {^u_slice[23]$} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# the switched domain covers slices 2 and 3 and nothing of the spine
set to_um [expr {1.0 / [$block getDbUnitsPerMicron]}]
set switched_box {}
foreach name {u_slice2 u_slice3} {
  set box [[$block findInst $name] getBBox]
  lappend switched_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
lassign [lindex $switched_box 0] x1 y1
lassign [lindex $switched_box 1] - - x2 y2
create_voltage_domain PD_SW -area [list [expr {$x1 * $to_um}] [expr {$y1 * $to_um}] \
  [expr {$x2 * $to_um}] [expr {$y2 * $to_um}]]
set_voltage_domain -name CORE -power VDD -ground VSS
set_voltage_domain -name PD_SW -region PD_SW -power VDD_SW -ground VSS

# spine grid: rails, M5 to M7 straps under the slices' row, and M8 and M9 over all
define_pdn_grid -name spine -voltage_domains CORE -pins M9
add_pdn_stripe -grid spine -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid spine -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid spine -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.08
add_pdn_stripe -grid spine -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.08
add_pdn_stripe -grid spine -layer M7 -width 0.544 -spacing 0.352 -pitch 8.64 -offset 2.16

# M8 and M9 carry no signals, so their straps take the kit's largest width
# (2.0 um) at the spacing that width needs (1.0 um); the pitch is 0.2 um over
# the least that allows, because at 6.0 um the grid's channel repair fails
set strap_width 2.0
set strap_spacing 1.0
set strap_pitch 6.2
add_pdn_stripe -grid spine -layer M8 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch -offset 2.7
add_pdn_stripe -grid spine -layer M9 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch -offset 2.7
add_pdn_connect -grid spine -layers {M1 M2}
add_pdn_connect -grid spine -layers {M2 M5}
add_pdn_connect -grid spine -layers {M5 M6}
add_pdn_connect -grid spine -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid spine -layers {M7 M8}
add_pdn_connect -grid spine -layers {M8 M9} -cut_pitch 0.114

# the switched slices' own M8 and M9 straps
# its offsets count from the domain's corner, so they are shifted to keep
# both grids' straps on the same tracks
proc track_offset {offset origin pitch} {
  set shifted [expr {fmod($offset - $origin, $pitch)}]
  return [expr {$shifted < 0 ? $shifted + $pitch : $shifted}]
}
define_pdn_grid -name switched -voltage_domains PD_SW -pins M9
add_pdn_stripe -grid switched -layer M8 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch \
  -offset [track_offset 2.7 [expr {$y1 * $to_um}] $strap_pitch]
add_pdn_stripe -grid switched -layer M9 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch \
  -offset [track_offset 2.7 [expr {$x1 * $to_um}] $strap_pitch]
add_pdn_connect -grid switched -layers {M8 M9} -cut_pitch 0.114

# slices join the M8 straps from their M7 supply pins
define_pdn_grid -name slices -macro -instances {u_slice0 u_slice1} -voltage_domains CORE
add_pdn_connect -grid slices -layers {M7 M8}
define_pdn_grid -name switched_slices -macro -instances {u_slice2 u_slice3} -voltage_domains PD_SW
add_pdn_connect -grid switched_slices -layers {M7 M8}

# descriptor macros take their M4 rails from the M5 straps that cross them
define_pdn_grid -name memories -macro -cells fakeram_256x64 -voltage_domains CORE \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid memories -layers {M4 M5}

pdngen

# pdngen keeps the two domains' grounds apart; the M9 ground straps, which
# share their tracks, are joined across the domain's edge
set ground [$block findNet VSS]
set straps {}
foreach swire [$ground getSWires] {
  foreach box [$swire getWires] {
    if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M9"} {
      dict lappend straps [$box xMin] [list [$box yMin] [$box yMax] [$box xMax] $swire]
    }
  }
}
set joints 0
dict for {x pieces} $straps {
  set pieces [lsort -integer -index 0 $pieces]
  foreach lower [lrange $pieces 0 end-1] upper [lrange $pieces 1 end] {
    lassign $lower lower_bottom lower_top x_max swire
    lassign $upper upper_bottom upper_top
    if {$upper_bottom >= $lower_top} {
      # the joint overlaps each piece by a strap width, within the pieces, so
      # that it never passes the die's edge
      set overlap [expr {$x_max - $x}]
      odb::dbSBox_create $swire [[[ord::get_db] getTech] findLayer M9] $x \
        [expr {max($lower_bottom, $lower_top - $overlap)}] $x_max [expr {min($upper_top, $upper_bottom + $overlap)}] STRIPE
      incr joints
    }
  }
}
utl::report "grid: $joints ground straps joined across the switched domain's edge"

# pdngen leaves M8 strips of 40 to 124 nm along the die's north edge, above
# the last full strap, and their ends break the kit's spacing at short edges
# (M8.S.2, M8.S.4, and M9.S.5 at their vias). The strips go, with their vias,
# their pins and the M9 pieces that only they held, since the full straps
# below carry the current.
set strap_dbu [expr {round($strap_width / $to_um)}]
set overlaps {{a b} {
  expr {[lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2] &&
        [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3]}
}}
set touches {{a b} {
  expr {[lindex $a 0] <= [lindex $b 2] && [lindex $b 0] <= [lindex $a 2] &&
        [lindex $a 1] <= [lindex $b 3] && [lindex $b 1] <= [lindex $a 3]}
}}
set inside {{a b} {
  expr {[lindex $a 0] >= [lindex $b 0] && [lindex $a 2] <= [lindex $b 2] &&
        [lindex $a 1] >= [lindex $b 1] && [lindex $a 3] <= [lindex $b 3]}
}}
set removed [dict create strips 0 vias 0 pieces 0 pins 0]
foreach net_name {VDD VDD_SW VSS} {
  set net [$block findNet $net_name]
  set cut {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M8" && [$box getDX] > [$box getDY] && [$box getDY] < $strap_dbu} {
        lappend cut [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        odb::dbSBox_destroy $box
        dict incr removed strips
      }
    }
  }
  if {$cut eq ""} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set middle [expr {([$box yMin] + [$box yMax]) / 2}]
      set shape [list [$box xMin] $middle [$box xMax] $middle]
      if {[$box isVia] && [lsearch -exact [lmap strip $cut {apply $touches $shape $strip}] 1] >= 0} {
        odb::dbSBox_destroy $box
        dict incr removed vias
      }
    }
  }
  # M9 pieces that touch one another form a part, held if a via to M8 lands on it
  set vias {}
  set pieces {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set shape [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {[$box isVia]} {
        if {[string match via8_* [[$box getBlockVia] getName]]} {
          lappend vias $shape
        }
      } elseif {[[$box getTechLayer] getName] eq "M9"} {
        lappend pieces [list $box $shape]
      }
    }
  }
  set part [lrepeat [llength $pieces] -1]
  set parts 0
  for {set first 0} {$first < [llength $pieces]} {incr first} {
    if {[lindex $part $first] >= 0} {
      continue
    }
    lset part $first $parts
    set queue [list $first]
    while {$queue ne ""} {
      set queue [lassign $queue current]
      for {set other 0} {$other < [llength $pieces]} {incr other} {
        if {[lindex $part $other] < 0 && [apply $touches [lindex $pieces $current 1] [lindex $pieces $other 1]]} {
          lset part $other $parts
          lappend queue $other
        }
      }
    }
    incr parts
  }
  set held [lrepeat $parts 0]
  foreach piece $pieces index $part {
    if {[lindex $held $index]} {
      continue
    }
    foreach via $vias {
      if {[apply $overlaps [lindex $piece 1] $via]} {
        lset held $index 1
        break
      }
    }
  }
  foreach piece $pieces index $part {
    if {![lindex $held $index]} {
      lappend cut [lindex $piece 1]
      odb::dbSBox_destroy [lindex $piece 0]
      dict incr removed pieces
    }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set shape [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {[lsearch -exact [lmap strip $cut {apply $inside $shape $strip}] 1] >= 0} {
          odb::dbBox_destroy $box
          dict incr removed pins
        }
      }
      if {[llength [$bpin getBoxes]] == 0} {
        odb::dbBPin_destroy $bpin
      }
    }
  }
}
utl::report "grid: removed [dict get $removed strips] strips at the north edge, [dict get $removed vias] vias,\
 [dict get $removed pieces] M9 pieces and [dict get $removed pins] pin shapes"

# bumps at 50 um for each rail, the grounds half a pitch off the supplies;
# each feeds the nearest M9 strap of its net, written for the IR analysis.
# The supply lattice is centred on the switched domain, whose far corners
# otherwise lay 42 um west and 44 um north of the nearest VDD_SW bump.
set bump_pitch 50.0
proc centred_origin {low high pitch} {
  set span [expr {$high - $low}]
  set first [expr {$low + ($span - floor($span / $pitch) * $pitch) / 2.0}]
  return [expr {fmod($first, $pitch)}]
}
set die [$block getDieArea]
set die_width [expr {[$die dx] * $to_um}]
set die_height [expr {[$die dy] * $to_um}]
set switched_region [list [expr {$x1 * $to_um}] [expr {$y1 * $to_um}] [expr {$x2 * $to_um}] [expr {$y2 * $to_um}]]
set m9_straps [dict create]
foreach net_name {VDD VDD_SW VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M9" && [$box getDY] > [$box getDX]} {
        dict lappend m9_straps $net_name [list [expr {([$box xMin] + [$box xMax]) / 2.0 * $to_um}] \
          [expr {[$box yMin] * $to_um}] [expr {[$box yMax] * $to_um}]]
      }
    }
  }
}
set sources [dict create VDD {} VDD_SW {} VSS {}]
lassign $switched_region sx1 sy1 sx2 sy2
set x_origin [centred_origin $sx1 $sx2 $bump_pitch]
set y_origin [centred_origin $sy1 $sy2 $bump_pitch]
for {set x [expr {fmod($x_origin, $bump_pitch / 2)}]} {$x < $die_width} {set x [expr {$x + $bump_pitch / 2}]} {
  for {set y [expr {fmod($y_origin, $bump_pitch / 2)}]} {$y < $die_height} {set y [expr {$y + $bump_pitch / 2}]} {
    set column [expr {round(($x - $x_origin) / ($bump_pitch / 2))}]
    set row [expr {round(($y - $y_origin) / ($bump_pitch / 2))}]
    if {($column + $row) % 2 != 0} {
      continue
    }
    if {$column % 2 != 0} {
      set net_name VSS
    } else {
      set net_name [expr {$x > $sx1 && $x < $sx2 && $y > $sy1 && $y < $sy2 ? "VDD_SW" : "VDD"}]
    }
    set best ""
    foreach strap [dict get $m9_straps $net_name] {
      lassign $strap strap_x bottom top
      if {$y >= $bottom && $y <= $top && ($best eq "" || abs($strap_x - $x) < abs([lindex $best 0] - $x))} {
        set best $strap
      }
    }
    if {$best ne ""} {
      dict lappend sources $net_name [format {["M9", %.3f, %.3f]} [lindex $best 0] $y]
    }
  }
}
set bump_file [open $results/power_sources.toml w]
puts $bump_file "\[power\]"
dict for {net_name points} $sources {
  puts $bump_file "sources.$net_name = \[[join $points {, }]\]"
}
close $bump_file
utl::report "bumps: [llength [dict get $sources VDD]] VDD, [llength [dict get $sources VDD_SW]] VDD_SW, [llength [dict get $sources VSS]] VSS"
