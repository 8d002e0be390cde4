upf_version 2.1

# supply ports and nets
create_supply_port VDD -direction in
create_supply_port VDD_SW -direction in
create_supply_port VSS -direction in

create_supply_net VDD
create_supply_net VDD_SW
create_supply_net VSS

connect_supply_net VDD -ports VDD
connect_supply_net VDD_SW -ports VDD_SW
connect_supply_net VSS -ports VSS

create_supply_set SS_TOP -function {power VDD} -function {ground VSS}
create_supply_set SS_SW -function {power VDD_SW} -function {ground VSS}

# domains
create_power_domain PD_TOP -include_scope -supply {primary SS_TOP}
create_power_domain PD_SW -elements {u_slice2 u_slice3} -supply {primary SS_SW}

# supply states
add_port_state VDD -state {ON 0.70}
add_port_state VDD_SW -state {ON 0.70} -state {OFF off}
add_port_state VSS -state {ON 0.00}

create_pst tss_pst -supplies {VDD VDD_SW VSS}
add_pst_state all_on -pst tss_pst -state {ON ON ON}
add_pst_state switched_off -pst tss_pst -state {ON OFF ON}

# isolation by the rtl clamps
# Each output bit of u_slice2 and u_slice3 already passes one and cell of the tss_iso_clamp in u_port2 or u_port3,
# so the strategy names those cells instead of asking for new ones. The bit order is that of the clamp's input.
set slice_outputs {
  frag_ready 1 upd_valid 1 upd_slot 8 upd_bytes 14 cmd_credit 1 done_valid 1 done_slot 8
  rdo_valid 1 rdo_data 256 rdo_last 1 rdo_slot 8 rdo_bytes 6 scan_out 8
}
set clamp_cells {}
foreach slice {2 3} {
  set bit 314
  foreach {port width} $slice_outputs {
    for {set index [expr {$width - 1}]} {$index >= 0} {incr index -1} {
      incr bit -1
      set pin [expr {$width == 1 ? $port : "$port\[$index\]"}]
      lappend clamp_cells [list u_port$slice/g_clamp/u_clamp/g_bit\[$bit\]/u_and u_slice$slice/$pin]
    }
  }
}

set_isolation iso_switched -domain PD_SW -applies_to outputs -clamp_value 0 \
  -isolation_signal pwr_iso_en -isolation_sense high -isolation_supply SS_TOP \
  -location parent -instance $clamp_cells
