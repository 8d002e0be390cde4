# The speed grade: the core clock's period and the port budgets that follow
# the transport engine's clock, in ps. These are the 937.5 MHz grade's; a
# grade's own files (constraints/GRADE/) set them before sourcing a level's.
if {![info exists core_period]} {
  set core_period 1066.67
}
# the top's fragment and read-out ports, which the transport engine drives and
# captures on core_clk
if {![info exists stream_input_budget]} {
  set stream_input_budget 480
}
if {![info exists stream_output_budget]} {
  set stream_output_budget 535
}
# the slice's fragment inputs, which come from those top ports
if {![info exists slice_fragment_budget]} {
  set slice_fragment_budget 740
}
