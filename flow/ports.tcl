# inputs that meet a gate or a synchronizer directly
# Sign-off wants a buffer at each switching input port. Ports into registers
# and buffers are left alone, since a buffer there costs the tight port paths;
# a synchronizer's input has no port budget, so a buffer there costs nothing.
# Needs is_synchronizer_stage (flow/scan.tcl).
proc gated_inputs {} {
  set ports {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} {
      continue
    }
    foreach iterm [[$bterm getNet] getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[string match $::env(CTS_BUFFER_PATTERN) [$master getName]]} {
        continue
      }
      if {![$master isSequential] || [is_synchronizer_stage [string map {\\ {}} [$inst getName]]]} {
        lappend ports [$bterm getName]
        break
      }
    }
  }
  return $ports
}

# a buffer behind each such input; returns the new buffers' names
proc buffer_gated_inputs {} {
  set started [clock milliseconds]
  set buffers {}
  foreach port [gated_inputs] {
    insert_buffer -buffer_cell $::env(INPUT_BUFFER) -net [get_nets -of_objects [get_ports $port]] \
      -buffer_name input_buffer -net_name input_buffered
    set loads [[[[ord::get_db_block] findBTerm $port] getNet] getITerms]
    if {[llength $loads] != 1} {
      error "input $port: [llength $loads] loads after its buffer"
    }
    lappend buffers [[[lindex $loads 0] getInst] getName]
  }
  utl::report "input buffers added: [llength $buffers] in [expr {([clock milliseconds] - $started) / 1000}] s"
  return $buffers
}
