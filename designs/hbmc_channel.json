{
  "top": "hbmc_channel",
  "files": [
    "rtl/hbmc_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/reset_sync.sv",
    "rtl/sync_2ff.sv",
    "rtl/ch_down_timer.sv",
    "rtl/ch_elastic_buffer.sv",
    "rtl/ch_pc_timers.sv",
    "rtl/ch_read_return.sv",
    "rtl/ch_request_queue.sv",
    "rtl/ch_sequencer.sv",
    "rtl/ch_slot_table.sv",
    "rtl/ch_write_path.sv",
    "rtl/hbmc_channel.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "ck_core",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "macros": [],
  "bench": {
    "top": "chalet_hbmc_tb",
    "files": [
      "rtl/sram_64x256.sv",
      "rtl/top_class_map.sv",
      "rtl/top_class_port.sv",
      "rtl/top_class_request.sv",
      "rtl/top_class_response.sv",
      "rtl/top_config.sv",
      "rtl/top_crossbar.sv",
      "rtl/top_frame.sv",
      "rtl/top_link.sv",
      "rtl/top_reset.sv",
      "rtl/top_write_buffer.sv",
      "rtl/chalet_hbmc.sv",
      "model/fakeram7_64x256.sv",
      "model/hbmc_ref_model.sv",
      "tb/hbmc_tb_pkg.sv",
      "tb/hbmc_class_agent.sv",
      "tb/hbmc_phy_model.sv",
      "tb/chalet_hbmc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_ch0",
    "plusargs": [
      "+test=smoke,busy_shadow,starved_request",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=ordering",
      "+test=workload",
      "+test=readonly",
      "+test=config",
      "+test=activate",
      "+test=core_reset",
      "+test=read_reset",
      "+test=resets_together,refresh_lookahead,lost_beat",
      "+test=drift"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": [
    "model/hbmc_ref_model.sv"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/hbmc_channel/config.mk",
    "sdc": [
      "flow/hbmc_channel/func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}