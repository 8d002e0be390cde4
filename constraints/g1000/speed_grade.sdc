# The 1.0 GHz grade, in ps: core_clk at 1000, and the transport engine,
# which runs on the same clock in that product, keeps its share of the
# period (0.9375 of the 937.5 MHz grade's 480 and 535). Every other port keeps
# its absolute budget.
set core_period 1000
set stream_input_budget 450
set stream_output_budget 502
# 450 at the top port, 183 through the top's input buffer, the bist mux and
# the spine, 5% on that share, 65 for the clock arrival, rounded up
set slice_fragment_budget 710
