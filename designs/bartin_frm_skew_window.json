{
  "top": "bartin_frm",
  "files": [
    "build/skew_window/source/rtl/frm_sync.sv",
    "build/skew_window/source/rtl/frm_reset_sync.sv",
    "build/skew_window/source/rtl/frm_reset_pipe.sv",
    "build/skew_window/source/rtl/core_handshake.sv",
    "build/skew_window/source/rtl/ring_handshake.sv",
    "build/skew_window/source/rtl/ring_port.sv",
    "build/skew_window/source/rtl/slice_gearbox.sv",
    "build/skew_window/source/rtl/slice_framer.sv",
    "build/skew_window/source/rtl/slice_aligner.sv",
    "build/skew_window/source/rtl/slice_oh_extract.sv",
    "build/skew_window/source/rtl/slice_checker.sv",
    "build/skew_window/source/rtl/slice_out_fifo.sv",
    "build/skew_window/source/rtl/slice_ring_node.sv",
    "build/skew_window/source/rtl/frm_slice.sv",
    "build/skew_window/source/rtl/frm_clock_mux.sv",
    "build/skew_window/source/rtl/frm_clock_gate.sv",
    "build/skew_window/source/rtl/frm_clock_root.sv",
    "build/skew_window/source/rtl/frm_skew_ram.sv",
    "build/skew_window/source/rtl/skew_write.sv",
    "build/skew_window/source/rtl/skew_read.sv",
    "build/skew_window/source/rtl/slot_mask.sv",
    "build/skew_window/source/rtl/compact_group.sv",
    "build/skew_window/source/rtl/compact_merge.sv",
    "build/skew_window/source/rtl/compact_rotate.sv",
    "build/skew_window/source/rtl/top_ring_node.sv",
    "build/skew_window/source/rtl/bartin_frm.sv"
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
      "build/skew_window/source/model/frm_model_pkg.sv",
      "build/skew_window/source/tb/bartin_frm_tb_pkg.sv",
      "build/skew_window/source/tb/bartin_frm_tb.sv"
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
      "+test=reset_requests",
      "+test=skew_window"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/skew_window/source/model/frm_model_pkg.sv",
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
