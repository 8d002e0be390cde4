# gate-level runs of the final netlists in the simulator: the kit's cell models
# without their specify blocks, so there is no delay and every register starts
# unknown
GATESIM_THREADS ?= 3
gatesim_command = $(sim_command) $(sim_top) $(1) -nospecify --threads $(GATESIM_THREADS) --build-threads $(GATESIM_THREADS) -f $(2)
gatesim_define = -D$(1)
gatesim_include = -I $(1)
