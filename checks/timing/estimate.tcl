foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ODB)
source $::env(PLATFORM_DIR)/setRC.tcl

# netlist and wires from the same database, so that their names agree
estimate_parasitics -placement -spef_file $::env(SPEF)
write_verilog $::env(NETLIST)
