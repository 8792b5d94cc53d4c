{
  "top": "dvf",
  "files": [
    "rtl/dvf_reset_sync.sv",
    "rtl/dvf_clock_gate.sv",
    "rtl/dvf_sram_2p.sv",
    "rtl/dvf_bank.sv",
    "rtl/dvf_arbiter.sv",
    "rtl/dvf_event_ctrl.sv",
    "rtl/dvf_ingress.sv",
    "rtl/dvf_lane.sv",
    "rtl/dvf_readout.sv",
    "rtl/dvf_scanner.sv",
    "rtl/dvf_ranker.sv",
    "rtl/dvf_egress.sv",
    "rtl/dvf_axi_slave.sv",
    "rtl/dvf_radius_table.sv",
    "rtl/dvf_counters.sv",
    "rtl/dvf.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.8928, "target_ns": 0.8928},
    {"port": "ctl_clk", "period_ns": 1.7856, "target_ns": 1.7856}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "ctl_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "dvf_tb",
    "files": ["tb/dvf_tb_axi.sv", "tb/dvf_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=random +seed=1",
      "+test=workload",
      "+test=spy",
      "+test=r1",
      "+test=resets,held_responses",
      "+test=axi",
      "+test=corner",
      "+test=peaks",
      "+test=binning",
      "+test=scan",
      "+test=reset_timing,counter_read_reset",
      "+test=enable_gap,restart,idle_window"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/dvf_model.py",
  "macros": ["fakeregfile_128x64"],
  "platform": "asap7",
  "flow": null,
  "goal": {"figure": "bench_fill_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
