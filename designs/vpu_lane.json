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
    "top": "vpu_lane_bench",
    "files": [
      "tb/vpu_lane_bench.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/lane"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=integer",
      "+test=float",
      "+test=memory",
      "+test=hazard",
      "+test=chain",
      "+test=spill",
      "+test=reset",
      "+test=random",
      "+test=random_b"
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
