{
  "top": "ldec_top",
  "files": [
    "rtl/ldec_bridge.sv",
    "rtl/ldec_broadcast.sv",
    "rtl/ldec_clock_gate.sv",
    "rtl/ldec_gather.sv",
    "rtl/ldec_hyp_loader.sv",
    "rtl/ldec_latents_out.sv",
    "rtl/ldec_lane.sv",
    "rtl/ldec_lane_fanout_reg.sv",
    "rtl/ldec_lane_hidden.sv",
    "rtl/ldec_lane_mac.sv",
    "rtl/ldec_lane_requant.sv",
    "rtl/ldec_lane_window.sv",
    "rtl/ldec_lane_words.sv",
    "rtl/ldec_recon.sv",
    "rtl/ldec_recon_east.sv",
    "rtl/ldec_recon_fifo.sv",
    "rtl/ldec_recon_index.sv",
    "rtl/ldec_recon_pending.sv",
    "rtl/ldec_recon_table.sv",
    "rtl/ldec_regs.sv",
    "rtl/ldec_reset_retime.sv",
    "rtl/ldec_reset_sync.sv",
    "rtl/ldec_sequencer.sv",
    "rtl/ldec_sram_256x128.sv",
    "rtl/ldec_sram_256x64.sv",
    "rtl/ldec_symbol_writer.sv",
    "rtl/ldec_sync.sv",
    "rtl/ldec_top.sv",
    "rtl/ldec_weight_dealer.sv",
    "rtl/ldec_window_fetch.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.926,
      "target_ns": 0.926
    },
    {
      "port": "cfg_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ldec_tb",
    "files": [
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
    "plusargs": [
      "+test=workload",
      "+test=overflow +seed=3",
      "+test=table +seed=5",
      "+test=reset +seed=7",
      "+test=review +seed=11",
      "+test=reset +seed=13 +period_ns=0.893",
      "+test=bridge_reset +seed=17",
      "+test=bridge_reset +seed=19 +period_ns=0.893"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/ldec_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "ldec_lane",
    "ldec_recon"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ldec_top/config.mk",
    "sdc": [
      "constraints/ldec_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "tile_cycles_at_32_macs",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
