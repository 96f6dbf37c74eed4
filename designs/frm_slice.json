{
  "top": "frm_slice",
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
    "rtl/frm_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    },
    {
      "port": "div2_clk",
      "period_ns": 1.7778,
      "target_ns": 1.7778
    },
    {
      "port": "div4_clk",
      "period_ns": 3.5556,
      "target_ns": 3.5556
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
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
      "rtl/bartin_frm.sv",
      "model/frm_model_pkg.sv",
      "tb/bartin_frm_tb_pkg.sv",
      "tb/bartin_frm_tb.sv"
    ],
    "inc": [],
    "data": [],
    "instance": "dut.u_slice_0",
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
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/frm_slice/config.mk",
    "sdc": [
      "constraints/frm_slice.func.sdc"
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
