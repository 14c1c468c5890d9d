{
  "top": "vpu_lane",
  "files": [
    "rtl/vpu_pkg.sv",
    "rtl/vpu_lane_pkg.sv",
    "rtl/vpu_lane_chain_check.sv",
    "rtl/vpu_lane_control.sv",
    "rtl/vpu_lane_crossbar.sv",
    "rtl/vpu_lane_decode.sv",
    "rtl/vpu_lane_exporter.sv",
    "rtl/vpu_lane_importer.sv",
    "rtl/vpu_lane_issue.sv",
    "rtl/vpu_lane_local.sv",
    "rtl/vpu_lane_mask_fetch.sv",
    "rtl/vpu_lane_operand_fetch.sv",
    "rtl/vpu_lane_writeback.sv",
    "rtl/vpu_lane.sv",
    "rtl/vpu_bank_arbiter.sv",
    "rtl/vpu_bank_ram.sv",
    "rtl/vpu_operand_queue.sv",
    "rtl/vpu_mbist.sv",
    "rtl/vpu_clock_gate.sv",
    "rtl/vpu_slice.sv",
    "rtl/vpu_slice_alu.sv",
    "rtl/vpu_slice_cvt.sv",
    "rtl/vpu_slice_fpmisc.sv",
    "rtl/vpu_slice_mul.sv",
    "rtl/vpu_fma32.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.9009,
      "target_ns": 0.9009
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "vpu_tb",
    "files": [
      "rtl/vpu_seq_pkg.sv",
      "rtl/vpu_bist_ctrl.sv",
      "rtl/vpu_clock_mux.sv",
      "rtl/vpu_context.sv",
      "rtl/vpu_ctx_restore.sv",
      "rtl/vpu_ctx_spill.sv",
      "rtl/vpu_lsu.sv",
      "rtl/vpu_lsu_arbiter.sv",
      "rtl/vpu_lsu_l2_port.sv",
      "rtl/vpu_lsu_load.sv",
      "rtl/vpu_lsu_permute.sv",
      "rtl/vpu_lsu_store.sv",
      "rtl/vpu_reset_sync.sv",
      "rtl/vpu_result.sv",
      "rtl/vpu_ring_core.sv",
      "rtl/vpu_ring_node.sv",
      "rtl/vpu_ring_port.sv",
      "rtl/vpu_seq_decode.sv",
      "rtl/vpu_seq_front.sv",
      "rtl/vpu_seq_input.sv",
      "rtl/vpu_seq_issue.sv",
      "rtl/vpu_sequencer.sv",
      "rtl/vpu_stage_ram.sv",
      "rtl/vpu_sync.sv",
      "rtl/vpu_tap.sv",
      "rtl/vpu_top.sv",
      "rtl/vpu_reset_pipe.sv",
      "tb/vpu_tb_jtag.sv",
      "tb/vpu_tb_l2.sv",
      "tb/vpu_tb_op.sv",
      "tb/vpu_tb_ring.sv",
      "tb/vpu_tb_scoreboard.sv",
      "tb/vpu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_lane0",
    "plusargs": [
      "+test=workload",
      "+test=spill_stall",
      "+test=integer",
      "+test=float",
      "+test=memory",
      "+test=context",
      "+test=reset_core",
      "+test=reset_ring",
      "+test=bist",
      "+test=backpressure",
      "+test=random",
      "+test=lane_export"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/vpu_model.py",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/vpu_lane.sdc"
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