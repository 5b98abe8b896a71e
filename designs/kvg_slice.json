{
  "top": "kvg_slice",
  "files": [
    "rtl/kvg_pkg.sv",
    "rtl/kvg_sync.sv",
    "rtl/kvg_clock_gate.sv",
    "rtl/kvg_sram_256x128.sv",
    "rtl/kvg_sram_256x32.sv",
    "rtl/kvg_rf_64x64.sv",
    "rtl/merge_exp.sv",
    "rtl/merge_fp_add.sv",
    "rtl/merge_fp_mul.sv",
    "rtl/merge_lane.sv",
    "rtl/merge_ctrl.sv",
    "rtl/slice_desc.sv",
    "rtl/block_table.sv",
    "rtl/fetch_ctrl.sv",
    "rtl/prefetch_buf.sv",
    "rtl/writeout.sv",
    "rtl/slice_clock.sv",
    "rtl/kvg_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "kvg_tb",
    "files": [
      "rtl/command_order.sv",
      "rtl/desc_ingress.sv",
      "rtl/input_skid.sv",
      "rtl/kvg_rev_bit.sv",
      "rtl/kvg_revision.sv",
      "rtl/kvg_top.sv",
      "rtl/out_mux.sv",
      "rtl/part_router.sv",
      "rtl/reg_file.sv",
      "rtl/req_arbiter.sv",
      "rtl/req_column.sv",
      "rtl/reset_pipe.sv",
      "rtl/ring_node.sv",
      "rtl/rsp_router.sv",
      "rtl/two_entry_fifo.sv",
      "rtl/wr_buffer.sv",
      "rtl/wr_column.sv",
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
    "timescale": "1ns/1ps",
    "instance": "dut.u_slice_0"
  },
  "spec": "doc/plan.rst",
  "model": "model/kvg_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/kvg_slice/setup.tcl",
    "sdc": [
      "constraints/kvg_slice/func.sdc"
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
