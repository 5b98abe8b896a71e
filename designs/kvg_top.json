{
  "top": "kvg_top",
  "files": [
    "rtl/kvg_pkg.sv",
    "rtl/block_table.sv",
    "rtl/command_order.sv",
    "rtl/desc_ingress.sv",
    "rtl/fetch_ctrl.sv",
    "rtl/input_skid.sv",
    "rtl/kvg_clock_gate.sv",
    "rtl/kvg_rev_bit.sv",
    "rtl/kvg_revision.sv",
    "rtl/kvg_rf_64x64.sv",
    "rtl/kvg_slice.sv",
    "rtl/kvg_sram_256x128.sv",
    "rtl/kvg_sram_256x32.sv",
    "rtl/kvg_sync.sv",
    "rtl/kvg_top.sv",
    "rtl/merge_ctrl.sv",
    "rtl/merge_exp.sv",
    "rtl/merge_fp_add.sv",
    "rtl/merge_fp_mul.sv",
    "rtl/merge_lane.sv",
    "rtl/out_mux.sv",
    "rtl/part_router.sv",
    "rtl/prefetch_buf.sv",
    "rtl/reg_file.sv",
    "rtl/req_arbiter.sv",
    "rtl/req_column.sv",
    "rtl/reset_pipe.sv",
    "rtl/ring_node.sv",
    "rtl/rsp_router.sv",
    "rtl/slice_clock.sv",
    "rtl/slice_desc.sv",
    "rtl/two_entry_fifo.sv",
    "rtl/wr_buffer.sv",
    "rtl/wr_column.sv",
    "rtl/writeout.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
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
    "top": "kvg_tb",
    "files": [
      "tb/kvg_tb_pkg.sv",
      "tb/kvg_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=sharing",
      "+test=ring",
      "+test=resets +seed=1",
      "+test=resets +seed=2 +verilator+rand+reset+2",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=errors",
      "+test=merge",
      "+test=idle_wake",
      "+test=sweep",
      "+test=turns"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/kvg_model.py",
  "macros": [
    "kvg_slice",
    "fakeram_256x128",
    "fakeram7_256x32",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/kvg_top/setup.tcl",
    "sdc": [
      "constraints/kvg_top/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_page_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
