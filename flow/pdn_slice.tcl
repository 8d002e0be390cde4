add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails, straps and the M7 straps that stand as the block's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.08
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.08

# the whole current of the block passes through its M7 straps, and no signal
# uses the layer, so they take the widest width of the layer's width table
# (0.544 um; M7.W.2 allows 0.64, M7.W.3 bars 0.576 and 0.64) at the least
# spacing that stays on the 32 nm grid above the 0.072 um of the spacing
# table (0.096 um); the deck codes no M7 density rule, and the straps cover
# 85% of the layer
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch 1.28 -offset 2.16
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# the deck wants 45 nm between V6 cuts, more than the default array gives
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# staging macros take their M4 rails from the M5 straps that cross them
define_pdn_grid -name macros -macro -cells fakeram_256x128 -voltage_domains CORE \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# rails and straps that touch the block edge come out as pins too; only the
# M7 straps stand as the block's supply pins
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] ne "M7"} {
        odb::dbBox_destroy $box
      }
    }
  }
}
