# spare cell groups on a regular grid over the standard-cell rows

proc spare_blockages {} {
  set boxes {}
  set halo [expr {round($::env(SPARE_HALO_UM) * [[ord::get_db_block] getDbUnitsPerMicron])}]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} {
      continue
    }
    set box [$inst getBBox]
    lappend boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
  return $boxes
}

proc spare_row_at {x y} {
  set index [expr {($y - $::spare_row_base) / $::spare_row_height}]
  if {![dict exists $::spare_rows $index]} {
    return NULL
  }
  foreach span [dict get $::spare_rows $index] {
    lassign $span x1 x2
    if {$x >= $x1 && $x < $x2} {
      return $span
    }
  }
  return NULL
}

# a grid point stands where a group's footprint lies on rows and clear of macros
proc spare_point_free {x y width height blockages} {
  foreach {px py} [list $x $y [expr {$x + $width}] $y $x [expr {$y + $height}] \
      [expr {$x + $width}] [expr {$y + $height}]] {
    if {[spare_row_at $px $py] eq "NULL"} {
      return 0
    }
  }
  foreach box $blockages {
    lassign $box x1 y1 x2 y2
    if {$x + $width > $x1 && $x < $x2 && $y + $height > $y1 && $y < $y2} {
      return 0
    }
  }
  return 1
}

# bins of one micron where a group's footprint fits
proc spare_fit_map {width height blockages} {
  set core [[ord::get_db_block] getCoreArea]
  set bin [[ord::get_db_block] getDbUnitsPerMicron]
  set fits [dict create]
  for {set y [$core yMin]} {$y + $height < [$core yMax]} {incr y $bin} {
    for {set x [$core xMin]} {$x + $width < [$core xMax]} {incr x $bin} {
      if {[spare_point_free $x $y $width $height $blockages]} {
        dict set fits [list $x $y] 1
      }
    }
  }
  return $fits
}

# one group in each square of the grid that holds a free spot, at the spot
# nearest the square's centre
proc spare_grid {pitch fits} {
  set core [[ord::get_db_block] getCoreArea]
  set squares [dict create]
  dict for {spot unused} $fits {
    lassign $spot x y
    set column [expr {($x - [$core xMin]) / $pitch}]
    set row [expr {($y - [$core yMin]) / $pitch}]
    set centre_x [expr {[$core xMin] + $column * $pitch + $pitch / 2}]
    set centre_y [expr {[$core yMin] + $row * $pitch + $pitch / 2}]
    set distance [expr {hypot($x - $centre_x, $y - $centre_y)}]
    set key [list $column $row]
    if {![dict exists $squares $key] || $distance < [lindex [dict get $squares $key] 0]} {
      dict set squares $key [list $distance $x $y]
    }
  }
  set points {}
  foreach key [lsort -dictionary [dict keys $squares]] {
    lappend points [lrange [dict get $squares $key] 1 2]
  }
  return $points
}

# threshold flavour of the logic within a radius of a point
proc spare_vt {x y radius} {
  set counts [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [$master isSequential]} {
      continue
    }
    lassign [$inst getLocation] ix iy
    if {abs($ix - $x) > $radius || abs($iy - $y) > $radius} {
      continue
    }
    if {[regexp {_ASAP7_75t_(\w+)$} [$master getName] -> vt]} {
      dict incr counts $vt
    }
  }
  set best R
  set most 0
  dict for {vt count} $counts {
    if {$count > $most} {
      set best $vt
      set most $count
    }
  }
  return $best
}

proc insert_spares {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set groups $::env(SPARE_GROUPS)
  set cells $::env(SPARE_CELLS)

  # footprint of one group on two rows
  set width 0
  foreach cell [concat $cells $::env(SPARE_TIE)] {
    set width [expr {$width + [[$db findMaster ${cell}_ASAP7_75t_R] getWidth]}]
  }
  set width [expr {$width / 2 + [[$db findMaster $::env(SPARE_FLOP)] getWidth]}]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set height [expr {2 * $row_height}]
  set blockages [spare_blockages]

  # rows by their index from the lowest
  set ::spare_row_height $row_height
  set ::spare_row_base [[$block getCoreArea] yMin]
  set ::spare_rows [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend ::spare_rows [expr {([$box yMin] - $::spare_row_base) / $row_height}] [list [$box xMin] [$box xMax]]
  }

  # the pitch whose grid count comes nearest the planned groups, the widest of equals
  set fits [spare_fit_map $width $height $blockages]
  set core [$block getCoreArea]
  set free [expr {double([dict size $fits]) * $dbu * $dbu}]
  set even [expr {sqrt($free / $groups)}]
  set pitch 0
  set best ""
  for {set step 0} {$step <= 130} {incr step} {
    set trial [expr {round($even * (0.7 + $step * 0.01))}]
    set count [llength [spare_grid $trial $fits]]
    if {$best eq "" || abs($count - $groups) <= $best} {
      set best [expr {abs($count - $groups)}]
      set pitch $trial
    }
  }
  set points [spare_grid $pitch $fits]
  utl::report "spare groups: [llength $points] at a pitch of [format %.2f [expr {double($pitch) / $dbu}]] um"

  set radius [expr {round($::env(SPARE_VT_RADIUS_UM) * $dbu)}]
  set index 0
  foreach point $points {
    lassign $point x y
    set vt [spare_vt $x $y $radius]
    set prefix [format "spare_g%02d" $index]
    set region NULL
    foreach candidate [$block getRegions] {
      foreach box [$candidate getBoundaries] {
        if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
          set region $candidate
        }
      }
    }
    set tie_net [odb::dbNet_create $block ${prefix}_lo]
    $tie_net setSigType SIGNAL
    set masters {}
    foreach cell [concat $::env(SPARE_TIE) $cells] {
      lappend masters [$db findMaster ${cell}_ASAP7_75t_$vt]
    }
    lappend masters [$db findMaster $::env(SPARE_FLOP)]

    # cells side by side over two rows from the grid point
    set cell_x $x
    set cell_y $y
    foreach master $masters {
      if {$master eq "NULL"} {
        error "spare cell master missing for $prefix ($vt)"
      }
      set name [regsub {_ASAP7_75t_\w+$} [$master getName] {}]
      set inst [odb::dbInst_create $block $master ${prefix}_[string tolower $name]]
      if {$cell_x + [$master getWidth] > $x + $width} {
        set cell_x $x
        set cell_y [expr {$cell_y + $row_height}]
      }
      $inst setLocation $cell_x $cell_y
      $inst setPlacementStatus PLACED
      set cell_x [expr {$cell_x + [$master getWidth]}]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $tie_net
        } elseif {[$iterm isOutputSignal] && [string match TIE* $name]} {
          $iterm connect $tie_net
        }
      }
      $inst setDoNotTouch 1
      if {$region ne "NULL"} {
        $region addInst $inst
      }
    }
    $tie_net setDoNotTouch 1
    incr index
  }
  global_connect
  utl::report "spare cells inserted: [expr {$index * ([llength $cells] + 2)}] in $index groups"
}

# the spare list of the layout, and the farthest that a standard cell lies
# from a group's centre
proc write_spares {path report} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set file [open $path w]
  puts $file "instance,cell,x_um,y_um,orientation,state"
  set centres [dict create]
  set count 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^(spare_g[0-9]+)_} $name -> group]} {
      continue
    }
    lassign [$inst getLocation] x y
    set state free
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set driver [[$iterm getNet] getFirstOutput]
        if {$driver eq "NULL" || ![string match TIE* [[[$driver getInst] getMaster] getName]]} {
          set state used
        }
      }
    }
    puts $file [format "%s,%s,%.3f,%.3f,%s,%s" $name [[$inst getMaster] getName] \
      [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [$inst getOrient] $state]
    dict lappend centres $group [list $x $y]
    incr count
  }
  close $file

  set points {}
  dict for {group places} $centres {
    set sum_x 0
    set sum_y 0
    foreach place $places {
      lassign $place x y
      incr sum_x $x
      incr sum_y $y
    }
    lappend points [list [expr {$sum_x / [llength $places]}] [expr {$sum_y / [llength $places]}]]
  }
  set farthest 0
  set farthest_name ""
  set standard 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [string match spare_g* [$inst getName]]} {
      continue
    }
    incr standard
    lassign [$inst getLocation] x y
    set nearest ""
    foreach point $points {
      lassign $point px py
      set distance [expr {hypot($x - $px, $y - $py)}]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
      }
    }
    if {$nearest ne "" && $nearest > $farthest} {
      set farthest $nearest
      set farthest_name [$inst getName]
    }
  }
  set file [open $report w]
  puts $file "spare groups: [llength $points]"
  puts $file "spare cells: $count"
  puts $file "standard cells (no tap or fill): $standard"
  puts $file [format "spare share: %.2f%%" [expr {100.0 * $count / max($standard, 1)}]]
  puts $file [format "farthest standard cell from a group: %.1f um (%s)" [expr {$farthest / $dbu}] $farthest_name]
  close $file
  utl::report [format "spares: %d cells, farthest standard cell %.1f um from a group" $count [expr {$farthest / $dbu}]]
}
