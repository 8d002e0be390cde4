# port budgets of a level with hardened blocks
# Each port delay with a reference pin is moved so that the path meets both the
# mean over the level's registers and the mean over every register, the
# blocks' included (runs/spares_eco.rst, second base).

proc port_window_arrival {pin corner} {
  return [get_property $pin [expr {$corner eq "slow" ? "arrival_max_rise" : "arrival_min_rise"}]]
}

# {slow {lo hi} fast {lo hi}}: the earlier and the later of the two means
proc port_window_means {} {
  lassign $::env(BLOCK_CLOCK_FILES) block_master slow_file fast_file
  foreach corner {slow fast} clock_file [list $slow_file $fast_file] key {arrival_mean early_mean} {
    set file [open $clock_file]
    set text [read $file]
    close $file
    set block_mean($corner) [dict get $text $key]
    set block_registers [dict get $text registers]
  }
  set top_pins {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[sta::is_clock $pin] && ![[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
      lappend top_pins $pin
    }
  }
  set block_pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $block_master} {
      lappend block_pins [sta::db_to_sta_pin [$inst findITerm clk]]
    }
  }
  if {[llength $top_pins] == 0 || [llength $block_pins] == 0} {
    error "port window: [llength $top_pins] registers and [llength $block_pins] blocks found"
  }
  # arrivals are taken once, ahead of the first port delay: a test input that
  # selects the clock and counts from a register's clock pin would add its own
  # data path to that pin's arrival
  set window {}
  set ::port_window_at [dict create]
  set period [tcl::mathfunc::min {*}[lmap clock [all_clocks] {get_property $clock period}]]
  foreach corner {slow fast} {
    set top_sum 0.0
    foreach pin $top_pins {
      set arrival [port_window_arrival $pin $corner]
      if {![string is double -strict $arrival] || abs($arrival) > $period} {
        error "port window: clock arrival $arrival ps at [get_full_name $pin]"
      }
      dict set ::port_window_at [get_full_name $pin] $corner $arrival
      set top_sum [expr {$top_sum + $arrival}]
    }
    set block_sum 0.0
    foreach pin $block_pins {
      set arrival [port_window_arrival $pin $corner]
      if {![string is double -strict $arrival] || abs($arrival) > $period} {
        error "port window: no clock arrival at [get_full_name $pin]"
      }
      set block_sum [expr {$block_sum + $block_registers * ($arrival + $block_mean($corner))}]
    }
    set top_mean [expr {$top_sum / [llength $top_pins]}]
    set all_mean [expr {($top_sum + $block_sum) / ([llength $top_pins] + $block_registers * [llength $block_pins])}]
    dict set window $corner [list [expr {min($top_mean, $all_mean)}] [expr {max($top_mean, $all_mean)}]]
    # reported once the constraints are read, whose log takes all output
    lappend ::port_window_notes "port window $corner: mean over the level's [llength $top_pins] registers\
      [format %.1f $top_mean] ps, over all [expr {[llength $top_pins] + $block_registers * [llength $block_pins]}]\
      [format %.1f $all_mean] ps"
  }
  return $window
}

# a port delay with a reference pin, moved to the window; other calls as given
proc port_window_delay {command args} {
  set reference ""
  set side ""
  set positional {}
  for {set i 0} {$i < [llength $args]} {incr i} {
    set word [lindex $args $i]
    switch -exact -- $word {
      -reference_pin {
        incr i
        set reference [lindex $args $i]
      }
      -clock {
        incr i
      }
      -max - -min {
        if {$side ne ""} {
          error "port window: $command with both -max and -min"
        }
        set side [string range $word 1 end]
      }
      -clock_fall - -level_sensitive - -rise - -fall - -add_delay -
      -source_latency_included - -network_latency_included {}
      default {
        lappend positional $i
      }
    }
  }
  if {$reference eq ""} {
    return [uplevel 1 [list ::port_window_$command {*}$args]]
  }
  if {$side eq "" || [llength $positional] != 2} {
    error "port window: $command with a reference pin needs -max or -min, a delay and ports: $args"
  }
  if {![info exists ::port_window]} {
    set ::port_window [port_window_means]
  }
  set name [get_full_name [get_pins $reference]]
  if {![dict exists $::port_window_at $name]} {
    error "port window: the reference pin $name is no register clock pin of the level"
  }
  set corner [expr {$side eq "max" ? "slow" : "fast"}]
  lassign [dict get $::port_window $corner] lo hi
  set at [dict get $::port_window_at $name $corner]
  # setup of an output and hold of an input count from the earlier mean, the
  # other two from the later one
  set output [expr {$command eq "set_output_delay"}]
  set shift [expr {($output == ($side eq "max")) ? $at - $lo : $at - $hi}]
  set shift [expr {$output ? $shift : -$shift}]
  # the flat analysis times an output from a register that shares less of the
  # tree with the port's register than the level's reference does
  if {$output && $side eq "max" && [info exists ::env(OUTPUT_SETUP_MARGIN_PS)]} {
    set shift [expr {$shift + $::env(OUTPUT_SETUP_MARGIN_PS)}]
  }
  set index [lindex $positional 0]
  set delay [lindex $args $index]
  lset args $index [expr {$delay + $shift}]
  incr ::port_window_moved
  return [uplevel 1 [list ::port_window_$command {*}$args]]
}

# the constraints read with the port delays moved; a level without blocks,
# or a tree not yet built, reads them as written
proc read_constraints_in_window {file} {
  if {![info exists ::env(BLOCK_CLOCK_FILES)] || $::env(BLOCK_CLOCK_FILES) eq "" || ![info exists ::clock_tree_built] || !$::clock_tree_built} {
    read_constraints $file
    return
  }
  unset -nocomplain ::port_window
  set ::port_window_moved 0
  set ::port_window_notes {}
  foreach command {set_input_delay set_output_delay} {
    rename ::$command ::port_window_$command
    proc ::$command {args} "uplevel 1 \[list port_window_delay $command {*}\$args\]"
  }
  set failed [catch {read_constraints $file} message options]
  foreach command {set_input_delay set_output_delay} {
    rename ::$command {}
    rename ::port_window_$command ::$command
  }
  if {$failed} {
    return -options $options $message
  }
  if {$::port_window_moved == 0} {
    error "port window: no port delay with a reference pin in $file"
  }
  foreach note $::port_window_notes {
    utl::report $note
  }
  utl::report "port window: $::port_window_moved port delays moved"
}
