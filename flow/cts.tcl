source flow/common.tcl
source flow/checks.tcl
source flow/corners.tcl
source flow/scan.tcl
source flow/port_window.tcl
source flow/ports.tcl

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
# arrival over every register. A block's registers arrive at its pin's
# arrival plus the block's own mean from its view of that corner: late at the
# slow corner, early at the fast one, as each corner's worst arrival gives. The
# slices' tree is slower at FF against SS than the top's, so no delay balances
# both corners, and each step is kept only where it lowers the larger of the
# two gaps. Where the blocks come late at both, the top's branches get a buffer
# where they leave the blocks' paths; then each block pin gets buffers.
proc mean_arrival {pins property} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin $property]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# gaps at the slow and the fast corner, the top's mean less the block's
proc block_gaps {top_pins pin} {
  set gaps {}
  foreach property {arrival_max_rise arrival_min_rise} corner {slow fast} {
    lappend gaps [expr {[mean_arrival $top_pins $property] - [get_property $pin $property] - $::block_means($corner)}]
  }
  return $gaps
}

proc larger_gap {gaps} {
  return [tcl::mathfunc::max {*}[lmap gap $gaps {expr {abs($gap)}}]]
}

proc signal_term {inst output} {
  foreach term [$inst getITerms] {
    if {$output ? [$term isOutputSignal] : [$term isInputSignal]} {
      return $term
    }
  }
  return NULL
}

proc format_gaps {gaps} {
  return [join [lmap gap $gaps {format %.1f $gap}] /]
}

if {$::env(BLOCK_CLOCK_FILES) ne ""} {
  lassign $::env(BLOCK_CLOCK_FILES) block_master slow_file fast_file
  foreach corner {slow fast} clock_file [list $slow_file $fast_file] key {arrival_mean early_mean} {
    set file [open $clock_file]
    set ::block_means($corner) [dict get [read $file] $key]
    close $file
  }

  set top_pins {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[sta::is_clock $pin] && ![[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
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
  utl::report "block registers' mean before the top's, slow/fast: [lmap pin $block_pins {format_gaps [block_gaps $top_pins $pin]}] ps"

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

  # top branches that leave those nets: while a block is late at both corners,
  # each branch gets one more buffer, and a level is kept only where it lowers
  # the largest of the blocks' larger gaps; a block left early is delayed on
  # its pin below. One level left slices 23 to 50 ps late at SS and 32 to
  # 62 ps at FF on the 1.0 GHz top, which sign-off read as 13.6 and 33.9 ps.
  set branch_loads {}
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
      lappend branch_loads $loads
    }
  }
  proc worst_block_gap {top_pins block_pins} {
    return [tcl::mathfunc::max {*}[lmap pin $block_pins {larger_gap [block_gaps $top_pins $pin]}]]
  }
  proc late_somewhere {top_pins block_pins} {
    foreach pin $block_pins {
      if {[tcl::mathfunc::max {*}[block_gaps $top_pins $pin]] < -$::env(BLOCK_CLOCK_MIN_GAP_PS)} {
        return 1
      }
    }
    return 0
  }
  set levels 0
  while {[llength $branch_loads] > 0 && $levels < $::env(BLOCK_CLOCK_TOP_LEVELS) && [late_somewhere $top_pins $block_pins]} {
    set worst [worst_block_gap $top_pins $block_pins]
    set names {}
    foreach loads $branch_loads {
      set before [lmap inst [get_cells -quiet top_clock_delay*] {get_full_name $inst}]
      insert_buffer -buffer_cell $::env(BLOCK_CLOCK_BUFFER) -load_pins $loads \
        -buffer_name top_clock_delay -net_name top_clock_delayed
      foreach inst [get_cells -quiet top_clock_delay*] {
        if {[lsearch -exact $before [get_full_name $inst]] < 0} {
          lappend names [get_full_name $inst]
        }
      }
    }
    estimate_parasitics -placement
    set next [worst_block_gap $top_pins $block_pins]
    if {[llength $names] == 0} {
      error "top branch level [expr {$levels + 1}]: no buffer inserted"
    }
    if {$next >= $worst} {
      remove_buffers {*}$names
      estimate_parasitics -placement
      utl::report "top branch level [expr {$levels + 1}] taken back: worst gap [format %.1f $next] ps against [format %.1f $worst]"
      break
    }
    incr levels
    utl::report "top branch level $levels: [llength $names] buffers, worst gap [format %.1f $worst] -> [format %.1f $next] ps"
  }
  utl::report "top branch levels kept: $levels"

  # block pins delayed one buffer at a time, while the larger gap falls
  foreach pin $block_pins iterm $block_iterms {
    set gaps [block_gaps $top_pins $pin]
    set added 0
    while {[tcl::mathfunc::max {*}$gaps] > 0 && $added < 4} {
      insert_buffer -buffer_cell $::env(BLOCK_CLOCK_BUFFER) -load_pins $pin \
        -buffer_name block_clock_delay -net_name block_clock_delayed
      estimate_parasitics -placement
      set next [block_gaps $top_pins $pin]
      if {[larger_gap $next] >= [larger_gap $gaps]} {
        set name [[[[$iterm getNet] getFirstOutput] getInst] getName]
        if {![string match block_clock_delay* $name]} {
          error "no buffer $name to take back"
        }
        remove_buffers [list $name]
        estimate_parasitics -placement
        break
      }
      set gaps $next
      incr added
    }
    utl::report "[[$iterm getInst] getName]: $added buffers, registers' mean [format_gaps $gaps] ps before the top's"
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
read_constraints_in_window $results/1_synth.sdc
report_corners 4_cts_tree
flow_hook cts_built

# a buffer behind every input that meets a gate or a synchronizer directly
# (flow/ports.tcl); placement's repair rebuilt some input cones into the gates
# at the pins
buffer_gated_inputs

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
