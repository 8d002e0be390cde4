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
