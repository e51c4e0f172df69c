{
  "top": "adj_resolver",
  "files": [
    "rtl/sram_sp.v",
    "rtl/sram_2p.v",
    "rtl/clock_gate.v",
    "rtl/clock_mux.v",
    "rtl/sync_2ff.v",
    "rtl/reset_sync.v",
    "rtl/occ.v",
    "rtl/async_fifo.v",
    "rtl/secded_dec.v",
    "rtl/axi_rd_master.v",
    "rtl/ahb_regs.v",
    "rtl/ingress_seq.v",
    "rtl/cache_bank.v",
    "rtl/pmt.v",
    "rtl/rob.v",
    "rtl/stat_counters.v",
    "rtl/adj_resolver.v"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.889, "target_ns": 0.889},
    {"port": "mem_clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "hclk", "period_ns": 4.0, "target_ns": 4.0},
    {"port": "scan_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "mem_rst_n", "active": "low", "sync": false},
    {"port": "hrst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "adj_resolver_tb",
    "files": [
      "tb/cells/AO22x2_ASAP7_75t_R.v",
      "tb/cells/ICGx1_ASAP7_75t_R.v",
      "tb/cells/INVx2_ASAP7_75t_R.v",
      "tb/macros/fakeram7_256x256.v",
      "tb/macros/fakeram7_256x32.v",
      "tb/macros/fakeregfile_128x64.v",
      "tb/adj_ref_model.sv",
      "tb/adj_resolver_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=coalesce",
      "+test=backpressure,rob_full,pmt_full,ecc,miss_rate",
      "+test=inval",
      "+test=inval_pairs",
      "+test=inval_fill_sweep",
      "+test=snap_core_reset",
      "+test=fill_race,core_reset",
      "+test=mem_reset,hclk_reset",
      "+test=regs,test_mode",
      "+test=hclk_inval",
      "+test=mem_reset_pairs"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/adj_ref_model.sv",
  "macros": ["fakeram7_256x256", "fakeram7_256x32", "fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
