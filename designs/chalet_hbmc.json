{
  "top": "chalet_hbmc",
  "files": [
    "rtl/hbmc_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/reset_sync.sv",
    "rtl/sync_2ff.sv",
    "rtl/sram_64x256.sv",
    "rtl/ch_down_timer.sv",
    "rtl/ch_elastic_buffer.sv",
    "rtl/ch_pc_timers.sv",
    "rtl/ch_read_return.sv",
    "rtl/ch_request_queue.sv",
    "rtl/ch_sequencer.sv",
    "rtl/ch_slot_table.sv",
    "rtl/ch_write_path.sv",
    "rtl/hbmc_channel.sv",
    "rtl/top_class_map.sv",
    "rtl/top_class_port.sv",
    "rtl/top_class_request.sv",
    "rtl/top_class_response.sv",
    "rtl/top_completion_queue.sv",
    "rtl/top_config.sv",
    "rtl/top_credits.sv",
    "rtl/top_crossbar.sv",
    "rtl/top_dispatch_pool.sv",
    "rtl/top_frame.sv",
    "rtl/top_link.sv",
    "rtl/top_reset.sv",
    "rtl/top_tag_pool.sv",
    "rtl/top_write_buffer.sv",
    "rtl/chalet_hbmc.sv"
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
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "macros": [
    "fakeram7_64x256",
    "hbmc_channel"
  ],
  "bench": {
    "top": "chalet_hbmc_tb",
    "files": [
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
    "plusargs": [
      "+test=smoke,response_port,busy_shadow,starved_request",
      "+test=random,class_alias,shadowed_entries +seed=1",
      "+test=random,tags +seed=2",
      "+test=ordering,out_of_order",
      "+test=workload",
      "+test=readonly",
      "+test=config",
      "+test=activate",
      "+test=core_reset",
      "+test=read_reset,full_pc",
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
    "config": "flow/chalet_hbmc/config.mk",
    "sdc": [
      "flow/chalet_hbmc/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_bytes_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}