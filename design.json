{
  "top": "autoharp_nat",
  "files": [
    "rtl/nat_sync.sv",
    "rtl/nat_reset_sync.sv",
    "rtl/nat_clock_gate.sv",
    "rtl/nat_sram_256x128.sv",
    "rtl/nat_hash.sv",
    "rtl/nat_ingress.sv",
    "rtl/nat_key_table.sv",
    "rtl/nat_conn_table.sv",
    "rtl/nat_tcp_tracker.sv",
    "rtl/nat_rewrite.sv",
    "rtl/nat_header_delay.sv",
    "rtl/nat_egress.sv",
    "rtl/nat_insert_engine.sv",
    "rtl/nat_ctrl.sv",
    "rtl/nat_ahb_slave.sv",
    "rtl/autoharp_nat.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "clk_fabric",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_fabric_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "autoharp_nat_tb",
    "files": [
      "model/nat_ref_model.sv",
      "tb/autoharp_nat_tb.sv"
    ],
    "inc": [
      "tb",
      "model"
    ],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=tracker",
      "+test=deltas",
      "+test=forwarding",
      "+test=engine",
      "+test=cuckoo",
      "+test=record_read",
      "+test=rewrite",
      "+test=reset_core",
      "+test=reset_fabric",
      "+test=clear",
      "+test=ahb"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/nat_ref_model.sv",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.tcl",
    "sdc": [
      "constraints/autoharp_nat.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_mpps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
