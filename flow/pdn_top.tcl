# slices 2 and 3 take their supply from the switched rail
add_global_connection -net VDD -inst_pattern {^(?!u_slice[23]$).*} -pin_pattern {^VDD$} -power
add_global_connection -net VDD_SW -inst_pattern {^u_slice[23]$} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# the switched domain covers slices 2 and 3 and nothing of the spine
set switched_slices [list [$block findInst u_slice2] [$block findInst u_slice3]]
set box_x1 [tcl::mathfunc::min {*}[lmap inst $switched_slices {[[$inst getBBox] xMin]}]]
set box_y1 [tcl::mathfunc::min {*}[lmap inst $switched_slices {[[$inst getBBox] yMin]}]]
set box_x2 [tcl::mathfunc::max {*}[lmap inst $switched_slices {[[$inst getBBox] xMax]}]]
set box_y2 [tcl::mathfunc::max {*}[lmap inst $switched_slices {[[$inst getBBox] yMax]}]]
set to_um [expr {1.0 / [$block getDbUnitsPerMicron]}]
create_voltage_domain PD_SW -area [list [expr {$box_x1 * $to_um}] [expr {$box_y1 * $to_um}] \
  [expr {$box_x2 * $to_um}] [expr {$box_y2 * $to_um}]]
set_voltage_domain -name CORE -power VDD -ground VSS
set_voltage_domain -name PD_SW -region PD_SW -power VDD_SW -ground VSS

# spine grid: rails, M5 to M7 straps under the slices' row, and M8 and M9 over all
define_pdn_grid -name spine -voltage_domains CORE
add_pdn_stripe -grid spine -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid spine -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid spine -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.08
add_pdn_stripe -grid spine -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.08
add_pdn_stripe -grid spine -layer M7 -width 0.544 -spacing 0.352 -pitch 8.64 -offset 2.16
add_pdn_stripe -grid spine -layer M8 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid spine -layer M9 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 2.7
add_pdn_connect -grid spine -layers {M1 M2}
add_pdn_connect -grid spine -layers {M2 M5}
add_pdn_connect -grid spine -layers {M5 M6}
add_pdn_connect -grid spine -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid spine -layers {M7 M8}
add_pdn_connect -grid spine -layers {M8 M9} -cut_pitch 0.114

# the switched slices' own M8 and M9 straps
define_pdn_grid -name switched -voltage_domains PD_SW
add_pdn_stripe -grid switched -layer M8 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid switched -layer M9 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 2.7
add_pdn_connect -grid switched -layers {M8 M9} -cut_pitch 0.114

# slices join the M8 straps from their M7 supply pins
define_pdn_grid -name slices -macro -cells tss_slice -voltage_domains {CORE PD_SW}
add_pdn_connect -grid slices -layers {M7 M8}

# descriptor macros take their M4 rails from the M5 straps that cross them
define_pdn_grid -name memories -macro -cells fakeram_256x64 -voltage_domains CORE \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid memories -layers {M4 M5}
