{
  "top": "ocu_part",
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
    "rtl/part/ocu_tracker.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8333,
      "target_ns": 0.8333
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "ocu_part_tb",
    "files": [
      "tb/common/ocu_ref_pkg.sv",
      "tb/common/ocu_mesh_model.sv",
      "tb/common/ocu_slice_model.sv",
      "tb/common/ocu_fill_model.sv",
      "tb/common/ocu_part_ref.sv",
      "tb/part/ocu_part_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=walks_pending",
      "+test=fills",
      "+test=change",
      "+test=ecc",
      "+test=deny",
      "+test=credits",
      "+test=resets",
      "+test=mbist",
      "+test=inflight_trigger",
      "+test=change_races",
      "+test=shift"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "tb/common/ocu_part_ref.sv",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ocu_part/setup.tcl",
    "sdc": [
      "constraints/ocu_part/func.sdc"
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
