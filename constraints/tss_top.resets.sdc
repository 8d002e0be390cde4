# rst_n and sw_rst_n are asynchronous and enter the three-stage synchronizers in u_reset. The input delay
# only gives them a launch edge on reset_clock. Their wire to the first stage is bounded to one period
# without clock latency, and hold is not checked.
set_input_delay 0 -clock $reset_clock [get_ports {rst_n sw_rst_n}]
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n sw_rst_n}]
set_false_path -hold -from [get_ports {rst_n sw_rst_n}]
