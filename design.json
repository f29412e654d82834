{
  "top": "scrubbird",
  "files": [
    "rtl/apb_regs.sv",
    "rtl/arrival_tracker.sv",
    "rtl/bank_sequencer.sv",
    "rtl/broadcast.sv",
    "rtl/child_ingress.sv",
    "rtl/child_port.sv",
    "rtl/clock_gate.sv",
    "rtl/config_sync.sv",
    "rtl/core_control.sv",
    "rtl/fronthaul_crossing.sv",
    "rtl/header_table.sv",
    "rtl/local_ingress.sv",
    "rtl/operand_queue.sv",
    "rtl/reduction.sv",
    "rtl/reduction_lane.sv",
    "rtl/reset_sync.sv",
    "rtl/scrubbird.sv",
    "rtl/skid_buffer.sv",
    "rtl/sram_64x256.sv",
    "rtl/status_sync.sv",
    "rtl/sync_bit.sv",
    "rtl/uplink_egress.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8,
      "target_ns": 0.8
    },
    {
      "port": "apb_pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "scrubbird_tb",
    "files": [
      "model/scrubbird_ref_pkg.sv",
      "tb/scrubbird_tb_pkg.sv",
      "tb/scrubbird_ref_selftest.sv",
      "tb/local_source_model.sv",
      "tb/parent_sender_model.sv",
      "tb/child_sender_model.sv",
      "tb/parent_receiver_model.sv",
      "tb/downstream_sink_model.sv",
      "tb/apb_master_model.sv",
      "tb/fronthaul_model.sv",
      "tb/scrubbird_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=root",
      "+test=leaf",
      "+test=one_child",
      "+test=backpressure",
      "+test=scaling",
      "+test=mismatch",
      "+test=staggered",
      "+test=batch32",
      "+test=skid_phases",
      "+test=refused",
      "+test=resets"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/scrubbird_ref_pkg.sv",
  "macros": [
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/scrubbird_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Gustafsson and Wanhammar, Basic Arithmetic Circuits",
      "Parhi, Bit-Level Arithmetic Architectures"
    ]
  }
}
