source $env(IR_DATA)
foreach lef [concat $env(IR_LEFS) $ir_lefs] {
  read_lef $lef
}
read_def $env(IR_DEF)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# layer resistances and net voltages as sign-off's ir check sets them
dict for {layer ohms} $ir_ohms {
  [$tech findLayer $layer] setResistance $ohms
}

# layers taken as ideal, to see what share of the drop each one holds
if {[info exists env(IR_IDEAL_LAYERS)]} {
  foreach layer $env(IR_IDEAL_LAYERS) {
    set tech_layer [$tech findLayer $layer]
    if {$tech_layer eq "NULL"} {
      error "no layer $layer to take as ideal"
    }
    $tech_layer setResistance 1e-6
    utl::report "ir top: $layer taken as ideal"
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] eq "POWER"} {
    set_pdnsim_net_voltage -net [$net getName] -voltage $ir_volts
  } elseif {[$net getSigType] eq "GROUND"} {
    set_pdnsim_net_voltage -net [$net getName] -voltage 0
  }
}

# instance powers, the hardened slices' own included
set powered 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[dict exists $ir_watts $name]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [dict get $ir_watts $name]
    incr powered
  }
}
utl::report "ir top: power set on $powered instances"

# a point of the slice's own frame in the top's, for the orientations the top uses
proc slice_point {inst x y} {
  set box [$inst getBBox]
  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  switch [$inst getOrient] {
    R0 { return [list [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}]] }
    MY { return [list [expr {[$box xMin] + $width - $x}] [expr {[$box yMin] + $y}]] }
    MX { return [list [expr {[$box xMin] + $x}] [expr {[$box yMin] + $height - $y}]] }
    R180 { return [list [expr {[$box xMin] + $width - $x}] [expr {[$box yMin] + $height - $y}]] }
    default { error "[$inst getName] is turned [$inst getOrient], which the taps do not follow" }
  }
}

# each slice draws its current through its M7 straps where its own grid takes
# it, so its supply pins become plain wires of the net and a tap on each
# point carries that point's share of the slice's power
if {$ir_spread} {
  set taps [dict create]
  foreach pin {VDD VSS} {
    dict set taps $pin [[ord::get_db] findMaster ir_tap_$pin]
  }
  set tap_width [[dict get $taps VDD] getWidth]

  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $ir_slice_master} {
      continue
    }
    set name [$inst getName]
    foreach pin {VDD VSS} {
      set iterm [$inst findITerm $pin]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        error "$name/$pin is on no net"
      }
      set wire [odb::dbSWire_create $net ROUTED]
      foreach mpin [[$iterm getMTerm] getMPins] {
        foreach box [$mpin getGeometry] {
          lassign [slice_point $inst [$box xMin] [$box yMin]] x1 y1
          lassign [slice_point $inst [$box xMax] [$box yMax]] x2 y2
          odb::dbSBox_create $wire [$box getTechLayer] [expr {min($x1, $x2)}] [expr {min($y1, $y2)}] \
            [expr {max($x1, $x2)}] [expr {max($y1, $y2)}] STRIPE
        }
      }
      $iterm disconnect

      set index 0
      foreach {x y share} [dict get $ir_taps $pin] {
        lassign [slice_point $inst [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]] tap_x tap_y
        set tap [odb::dbInst_create $block [dict get $taps $pin] ir_tap.$name.$pin.$index]
        $tap setLocation [expr {$tap_x - $tap_width / 2}] [expr {$tap_y - $tap_width / 2}]
        $tap setPlacementStatus FIRM
        [$tap findITerm $pin] connect $net
        set_pdnsim_inst_power -inst [$tap getName] -power [expr {$share * $ir_slice_watts}]
        incr index
      }
      utl::report "ir top: $name/$pin on [$net getName] through $index taps"
    }
    set_pdnsim_inst_power -inst $name -power 0
  }
}

# bumps: the net's own block pins become wires and the bump points its pins
foreach {net_name sources} $ir_sources {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "no net $net_name"
  }
  set wire [odb::dbSWire_create $net ROUTED]
  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
      }
      odb::dbBPin_destroy $pin
    }
  }
  set port [lindex [$net getBTerms] 0]
  if {$port eq ""} {
    set port [odb::dbBTerm_create $net ir_source]
  }
  set pin [odb::dbBPin_create $port]
  foreach source $sources {
    odb::dbBox_create $pin [$tech findLayer [lindex $source 0]] {*}[lrange $source 1 end]
  }
  $pin setPlacementStatus FIRM
}

if {[info exists env(IR_NETS)] && $env(IR_NETS) ne ""} {
  set ir_nets $env(IR_NETS)
}
foreach net_name $ir_nets {
  analyze_power_grid -net $net_name -voltage_file $env(IR_OUT)/$net_name.voltage.csv
}
