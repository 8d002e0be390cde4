set pin_file [open $results/pin_places.csv]
gets $pin_file
set placed_pins {}
while {[gets $pin_file line] >= 0} {
  lassign [split $line ,] pin layer x y width length
  place_pin -pin_name $pin -layer $layer -location [list $x $y] -pin_size [list $width $length] \
    -force_to_die_boundary -placed_status
  dict set placed_pins $pin 1
}
close $pin_file

foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {![dict exists $placed_pins [$bterm getName]]} {
    error "port [$bterm getName] is missing from the pin order"
  }
}
