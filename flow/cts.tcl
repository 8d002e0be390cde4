source flow/common.tcl
source flow/checks.tcl
source flow/corners.tcl

read_db $results/3_place.odb
read_constraints $results/1_synth.sdc
read_timing_setup
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
flow_hook cts_start

# memory clock pins off the tree
# the tree builder would give the memories a macro tree of their own, clocked
# well ahead of the registers around them, so their pins join the register
# tree once it stands
set block [ord::get_db_block]
set memory_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm $::env(MEMORY_CLOCK_PIN)]
    lappend memory_clock_pins $pin
    $pin disconnect
  }
}

clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
  -max_skew $::env(CTS_MAX_SKEW_PS) -max_slew $::env(CTS_MAX_SLEW_PS) \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER_UM)

# buffers of the ungated tree that drive registers, with their input nets
proc register_leaf_buffers {root} {
  set leaves {}
  set queue [list [list $root NULL]]
  while {[llength $queue] > 0} {
    lassign [lindex $queue 0] net driver
    set queue [lrange $queue 1 end]
    set registers 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match $::env(CTS_BUFFER_PATTERN) $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [list [$output getNet] $inst]
          }
        }
      } elseif {[[$inst getMaster] isSequential] && ![string match ICG* $master]} {
        incr registers
      }
    }
    if {$registers > 0 && $driver ne "NULL"} {
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal]} {
          set input [$iterm getNet]
        }
      }
      lassign [$driver getLocation] x y
      lappend leaves [list $input $x $y]
    }
  }
  return $leaves
}

proc clock_arrival {pin} {
  return [get_property [get_pins $pin] arrival_max_rise]
}

# the input net of a net's driver, where that driver is a tree buffer
proc net_above {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match $::env(CTS_BUFFER_PATTERN) [[[$driver getInst] getMaster] getName]]} {
    return ""
  }
  foreach iterm [[$driver getInst] getITerms] {
    if {[$iterm isInputSignal]} {
      return [$iterm getNet]
    }
  }
  return ""
}

# memory clock pins onto the register tree
# most registers sit behind clock gates, and the ungated leaves end in the
# south strip, so each memory gets a buffer of its own at its pin, first a
# sibling of the nearest ungated leaf buffer; the long wire from there makes
# it late, so the buffer climbs the tree while that brings its pin nearer the
# registers' mean latency
estimate_parasitics -placement
set latencies {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
    lappend latencies [clock_arrival [$inst getName]/CLK]
  }
}
set target [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
utl::report "mean register clock latency [format %.1f $target] ps"

set leaves [register_leaf_buffers [$block findNet $::env(CLOCK_NET)]]
set to_um [expr {1.0 / [$block getDbUnitsPerMicron]}]
foreach pin $memory_clock_pins {
  set pin_x [[$pin getBBox] xMin]
  set pin_y [[$pin getBBox] yMin]
  set best ""
  foreach leaf $leaves {
    lassign $leaf net x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  set memory [[$pin getInst] getName]
  $pin connect $best
  set x [expr {$pin_x * $to_um}]
  set y [expr {$pin_y * $to_um}]
  set buffer [insert_buffer -buffer_cell $::env(MEMORY_CLOCK_BUFFER) -load_pins [get_pins $memory/$::env(MEMORY_CLOCK_PIN)] \
    -location [list [expr {[[$pin getInst] getOrient] eq "MY" ? $x + 1.0 : $x - 1.0}] [expr {$y - 1.0}]] \
    -buffer_name memory_clock_buffer -net_name memory_clock]
  set input [[$block findInst [get_full_name $buffer]] findITerm A]
  estimate_parasitics -placement
  set latency [clock_arrival $memory/$::env(MEMORY_CLOCK_PIN)]
  while {$latency > $target} {
    set source [$input getNet]
    set above [net_above $source]
    if {$above eq ""} {
      break
    }
    $input disconnect
    $input connect $above
    estimate_parasitics -placement
    set higher [clock_arrival $memory/$::env(MEMORY_CLOCK_PIN)]
    if {abs($higher - $target) >= abs($latency - $target)} {
      $input disconnect
      $input connect $source
      estimate_parasitics -placement
      break
    }
    set latency $higher
  }
  utl::report "$memory clock from [[$input getNet] getName], [format %.1f [clock_arrival $memory/$::env(MEMORY_CLOCK_PIN)]] ps"
}
detailed_placement
estimate_parasitics -placement
repair_clock_tree -max_skew $::env(CTS_MAX_SKEW_PS)
report_clock_skew -digits 1

# port budgets now count from the built tree
# the constraints pick the register at the mean arrival when they are read,
# so the wires must be estimated first or the pick falls on an early pin
read_timing_setup
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints $results/1_synth.sdc
report_corners 4_cts_tree
flow_hook cts_built

# a buffer behind every input that meets a gate directly
# placement's repair rebuilt some input cones into the gates at the pins, and
# sign-off wants a buffer at each switching port; ports into registers and
# buffers are left alone, since a buffer there costs the tight port paths
set input_buffers 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  set gates 0
  foreach iterm [[$bterm getNet] getITerms] {
    set master [[$iterm getInst] getMaster]
    if {![$master isSequential] && ![string match $::env(CTS_BUFFER_PATTERN) [$master getName]]} {
      incr gates
    }
  }
  if {$gates > 0} {
    insert_buffer -buffer_cell $::env(INPUT_BUFFER) -net [get_nets -of_objects [get_ports [$bterm getName]]] \
      -buffer_name input_buffer -net_name input_buffered
    incr input_buffers
  }
}
utl::report "input buffers added: $input_buffers"

# setup, then hold at both corners
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
detailed_placement
global_connect
check_placement -verbose
check_supplies

estimate_parasitics -placement
report_corners 4_cts
report_cts -out_file $reports/4_cts.tree.rpt

write_db $results/4_cts.odb
write_sdc $results/4_cts.sdc
