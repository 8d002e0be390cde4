$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
tb/tss_tb_pkg.sv
rtl/common/tss_clock_gate.sv
rtl/common/tss_sram_256x128.sv
rtl/slice/slice_ingress.sv
rtl/slice/slice_rotate.sv
rtl/slice/slice_combine.sv
rtl/slice/slice_bank.sv
rtl/slice/slice_readout.sv
rtl/slice/tss_slice.sv
tb/models/fakeram_256x128.sv
tb/slice/tss_slice_tb.sv
