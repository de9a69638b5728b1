{
  "top": "hje_engine",
  "files": [
    "rtl/hje_pkg.sv",
    "rtl/clock_divider.sv",
    "rtl/clock_gate.sv",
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
    "rtl/hje_dispatch.sv",
    "rtl/hje_dispatch_bank_queue.sv",
    "rtl/hje_dispatch_beat_queue.sv",
    "rtl/hje_dispatch_route.sv",
    "rtl/hje_east_stage.sv",
    "rtl/hje_engine.sv",
    "rtl/hje_fifo.sv",
    "rtl/hje_hash_lane.sv",
    "rtl/hje_north_lane.sv",
    "rtl/hje_north_stage.sv",
    "rtl/hje_overflow_table.sv",
    "rtl/hje_rank_stage.sv",
    "rtl/hje_result_packer.sv",
    "rtl/hje_sequencer.sv",
    "rtl/hje_slice.sv",
    "rtl/hje_sub_bank.sv"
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
    "sync": false
  },
  "more_resets": [
    {
      "port": "s_axil_aresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "hje_tb",
    "files": [
      "tb/hje_model_pkg.sv",
      "tb/hje_tb.sv"
    ],
    "inc": [],
    "data": [],
    "plusargs": [
      "+test=workload",
      "+test=uniform",
      "+test=r1",
      "+test=r3",
      "+test=r4",
      "+test=r2_cases",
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
  "macros": [
    {
      "name": "fakeram_256x64",
      "model": "sim/fakeram_256x64.sv"
    },
    {
      "name": "fakeram_256x128",
      "model": "sim/fakeram_256x128.sv"
    },
    {
      "name": "fakeregfile_128x64",
      "model": "sim/fakeregfile_128x64.sv"
    },
    {
      "name": "hje_slice"
    },
    {
      "name": "hje_dispatch"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/engine.tcl",
    "sdc": [
      "constraints/engine.sdc"
    ]
  },
  "goal": {
    "figure": "bench_probe_tuples_per_cycle",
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
