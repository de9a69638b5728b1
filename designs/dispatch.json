{
  "top": "hje_dispatch",
  "files": [
    "rtl/hje_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/hje_dispatch.sv",
    "rtl/hje_dispatch_bank_queue.sv",
    "rtl/hje_dispatch_beat_queue.sv",
    "rtl/hje_dispatch_route.sv",
    "rtl/hje_hash_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.714,
      "target_ns": 0.714
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "hje_tb",
    "files": [
      "rtl/clock_divider.sv",
      "rtl/clock_mux.sv",
      "rtl/regfile_128x64.sv",
      "rtl/reset_sync.sv",
      "rtl/scan_out_gate.sv",
      "rtl/sram_256x128.sv",
      "rtl/sram_256x64.sv",
      "rtl/hje_axil_regs.sv",
      "rtl/hje_bitmap_stage.sv",
      "rtl/hje_counter.sv",
      "rtl/hje_dense_stage.sv",
      "rtl/hje_east_stage.sv",
      "rtl/hje_engine.sv",
      "rtl/hje_fifo.sv",
      "rtl/hje_north_lane.sv",
      "rtl/hje_north_stage.sv",
      "rtl/hje_overflow_table.sv",
      "rtl/hje_rank_stage.sv",
      "rtl/hje_result_packer.sv",
      "rtl/hje_sequencer.sv",
      "rtl/hje_slice.sv",
      "rtl/hje_sub_bank.sv",
      "tb/hje_model_pkg.sv",
      "tb/hje_tb.sv"
    ],
    "inc": [],
    "data": [],
    "instance": "dut.u_dispatch",
    "plusargs": [
      "+test=workload",
      "+test=r1",
      "+test=r2",
      "+test=r3",
      "+test=r4",
      "+test=cases",
      "+test=overflow_full",
      "+test=backpressure +seed=1",
      "+test=backpressure +seed=2",
      "+test=axil",
      "+test=resets",
      "+test=windows"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "tb/hje_model_pkg.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/dispatch.tcl",
    "sdc": [
      "constraints/dispatch.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "doc/specification.rst",
      "doc/interface.rst"
    ]
  }
}
