{
  "top": "ldec_recon",
  "files": [
    "rtl/ldec_recon.sv",
    "rtl/ldec_recon_east.sv",
    "rtl/ldec_recon_fifo.sv",
    "rtl/ldec_recon_index.sv",
    "rtl/ldec_recon_pending.sv",
    "rtl/ldec_recon_table.sv",
    "rtl/ldec_clock_gate.sv",
    "rtl/ldec_sync.sv",
    "rtl/ldec_reset_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.926,
      "target_ns": 0.926
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "ldec_tb",
    "files": [
      "rtl/ldec_bridge.sv",
      "rtl/ldec_broadcast.sv",
      "rtl/ldec_gather.sv",
      "rtl/ldec_hyp_loader.sv",
      "rtl/ldec_lane.sv",
      "rtl/ldec_lane_fanout_reg.sv",
      "rtl/ldec_lane_hidden.sv",
      "rtl/ldec_lane_mac.sv",
      "rtl/ldec_lane_requant.sv",
      "rtl/ldec_lane_window.sv",
      "rtl/ldec_lane_words.sv",
      "rtl/ldec_regs.sv",
      "rtl/ldec_sequencer.sv",
      "rtl/ldec_sram_256x128.sv",
      "rtl/ldec_sram_256x64.sv",
      "rtl/ldec_symbol_writer.sv",
      "rtl/ldec_top.sv",
      "rtl/ldec_weight_dealer.sv",
      "rtl/ldec_window_fetch.sv",
      "tb/ldec_tb_pkg.sv",
      "tb/ldec_tb_reference.sv",
      "tb/models/fakeram_256x64.v",
      "tb/models/fakeram_256x128.v",
      "tb/ldec_tb_hyp_source.sv",
      "tb/ldec_tb_wgt_source.sv",
      "tb/ldec_tb_entropy.sv",
      "tb/ldec_tb_lat_sink.sv",
      "tb/ldec_tb_reg_master.sv",
      "tb/ldec_tb_monitor.sv",
      "tb/ldec_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "instance": "dut.u_recon",
    "plusargs": [
      "+test=workload",
      "+test=overflow +seed=3",
      "+test=table +seed=5",
      "+test=reset +seed=7",
      "+test=review +seed=11",
      "+test=reset +seed=13 +period_ns=0.893"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/ldec_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/ldec_recon/config.mk",
    "sdc": [
      "constraints/ldec_recon_func.sdc"
    ]
  },
  "goal": {
    "figure": "core_area_um2",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
