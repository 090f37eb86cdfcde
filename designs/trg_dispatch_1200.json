{
  "top": "trg_dispatch",
  "files": [
    "rtl/trg_pkg.sv",
    "rtl/trg_dispatch.sv",
    "rtl/trg_dispatch_command.sv",
    "rtl/trg_dispatch_issue.sv",
    "rtl/trg_ingress.sv",
    "rtl/trg_walker.sv",
    "rtl/trg_sram_256x128.sv",
    "rtl/trg_sram_256x64.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    }
  ],
  "reset": {
    "port": "core_reset",
    "active": "high",
    "sync": true
  },
  "bench": {
    "top": "trg_tb",
    "files": [
      "rtl/trg_cluster_pkg.sv",
      "rtl/trg_ahb_slave.sv",
      "rtl/trg_clock_gate.sv",
      "rtl/trg_cluster.sv",
      "rtl/trg_cluster_issue.sv",
      "rtl/trg_collector.sv",
      "rtl/trg_control.sv",
      "rtl/trg_core_reset.sv",
      "rtl/trg_event_port.sv",
      "rtl/trg_fabric_reset.sv",
      "rtl/trg_fire_fifo.sv",
      "rtl/trg_fire_port.sv",
      "rtl/trg_host.sv",
      "rtl/trg_lane.sv",
      "rtl/trg_merge.sv",
      "rtl/trg_merge_queue.sv",
      "rtl/trg_rule_state.sv",
      "rtl/trg_sram_64x28.sv",
      "rtl/trg_sync.sv",
      "rtl/trg_top.sv",
      "model/trg_model_pkg.sv",
      "tb/trg_feature_engine.sv",
      "tb/trg_order_encoder.sv",
      "tb/trg_ahb_master.sv",
      "tb/trg_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 35,
    "timescale": "1ns/1ps",
    "instance": "dut.u_dispatch",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=shares",
      "+test=rules",
      "+test=backpressure",
      "+test=errors",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=table_reset",
      "+test=reconfigure",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/trg_model_pkg.sv",
  "macros": [
    {
      "name": "fakeram_256x128",
      "model": "tb/macros/fakeram_256x128.sv"
    },
    {
      "name": "fakeram_256x64",
      "model": "tb/macros/fakeram_256x64.sv"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/trg_dispatch/config.mk",
    "sdc": [
      "constraints/trg_dispatch_1200.func.sdc",
      "constraints/trg_dispatch.shift.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "doc/interface.rst",
      "doc/plan.rst"
    ]
  }
}
