# flat timing and clock tree sessions in the router, one mode and corner each
TIMING_THREADS ?= 4
timing_command = $(PNR_TOOL) -no_init -no_splash -threads $(TIMING_THREADS) -exit $(1)
