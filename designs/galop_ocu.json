{
  "top": "galop_ocu",
  "files": [
    "rtl/common/ocu_pkg.sv",
    "rtl/common/ocu_clk_gate.sv",
    "rtl/common/ocu_clk_mux.sv",
    "rtl/common/ocu_reset_sync.sv",
    "rtl/common/ocu_sram.sv",
    "rtl/common/ocu_sync.sv",
    "rtl/part/ocu_change_agent.sv",
    "rtl/part/ocu_decision.sv",
    "rtl/part/ocu_egress.sv",
    "rtl/part/ocu_fill_response.sv",
    "rtl/part/ocu_ingress.sv",
    "rtl/part/ocu_issue.sv",
    "rtl/part/ocu_key_table.sv",
    "rtl/part/ocu_lookup.sv",
    "rtl/part/ocu_mbist.sv",
    "rtl/part/ocu_miss_buffer.sv",
    "rtl/part/ocu_part.sv",
    "rtl/part/ocu_part_reset.sv",
    "rtl/part/ocu_report_queue.sv",
    "rtl/part/ocu_scrub_queue.sv",
    "rtl/part/ocu_tracker.sv",
    "rtl/top/ocu_reg_pkg.sv",
    "rtl/top/galop_ocu.sv",
    "rtl/top/ocu_ahb_slave.sv",
    "rtl/top/ocu_change_seq.sv",
    "rtl/top/ocu_clkgen.sv",
    "rtl/top/ocu_fill_arbiter.sv",
    "rtl/top/ocu_key_master.sv",
    "rtl/top/ocu_reg_file.sv",
    "rtl/top/ocu_round_robin.sv",
    "rtl/top/ocu_spine.sv",
    "rtl/top/ocu_vio_log.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.8333,
      "target_ns": 0.8333
    },
    {
      "port": "clk_fab",
      "period_ns": 2.5,
      "target_ns": 2.5
    },
    {
      "port": "clk_test",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_fab_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "galop_ocu_tb",
    "files": [
      "tb/top/top_ref_pkg.sv",
      "tb/top/galop_ocu_tb.sv",
      "tb/top/top_ahb_master.sv",
      "tb/top/top_mesh_sender.sv",
      "tb/top/top_slice_model.sv",
      "tb/top/top_walker_model.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=change",
      "+test=keyremap",
      "+test=vlog",
      "+test=regs",
      "+test=core_reset",
      "+test=reset_xfer",
      "+test=reset_min +seed=7",
      "+test=mbist",
      "+test=shift",
      "+test=races",
      "+test=findings"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "tb/top/top_ref_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "ocu_part"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/galop_ocu/setup.tcl",
    "sdc": [
      "constraints/galop_ocu/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_checks_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
