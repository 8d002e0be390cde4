proc scan_flop_masters {} {
  set masters {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set name [$master getName]
      if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} $name -> drive vt]} {
        set scan [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
        if {$scan ne "NULL"} {
          dict set masters $name $scan
        }
      }
    }
  }
  return $masters
}

proc is_synchronizer_stage {name} {
  return [regexp $::env(SCAN_EXCLUDE) $name]
}

proc scan_swap {} {
  set block [ord::get_db_block]
  set scan_enable [$block findNet $::env(SCAN_ENABLE)]
  if {$scan_enable eq "NULL"} {
    error "scan enable net $::env(SCAN_ENABLE) not found"
  }
  set masters [scan_flop_masters]
  set swapped 0
  set kept 0
  set others {}

  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential]} {
      continue
    }
    set master_name [$master getName]
    set name [$inst getName]
    if {[is_synchronizer_stage $name]} {
      incr kept
      continue
    }
    if {![dict exists $masters $master_name]} {
      if {![string match "ICG*" $master_name] && ![$master isBlock]} {
        lappend others "$name ($master_name)"
      }
      continue
    }

    # the scan twin has two more pins, so the flop is rebuilt under its own name
    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        lappend connections [[$iterm getMTerm] getName] $net
      }
    }
    set scan_inst [odb::dbInst_create $block [dict get $masters $master_name] "${name}_scan"]
    odb::dbInst_destroy $inst
    $scan_inst rename $name
    foreach {pin net} $connections {
      [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SE] connect $scan_enable
    incr swapped
  }

  if {[llength $others] > 0} {
    error "flops without a scan twin: [lrange $others 0 9]"
  }
  utl::report "scan: $swapped flops swapped to scan flops, $kept synchronizer stages kept"
  return $swapped
}

proc drop_constant_driver {net} {
  # walks back from a port through the tie cell and port buffers that held it low
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || [llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
    return
  }
  set master [[$driver getMaster] getName]
  if {![regexp {^(TIELO|TIEHI|BUF|HB)} $master]} {
    error "scan output is driven by $master ([$driver getName]), not by a constant"
  }
  set inputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  foreach input $inputs {
    drop_constant_driver $input
  }
}

proc scan_stitch {chain_count} {
  set block [ord::get_db_block]
  set flops {}
  foreach inst [$block getInsts] {
    if {[$inst findITerm SI] ne "NULL" && [string match "SDFH*" [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  set total [llength $flops]
  if {$total < $chain_count} {
    error "scan: $total scan flops for $chain_count chains"
  }

  # chains take vertical stripes of the die in turn, so each stays local;
  # within a stripe the chain snakes up and down in bands of rows
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    lappend keyed [list $x $y $inst]
  }
  set keyed [lsort -integer -index 0 $keyed]
  set band [expr {round($::env(SCAN_BAND_UM) * [$block getDbUnitsPerMicron])}]
  set report {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set first [expr {($chain * $total) / $chain_count}]
    set last [expr {(($chain + 1) * $total) / $chain_count - 1}]
    set stripe [lsort -integer -index 1 [lrange $keyed $first $last]]
    set ordered {}
    set rows {}
    foreach item $stripe {
      dict lappend rows [expr {[lindex $item 1] / $band}] $item
    }
    set upward 1
    foreach row [lsort -integer [dict keys $rows]] {
      set members [lsort -integer -index 0 [dict get $rows $row]]
      if {!$upward} {
        set members [lreverse $members]
      }
      lappend ordered {*}$members
      set upward [expr {!$upward}]
    }

    set port [expr {$::env(SCAN_FIRST_CHAIN) + $chain}]
    set scan_in [$block findBTerm "$::env(SCAN_IN)\[$port\]"]
    set scan_out [$block findBTerm "$::env(SCAN_OUT)\[$port\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
      error "scan ports for chain $chain not found"
    }
    set previous [$scan_in getNet]
    foreach item $ordered {
      set inst [lindex $item 2]
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$inst getName]_scan_q"]
        [$inst findITerm QN] connect $previous
      }
    }

    set tied [$scan_out getNet]
    $scan_out disconnect
    drop_constant_driver $tied
    if {$::env(SCAN_OUT_GATE) ne ""} {
      # the chain reaches its pin only in test mode, as the slices' chains do
      set gate [odb::dbInst_create $block [[ord::get_db] findMaster $::env(SCAN_GATE_CELL)] "scan_out_gate_$port"]
      set output [odb::dbNet_create $block "scan_chain_out_$port"]
      [$gate findITerm A] connect $previous
      [$gate findITerm B] connect [$block findNet $::env(SCAN_OUT_GATE)]
      [$gate findITerm Y] connect $output
      set previous $output
    } elseif {[llength [$previous getBTerms]] > 0} {
      # the last flop already drives a port: the chain ends on a buffer of its own
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(SCAN_OUT_BUFFER)] "scan_out_buffer_$port"]
      set output [odb::dbNet_create $block "scan_chain_out_$port"]
      [$buffer findITerm A] connect $previous
      [$buffer findITerm Y] connect $output
      set previous $output
    }
    $scan_out connect $previous
    lappend report "chain $port: [llength $ordered] flops"
  }
  utl::report "scan: [join $report {, }]"
}

# the scan-in net of a flop traced back through buffers to its source: a flop
# (returned as the instance) or the chain's scan-in port (returned as "port")
proc scan_source {inst} {
  set net [[$inst findITerm SI] getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
          return [list port $bterm]
        }
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "scan: [$inst getName]/SI has no driver"
    }
    set source [$driver getInst]
    if {[$source findITerm SI] ne "NULL"} {
      return [list flop $source]
    }
    set input [$source findITerm A]
    if {$input eq "NULL" || ![regexp {^(BUF|INV)} [[$source getMaster] getName]]} {
      error "scan: [$inst getName]/SI is driven by [[$source getMaster] getName], not a buffer or inverter"
    }
    set net [$input getNet]
  }
  error "scan: [$inst getName]/SI runs through more than 64 buffers"
}

# the chains as the netlist holds them, from scan-in to scan-out: a dict from
# port index to the ordered flops
proc scan_chains {} {
  set block [ord::get_db_block]
  set next {}
  set heads {}
  foreach inst [$block getInsts] {
    if {[$inst findITerm SI] eq "NULL" || ![string match "SDFH*" [[$inst getMaster] getName]]} {
      continue
    }
    if {[string match spare_g* [$inst getName]]} {
      continue
    }
    lassign [scan_source $inst] kind source
    if {$kind eq "port"} {
      if {![regexp "^$::env(SCAN_IN)\\\[(\[0-9\]+)\\\]\$" [$source getName] -> port]} {
        error "scan: [$inst getName] starts at [$source getName]"
      }
      dict set heads $port $inst
    } else {
      dict set next [$source getName] $inst
    }
  }
  set chains {}
  foreach port [lsort -integer [dict keys $heads]] {
    set inst [dict get $heads $port]
    set chain {}
    while {1} {
      lappend chain $inst
      if {![dict exists $next [$inst getName]]} {
        break
      }
      set inst [dict get $next [$inst getName]]
    }
    dict set chains $port $chain
  }
  return $chains
}

# removes buffers and inverters that drive nothing, and the nets they leave
proc sweep_dead_buffers {} {
  set block [ord::get_db_block]
  set removed 0
  set changed 1
  while {$changed} {
    set changed 0
    foreach inst [$block getInsts] {
      if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] || [$inst isFixed] || [$inst isDoNotTouch]} {
        continue
      }
      set loads 0
      set outputs {}
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          set net [$iterm getNet]
          lappend outputs $net
          incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
        }
      }
      if {$loads == 0} {
        odb::dbInst_destroy $inst
        foreach net $outputs {
          odb::dbNet_destroy $net
        }
        incr removed
        set changed 1
      }
    }
  }
  return $removed
}

# the registers under a clock net in the order of a walk down the tree: each
# branch's registers stay together, branches under one buffer follow each
# other, and siblings go from the latest clock to the earliest. Returns a list
# of {mean arrival, registers}.
proc clock_tree_walk {net latency_proc} {
  set registers {}
  set branches {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
      continue
    }
    if {[$master isSequential] && ![string match ICG* $name]} {
      lappend registers $inst
      continue
    }
    # buffers, clock gates and the clock mux
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        set branch [clock_tree_walk [$output getNet] $latency_proc]
        if {[llength [lindex $branch 1]] > 0} {
          lappend branches $branch
        }
      }
    }
  }
  if {[llength $registers] > 0} {
    set sum 0.0
    foreach inst $registers {
      set sum [expr {$sum + [$latency_proc [$inst getName]/CLK]}]
    }
    lappend branches [list [expr {$sum / [llength $registers]}] [nearest_order $registers]]
  }
  set ordered {}
  set sum 0.0
  foreach branch [lsort -real -decreasing -index 0 $branches] {
    lappend ordered {*}[lindex $branch 1]
    set sum [expr {$sum + [lindex $branch 0] * [llength [lindex $branch 1]]}]
  }
  if {[llength $ordered] == 0} {
    return [list 0.0 {}]
  }
  return [list [expr {$sum / [llength $ordered]}] $ordered]
}

# instances in a nearest-neighbour walk from the lowest-left one
proc nearest_order {insts} {
  set items {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    lappend items [list [expr {$x + $y}] $x $y $inst]
  }
  set items [lsort -integer -index 0 $items]
  set ordered {}
  lassign [lindex $items 0] - here_x here_y
  while {[llength $items] > 0} {
    set best 0
    set best_distance -1
    set index 0
    foreach item $items {
      set distance [expr {abs([lindex $item 1] - $here_x) + abs([lindex $item 2] - $here_y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set item [lindex $items $best]
    set items [lreplace $items $best $best]
    lappend ordered [lindex $item 3]
    set here_x [lindex $item 1]
    set here_y [lindex $item 2]
  }
  return $ordered
}

# re-stitches the chains once the tree stands, in the order of a walk down
# the tree, cut into chains of equal length: a hop then stays under one leaf
# buffer, where the derates of the clock paths cancel, or runs to a branch
# clocked no later than its source. latency_proc gives a clock pin's arrival.
proc scan_restitch_by_tree {clock_net latency_proc} {
  set block [ord::get_db_block]
  set chains [scan_chains]
  set scan_flops {}
  foreach port [dict keys $chains] {
    foreach inst [dict get $chains $port] {
      dict set scan_flops [$inst getName] 1
    }
  }
  set walk {}
  foreach inst [lindex [clock_tree_walk [$block findNet $clock_net] $latency_proc] 1] {
    if {[dict exists $scan_flops [$inst getName]]} {
      lappend walk $inst
    }
  }
  if {[llength $walk] != [dict size $scan_flops]} {
    error "scan: the clock tree reaches [llength $walk] of [dict size $scan_flops] scan flops"
  }

  # each chain keeps its ports: its scan-in net and what leads to its scan-out
  set ends {}
  foreach port [dict keys $chains] {
    set chain [dict get $chains $port]
    set head [[[lindex $chain 0] findITerm SI] getNet]
    set scan_out [$block findBTerm "$::env(SCAN_OUT)\[$port\]"]
    set tail [scan_tail [[[lindex $chain end] findITerm QN] getNet] $scan_out]
    dict set ends $port [list $head $tail]
  }

  # parts of the walk go to the free port pair nearest to their ends
  set total [llength $walk]
  set count [dict size $chains]
  set free [dict keys $chains]
  set report {}
  for {set part 0} {$part < $count} {incr part} {
    set members [lrange $walk [expr {($part * $total) / $count}] [expr {(($part + 1) * $total) / $count - 1}]]
    lassign [[lindex $members 0] getLocation] first_x first_y
    lassign [[lindex $members end] getLocation] last_x last_y
    set best ""
    foreach port $free {
      set in_box [[$block findBTerm "$::env(SCAN_IN)\[$port\]"] getBBox]
      set out_box [[$block findBTerm "$::env(SCAN_OUT)\[$port\]"] getBBox]
      set distance [expr {abs([$in_box xMin] - $first_x) + abs([$in_box yMin] - $first_y) \
        + abs([$out_box xMin] - $last_x) + abs([$out_box yMin] - $last_y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $port
        set best_distance $distance
      }
    }
    set free [lsearch -all -inline -not -exact $free $best]
    lassign [dict get $ends $best] previous tail
    foreach inst $members {
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $previous
      set previous [[$inst findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$inst getName]_scan_q"]
        [$inst findITerm QN] connect $previous
      }
    }
    scan_move_tail $tail $previous $best
    lappend report "chain $best: [llength $members] flops"
  }
  set removed [sweep_dead_buffers]
  utl::report "scan re-stitched along the clock tree: [join [lsort -dictionary $report] {, }]; $removed dead buffers removed"
}

# the pin or port that leads a chain's last net to its scan-out port: the walk
# back from the port follows cells that serve the scan-out path alone, and
# stops at the first net that also feeds other logic, since repair can share
# a functional inverter with the path; the chain's parity may then change
proc scan_tail {net scan_out} {
  set current [$scan_out getNet]
  set load [list port $scan_out]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$current eq $net} {
      return $load
    }
    set sinks [expr {[llength [$current getITerms]] - 1 + [llength [$current getBTerms]]}]
    if {$sinks > 1} {
      return $load
    }
    set driver [$current getFirstOutput]
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] isSequential]} {
      break
    }
    set inst [$driver getInst]
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
        lappend inputs $iterm
      }
    }
    # the scan-out gate's other input is the test mode net, perhaps behind buffers
    set next ""
    foreach iterm $inputs {
      if {![net_traces_to [$iterm getNet] $::env(SCAN_OUT_GATE)]} {
        set next $iterm
      }
    }
    if {$next eq ""} {
      break
    }
    set load [list pin $next]
    set current [$next getNet]
  }
  error "scan: no path of its own from the last flop to [$scan_out getName]"
}

# whether a net is the named one or is driven from it through buffers
proc net_traces_to {net name} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    if {$name ne "" && [$net getName] eq $name} {
      return 1
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

proc scan_move_tail {tail net port} {
  lassign $tail kind object
  set block [ord::get_db_block]
  if {$kind eq "pin"} {
    $object disconnect
    $object connect $net
    return
  }
  $object disconnect
  if {[llength [$net getBTerms]] > 0} {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(SCAN_OUT_BUFFER)] "scan_out_buffer_r$port"]
    set output [odb::dbNet_create $block "scan_chain_out_r$port"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    set driver [[$net getFirstOutput] getInst]
    $buffer setLocation {*}[$driver getLocation]
    $buffer setPlacementStatus PLACED
    set net $output
  }
  $object connect $net
}
