{
  "top": "sfe_part",
  "files": [
    "rtl/sfe_pkg.sv",
    "rtl/wrappers/sfe_clock_gate.sv",
    "rtl/wrappers/sfe_memory_clock_gate.sv",
    "rtl/wrappers/sfe_bist_collar.sv",
    "rtl/wrappers/sfe_sram_64x256.sv",
    "rtl/part/sfe_lane.sv",
    "rtl/part/sfe_predicate.sv",
    "rtl/part/sfe_unpack.sv",
    "rtl/part/sfe_page_buffer.sv",
    "rtl/part/sfe_sel_pack.sv",
    "rtl/part/sfe_part.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833333,
      "target_ns": 0.833333
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "sfe_tb",
    "files": [
      "rtl/wrappers/sfe_sync.sv",
      "rtl/wrappers/sfe_pipe.sv",
      "rtl/wrappers/sfe_reset_sync.sv",
      "rtl/wrappers/sfe_sram_256x128.sv",
      "rtl/wrappers/sfe_sram_64x64.sv",
      "rtl/wrappers/sfe_select.sv",
      "rtl/test/sfe_mbist.sv",
      "rtl/test/sfe_tap.sv",
      "rtl/top/sfe_out_queue.sv",
      "rtl/top/sfe_ingest.sv",
      "rtl/top/sfe_zone.sv",
      "rtl/top/sfe_sched.sv",
      "rtl/top/sfe_align.sv",
      "rtl/top/sfe_combine.sv",
      "rtl/top/sfe_top.sv",
      "tb/sfe_ref_pkg.sv",
      "tb/sfe_stim_pkg.sv",
      "tb/sfe_bench_pkg.sv",
      "tb/sfe_fabric.sv",
      "tb/sfe_bitmap_sink.sv",
      "tb/sfe_port_monitor.sv",
      "tb/sfe_tap_driver.sv",
      "tb/sfe_tap_monitor.sv",
      "tb/sfe_tb.sv"
    ],
    "inc": [],
    "instance": "dut.u_part0",
    "plusargs": [
      "+test=workload",
      "+test=widths",
      "+test=prune,order",
      "+test=stalls",
      "+test=batches",
      "+test=slots",
      "+test=resets,reset_access",
      "+test=crossing,start_cuts",
      "+test=unknown_start,bist,bist_resets,bist_cuts +known_from_ns=120",
      "+test=bist_fault +fault_macro=u_part0,u_part1,u_part2,u_zone,u_align +fault_words=37,5,62,200,40 +fault_bit=100 +fault_value=0",
      "+test=random +seed=1",
      "+test=random,map_resets,status_cuts +seed=2 +fault_macro=u_zone.g_memory[1] +fault_word=100 +fault_bit=77 +fault_value=1"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "tb/sfe_ref_pkg.sv",
  "macros": [
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/sfe_part.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
