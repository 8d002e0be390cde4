# the router's repairs otherwise take out port buffers that gain no time
set_opt_config -keep_port_buffers 1
