{
  "top": "mouhoun_arw",
  "files": [
    "rtl/arw_pkg.sv",
    "rtl/arw_admission.sv",
    "rtl/arw_age_matrix.sv",
    "rtl/arw_assoc_bank.sv",
    "rtl/arw_assoc_table.sv",
    "rtl/arw_axi.sv",
    "rtl/arw_axi_counter.sv",
    "rtl/arw_axi_events.sv",
    "rtl/arw_axi_port.sv",
    "rtl/arw_axi_regs.sv",
    "rtl/arw_clock_control.sv",
    "rtl/arw_clock_gate.sv",
    "rtl/arw_front_end.sv",
    "rtl/arw_inference.sv",
    "rtl/arw_merge.sv",
    "rtl/arw_merge_buffer.sv",
    "rtl/arw_merge_fifo.sv",
    "rtl/arw_merge_lane.sv",
    "rtl/arw_op_queue.sv",
    "rtl/arw_partition.sv",
    "rtl/arw_pending_icv.sv",
    "rtl/arw_pending_table.sv",
    "rtl/arw_range_mask.sv",
    "rtl/arw_request_xbar.sv",
    "rtl/arw_reset_ctrl.sv",
    "rtl/arw_response_xbar.sv",
    "rtl/arw_skid.sv",
    "rtl/arw_stripe_ctrl.sv",
    "rtl/arw_top_icv_port.sv",
    "rtl/arw_top_lookup.sv",
    "rtl/arw_window_bank.sv",
    "rtl/arw_write_buffer.sv",
    "rtl/mouhoun_arw.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.1198,
      "target_ns": 1.1198
    },
    {
      "port": "axi_clk",
      "period_ns": 2.2396,
      "target_ns": 2.2396
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "arw_tb",
    "files": [
      "model/arw_ref_pkg.sv",
      "tb/arw_tb_pkg.sv",
      "tb/arw_tb.sv"
    ],
    "inc": [],
    "data": [],
    "plusargs": [
      "+test=workload",
      "+test=line_rate",
      "+test=idle",
      "+test=hot_sa",
      "+test=bank_thrash",
      "+test=duplicates",
      "+test=reorder",
      "+test=icv",
      "+test=rekey",
      "+test=inference",
      "+test=resets",
      "+test=idle_restart"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/arw_ref_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "arw_partition"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/mouhoun_arw/config.mk",
    "sdc": [
      "constraints/mouhoun_arw.func.sdc"
    ]
  },
  "goal": {
    "figure": "die_area_um2",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
