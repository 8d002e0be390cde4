source flow/common.tcl
source flow/checks.tcl
source flow/corners.tcl
source flow/scan.tcl

read_db $results/3_place.odb
note_cells
read_constraints $results/1_synth.sdc
read_timing_setup
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
flow_hook cts_start

# the memories stay on the clock net: the builder's tree clocks them within
# the registers' range at both corners, where a buffer hung from a node above
# them was wire-bound and came 70 ps after the registers at the fast corner,
# and its hold padding at the memory inputs cost more setup on global routes
# than repair could win back
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
  -max_skew $::env(CTS_MAX_SKEW_PS) -max_slew $::env(CTS_MAX_SLEW_PS) -max_sink_slew $::env(CTS_MAX_SINK_SLEW_PS) \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER_UM) \
  -sink_clustering_buffer $::env(CTS_LEAF_BUFFER) {*}$::env(CTS_OPTIONS)

proc clock_arrival {pin} {
  return [get_property [get_pins $pin] arrival_max_rise]
}

set block [ord::get_db_block]
join_regions
detailed_placement
estimate_parasitics -placement
repair_clock_tree -max_skew $::env(CTS_MAX_SKEW_PS) {*}$::env(CTS_REPAIR_OPTIONS)
report_clock_skew -digits 1

# hardened blocks' registers balanced against the top's own
# The builder takes a block's clock pin by the latest register of its timing
# model, which put the slices' registers 30 ps before the top's on one layout
# and 15 ps after them on the next, while the port budgets count from one mean
# arrival over every register. The mean of a block's registers is its pin's
# arrival plus the block's own mean from its view. Where the blocks come late,
# the top's branches get a buffer where they leave the blocks' paths. Then each
# block pin gets buffers while that brings it closer.
proc top_mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

proc block_gaps {top_pins block_pins block_mean} {
  set top_mean [top_mean_arrival $top_pins]
  return [lmap pin $block_pins {expr {$top_mean - [get_property $pin arrival_max_rise] - $block_mean}}]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

proc signal_term {inst output} {
  foreach term [$inst getITerms] {
    if {$output ? [$term isOutputSignal] : [$term isInputSignal]} {
      return $term
    }
  }
  return NULL
}

if {$::env(BLOCK_CLOCK_FILES) ne ""} {
  lassign $::env(BLOCK_CLOCK_FILES) block_master clock_file
  set file [open $clock_file]
  set block_mean [dict get [read $file] arrival_mean]
  close $file

  set top_pins {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    if {![[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
      lappend top_pins $pin
    }
  }
  set block_iterms {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $block_master} {
      lappend block_iterms [$inst findITerm clk]
    }
  }
  set block_pins [lmap iterm $block_iterms {sta::db_to_sta_pin $iterm}]
  set gaps [block_gaps $top_pins $block_pins $block_mean]
  utl::report "block registers' mean before the top's: [lmap gap $gaps {format %.1f $gap}] ps"

  # nets from each block pin up through the tree's buffers
  set block_path_nets [dict create]
  foreach iterm $block_iterms {
    set net [$iterm getNet]
    while {$net ne "NULL" && ![dict exists $block_path_nets [$net getName]]} {
      dict set block_path_nets [$net getName] 1
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![string match $::env(CTS_BUFFER_PATTERN) [[[$driver getInst] getMaster] getName]]} {
        break
      }
      set net [[signal_term [$driver getInst] 0] getNet]
    }
  }

  # top branches that leave those nets, one buffer for each net
  if {[mean $gaps] < -$::env(BLOCK_CLOCK_MIN_GAP_PS)} {
    set branches 0
    foreach name [dict keys $block_path_nets] {
      set net [$block findNet $name]
      set loads {}
      foreach term [$net getITerms] {
        if {[$term isOutputSignal] || [lsearch -exact $block_iterms $term] >= 0} {
          continue
        }
        set output [signal_term [$term getInst] 1]
        if {$output ne "NULL" && [$output getNet] ne "NULL" && [dict exists $block_path_nets [[$output getNet] getName]]} {
          continue
        }
        lappend loads [sta::db_to_sta_pin $term]
      }
      if {[llength $loads] > 0} {
        insert_buffer -buffer_cell $::env(BLOCK_CLOCK_BUFFER) -load_pins $loads \
          -buffer_name top_clock_delay -net_name top_clock_delayed
        incr branches
      }
    }
    estimate_parasitics -placement
    set gaps [block_gaps $top_pins $block_pins $block_mean]
    utl::report "top branches delayed: $branches, block registers' mean now [lmap gap $gaps {format %.1f $gap}] ps before the top's"
  }

  # block pins delayed one buffer at a time
  foreach pin $block_pins iterm $block_iterms {
    set gap [expr {[top_mean_arrival $top_pins] - [get_property $pin arrival_max_rise] - $block_mean}]
    set step [expr {2.0 * $::env(BLOCK_CLOCK_MIN_GAP_PS)}]
    set added 0
    while {$gap > $step / 2.0 && $added < 4} {
      insert_buffer -buffer_cell $::env(BLOCK_CLOCK_BUFFER) -load_pins $pin \
        -buffer_name block_clock_delay -net_name block_clock_delayed
      estimate_parasitics -placement
      set next [expr {[top_mean_arrival $top_pins] - [get_property $pin arrival_max_rise] - $block_mean}]
      set step [expr {$gap - $next}]
      set gap $next
      incr added
    }
    utl::report "[[$iterm getInst] getName]: $added buffers, registers' mean [format %.1f $gap] ps before the top's"
  }
  join_regions
  detailed_placement
  estimate_parasitics -placement
}

# scan chains along the tree
# stitched by place, half of the shift hops joined flops on different
# branches, where the early and late derates of the clock paths left them up
# to 35 ps short of hold, and their padding was most of the hold buffers; the
# chains now follow the tree, leaf by leaf
scan_restitch_by_tree $::env(CLOCK_NET) clock_arrival
join_regions
detailed_placement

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

# a buffer behind every input that meets a gate or a synchronizer directly
# placement's repair rebuilt some input cones into the gates at the pins, and
# sign-off wants a buffer at each switching port; ports into registers and
# buffers are left alone, since a buffer there costs the tight port paths
set input_buffers 0
set started [clock milliseconds]
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  set gates 0
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[string match $::env(CTS_BUFFER_PATTERN) [$master getName]]} {
      continue
    }
    # a synchronizer's input has no port budget, so a buffer there costs nothing
    if {![$master isSequential] || [is_synchronizer_stage [string map {\\ {}} [$inst getName]]]} {
      incr gates
    }
  }
  if {$gates > 0} {
    insert_buffer -buffer_cell $::env(INPUT_BUFFER) -net [get_nets -of_objects [get_ports [$bterm getName]]] \
      -buffer_name input_buffer -net_name input_buffered
    incr input_buffers
  }
}
utl::report "input buffers added: $input_buffers in [expr {([clock milliseconds] - $started) / 1000}] s"

# setup, then hold at both corners
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
join_regions
detailed_placement
global_connect
check_placement -verbose
check_supplies

estimate_parasitics -placement
report_corners 4_cts
report_cts -out_file $reports/4_cts.tree.rpt

write_db $results/4_cts.odb
write_sdc $results/4_cts.sdc
write_verilog $results/4_cts.v
