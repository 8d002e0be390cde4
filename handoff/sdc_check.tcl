foreach name {DESIGN LEF_FILES LIB_FILES NETLIST SPEF SDC DELIVERY OUT} {
  if {![info exists ::env($name)]} {
    error "sdc check: $name is not set"
  }
}
foreach path [concat $::env(LEF_FILES) $::env(LIB_FILES) $::env(NETLIST) $::env(SPEF) \
    [file join $::env(DELIVERY) $::env(SDC)]] {
  if {![file readable $path]} {
    error "sdc check: missing input $path"
  }
}
set out [file normalize $::env(OUT)]
set spef [file normalize $::env(SPEF)]
set faults [open $out.faults.txt w]

# a chip team's session holds none of the sign-off command's procedures
foreach command {at_mean_arrival mean_clock_arrival} {
  if {[info commands $command] ne ""} {
    puts $faults "session: $command is defined before the constraints are read"
  }
}
if {[namespace exists ::clock_arrival]} {
  puts $faults "session: the namespace clock_arrival exists before the constraints are read"
}

# final layout
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
set_cmd_units -time ps

# files outside the delivery are refused and skipped, so that what follows
# them still shows what it needs
set delivery [file normalize $::env(DELIVERY)]
proc inside_delivery {path} {
  set path [file normalize $path]
  if {[string first $::delivery/ $path] == 0} {
    return 1
  }
  puts $::faults "source outside the delivery: $path"
  return 0
}
rename ::source ::delivered_source
proc ::source {args} {
  if {[inside_delivery [lindex $args end]]} {
    uplevel 1 [list ::delivered_source {*}$args]
  }
}
rename ::sta::include_file ::sta::delivered_include_file
proc ::sta::include_file {filename echo verbose} {
  if {$::sdc_started && ![inside_delivery $filename]} {
    return
  }
  uplevel 1 [list ::sta::delivered_include_file $filename $echo $verbose]
}

# every command is tried, so that one error does not hide the next
set ::sta_continue_on_error 1
set ::sdc_started 0
cd $delivery
utl::report "sdc check: reading $::env(SDC)"
set ::sdc_started 1
read_sdc $::env(SDC)
set ::sdc_started 0
utl::report "sdc check: read $::env(SDC)"
set ::sta_continue_on_error 0
rename ::source {}
rename ::delivered_source ::source
rename ::sta::include_file {}
rename ::sta::delivered_include_file ::sta::include_file

read_spef $spef
set_operating_conditions -analysis_type on_chip_variation
set ::sta_recovery_removal_checks_enabled 1
set ::sta_gated_clock_checks_enabled 1

# clocks, constants and the delays as the timer holds them
set clocks [open $out.clocks.tsv w]
set sources {}
foreach clock [all_clocks] {
  puts $clocks [join [list [get_name $clock] [get_property $clock is_propagated]] \t]
  foreach pin [get_property $clock sources] {
    lappend sources [get_full_name $pin]
  }
}
close $clocks
set ports [open $out.ports.tsv w]
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_full_name $port]
  sta::redirect_string_begin
  report_constant $port
  set constant [lindex [sta::redirect_string_end] 1]
  puts $ports [join [list $name [get_property $port direction] [expr {$name in $sources}] \
    [expr {$constant in {0 1} ? $constant : ""}]] \t]
}
close $ports
write_sdc -no_timestamp $out.effective.sdc

# spare flops have their clock pin tied off, which check_setup counts as
# unclocked; they are listed so that only they are let through
proc tied_off {pin} {
  foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
    if {[string match TIE* [get_property [get_cells -of_objects $driver] ref_name]]} {
      return 1
    }
  }
  return 0
}
set spare_clocks [open $out.spare_clocks.txt w]
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  if {[regexp {(^|/)spare_g[0-9]+_} $name] && [tied_off $pin]} {
    puts $spare_clocks $name
  }
}
close $spare_clocks

sta::redirect_string_begin
check_setup -verbose
set setup_text [sta::redirect_string_end]
set checks [open $out.check_setup.txt w]
puts -nonewline $checks $setup_text
close $checks

# worst slack of each check
set slack [open $out.slack.tsv w]
foreach {check side} {setup max hold min} {
  puts $slack [join [list $check [format %.3f [expr {[sta::worst_slack_cmd $side] * 1e12}]]] \t]
}
close $slack
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 2 > $out.setup.rpt
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 2 > $out.hold.rpt
close $faults
utl::report "sdc check: done"
