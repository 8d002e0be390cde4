{
  "top": "tss_slice",
  "files": [
    "rtl/common/tss_clock_gate.sv",
    "rtl/common/tss_sram_256x128.sv",
    "rtl/slice/slice_ingress.sv",
    "rtl/slice/slice_rotate.sv",
    "rtl/slice/slice_combine.sv",
    "rtl/slice/slice_bank.sv",
    "rtl/slice/slice_readout.sv",
    "rtl/slice/tss_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.0, "target_ns": 1.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "tss_tb",
    "files": [
      "rtl/common/tss_sync.sv",
      "rtl/common/tss_clock_mux.sv",
      "rtl/common/tss_iso_clamp.sv",
      "rtl/common/tss_sram_256x64.sv",
      "rtl/top/top_reset.sv",
      "rtl/top/top_port.sv",
      "rtl/top/top_config.sv",
      "rtl/top/top_scoreboard.sv",
      "rtl/top/top_release.sv",
      "rtl/top/top_doorbell.sv",
      "rtl/top/top_desc.sv",
      "rtl/top/top_mbist.sv",
      "rtl/top/tss_top.sv",
      "tb/tss_tb_pkg.sv",
      "tb/models/fakeram_256x128.sv",
      "tb/models/fakeram_256x64.sv",
      "tb/tss_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/ingress_seed13_slice0_bank0.txt",
      "tests/cases/ingress_seed20_slice1_bank0.txt",
      "tests/cases/ingress_seed22_slice1_bank0.txt",
      "tests/cases/ingress_seed30_slice2_bank0.txt",
      "tests/cases/ingress_seed34_slice2_bank1.txt"
    ],
    "seconds": 22,
    "plusargs": [
      "+test=workload +period_ns=1.0",
      "+test=rows +period_ns=1.0",
      "+test=burst +period_ns=1.0",
      "+test=latency +period_ns=1.0",
      "+test=collisions +period_ns=1.0",
      "+test=protocol +period_ns=1.0",
      "+test=backpressure +seed=1 +period_ns=1.0",
      "+test=backpressure +seed=2 +period_ns=1.0",
      "+test=resets +seed=1 +verilator+rand+reset+2 +verilator+seed+5 +period_ns=1.0",
      "+test=isolation +period_ns=1.0",
      "+test=mbist +period_ns=1.0"
    ],
    "instance": "dut.u_slice0"
  },
  "spec": "doc/interface.rst",
  "model": "model/tss_model.py",
  "macros": ["fakeram_256x128"],
  "platform": "asap7",
  "flow": {
    "config": "flow/config/tss_slice.mk",
    "sdc": ["constraints/g1000/tss_slice.func.sdc"]
  },
  "goal": {"figure": "bench_slice_ingress_min_per_kcycle", "claimed": null},
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
