{
  "top": "bartin_frm",
  "files": [
    "rtl/frm_sync.sv",
    "rtl/frm_reset_sync.sv",
    "rtl/frm_reset_pipe.sv",
    "rtl/core_handshake.sv",
    "rtl/ring_handshake.sv",
    "rtl/ring_port.sv",
    "rtl/slice_gearbox.sv",
    "rtl/slice_framer.sv",
    "rtl/slice_aligner.sv",
    "rtl/slice_oh_extract.sv",
    "rtl/slice_checker.sv",
    "rtl/slice_out_fifo.sv",
    "rtl/slice_ring_node.sv",
    "rtl/frm_slice.sv",
    "rtl/frm_clock_mux.sv",
    "rtl/frm_clock_gate.sv",
    "rtl/frm_clock_root.sv",
    "rtl/frm_skew_ram.sv",
    "rtl/skew_write.sv",
    "rtl/skew_read.sv",
    "rtl/slot_mask.sv",
    "rtl/compact_group.sv",
    "rtl/compact_merge.sv",
    "rtl/compact_rotate.sv",
    "rtl/top_ring_node.sv",
    "rtl/bartin_frm.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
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
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bartin_frm_tb",
    "files": [
      "model/frm_model_pkg.sv",
      "tb/bartin_frm_tb_pkg.sv",
      "tb/bartin_frm_tb.sv"
    ],
    "inc": [],
    "data": [],
    "plusargs": [
      "+test=workload",
      "+test=offsets",
      "+test=omfi",
      "+test=slotmaps",
      "+test=skew",
      "+test=relock",
      "+test=resets",
      "+test=ring",
      "+test=snapshots",
      "+test=ring_reset_busy",
      "+test=reset_requests"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/frm_model_pkg.sv",
  "macros": [
    "fakeregfile_128x64",
    "frm_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/bartin_frm/config.mk",
    "sdc": [
      "constraints/bartin_frm.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_dense_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
