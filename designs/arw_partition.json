{
  "top": "arw_partition",
  "files": [
    "rtl/arw_pkg.sv",
    "rtl/arw_age_matrix.sv",
    "rtl/arw_front_end.sv",
    "rtl/arw_op_queue.sv",
    "rtl/arw_partition.sv",
    "rtl/arw_pending_icv.sv",
    "rtl/arw_pending_table.sv",
    "rtl/arw_range_mask.sv",
    "rtl/arw_stripe_ctrl.sv",
    "rtl/arw_window_bank.sv",
    "rtl/arw_write_buffer.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.1198,
      "target_ns": 1.1198
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "arw_tb",
    "files": [
      "rtl/arw_admission.sv",
      "rtl/arw_assoc_bank.sv",
      "rtl/arw_assoc_table.sv",
      "rtl/arw_axi.sv",
      "rtl/arw_axi_counter.sv",
      "rtl/arw_axi_events.sv",
      "rtl/arw_axi_port.sv",
      "rtl/arw_axi_regs.sv",
      "rtl/arw_clock_control.sv",
      "rtl/arw_clock_gate.sv",
      "rtl/arw_inference.sv",
      "rtl/arw_merge.sv",
      "rtl/arw_merge_buffer.sv",
      "rtl/arw_merge_fifo.sv",
      "rtl/arw_merge_lane.sv",
      "rtl/arw_request_xbar.sv",
      "rtl/arw_reset_ctrl.sv",
      "rtl/arw_response_xbar.sv",
      "rtl/arw_skid.sv",
      "rtl/arw_top_icv_port.sv",
      "rtl/arw_top_lookup.sv",
      "rtl/mouhoun_arw.sv",
      "model/arw_ref_pkg.sv",
      "tb/arw_tb_pkg.sv",
      "tb/arw_tb.sv"
    ],
    "inc": [],
    "data": [],
    "instance": "dut.u_part0",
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
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/arw_partition/config.mk",
    "sdc": [
      "constraints/arw_partition.func.sdc",
      "constraints/arw_partition.clock_drive.sdc"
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
