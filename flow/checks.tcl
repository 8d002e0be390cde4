proc check_macros {} {
  set block [ord::get_db_block]
  set grid [[ord::get_db] getTech]
  set grid [expr {[$grid hasManufacturingGrid] ? [$grid getManufacturingGrid] : 1}]
  set core [$block getCoreArea]
  set die [$block getDieArea]
  set faults {}
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set orientation [$inst getOrient]
    if {$orientation ni {R0 MY}} {
      lappend faults "$name is placed $orientation"
    }
    if {![$inst isPlaced]} {
      lappend faults "$name is not placed"
    }
    set box [$inst getBBox]
    foreach coordinate [list [$box xMin] [$box yMin]] {
      if {$coordinate % $grid != 0} {
        lappend faults "$name is off the manufacturing grid"
      }
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
      lappend faults "$name lies outside the die"
    }
    foreach other $boxes {
      lassign $other other_name x1 y1 x2 y2
      if {[$box xMin] < $x2 && $x1 < [$box xMax] && [$box yMin] < $y2 && $y1 < [$box yMax]} {
        lappend faults "$name overlaps $other_name"
      }
    }
    lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  if {[llength $faults] > 0} {
    error "illegal macros: [join [lsort -unique $faults] {; }]"
  }
  utl::report "macros: [llength $boxes] legal"
}

proc check_supplies {} {
  set block [ord::get_db_block]
  set open {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $open] > 0} {
    error "[llength $open] supply pins are unconnected, such as [lrange $open 0 4]"
  }
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      if {[llength [$net getSWires]] == 0} {
        error "supply net [$net getName] has no grid"
      }
      check_power_grid -net [$net getName]
    }
  }
  utl::report "supplies: every supply pin connected"
}

proc read_constraints {file} {
  # the log of the read is kept, so that a constraint that matches nothing stops the flow
  uplevel #0 [list tee -variable ::sdc_log -quiet [list read_sdc $file]]
  set unmatched [regexp -all -inline -line {STA-(?:036[3-7]|0473)\].*$} $::sdc_log]
  if {[llength $unmatched] > 0} {
    error "constraints in $file match nothing: [join $unmatched {; }]"
  }
}

proc check_constraints {} {
  with_output_to_variable report {
    check_setup -unconstrained_endpoints -verbose
  }
  set lines {}
  foreach line [split $report \n] {
    if {[string trim $line] ne ""} {
      lappend lines [string trim $line]
    }
  }
  if {[llength $lines] > 0} {
    error "unconstrained endpoints: [lrange $lines 0 10]"
  }
  utl::report "constraints: no unconstrained endpoint"
}
