{
  "top": "sfe_top",
  "files": [
    "build/eco/src/rtl/sfe_pkg.sv",
    "build/eco/src/rtl/wrappers/sfe_clock_gate.sv",
    "build/eco/src/rtl/wrappers/sfe_bist_collar.sv",
    "build/eco/src/rtl/wrappers/sfe_sram_64x256.sv",
    "build/eco/src/rtl/part/sfe_lane.sv",
    "build/eco/src/rtl/part/sfe_predicate.sv",
    "build/eco/src/rtl/part/sfe_unpack.sv",
    "build/eco/src/rtl/part/sfe_page_buffer.sv",
    "build/eco/src/rtl/part/sfe_sel_pack.sv",
    "build/eco/src/rtl/part/sfe_part.sv",
    "build/eco/src/rtl/wrappers/sfe_sync.sv",
    "build/eco/src/rtl/wrappers/sfe_pipe.sv",
    "build/eco/src/rtl/wrappers/sfe_reset_sync.sv",
    "build/eco/src/rtl/wrappers/sfe_sram_256x128.sv",
    "build/eco/src/rtl/wrappers/sfe_sram_64x64.sv",
    "build/eco/src/rtl/test/sfe_mbist.sv",
    "build/eco/src/rtl/test/sfe_tap.sv",
    "build/eco/src/rtl/top/sfe_out_queue.sv",
    "build/eco/src/rtl/top/sfe_ingest.sv",
    "build/eco/src/rtl/top/sfe_zone.sv",
    "build/eco/src/rtl/top/sfe_sched.sv",
    "build/eco/src/rtl/top/sfe_align.sv",
    "build/eco/src/rtl/top/sfe_combine.sv",
    "build/eco/src/rtl/top/sfe_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "tck",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sfe_tb",
    "files": [
      "build/eco/src/tb/sfe_ref_pkg.sv",
      "build/eco/src/tb/sfe_stim_pkg.sv",
      "build/eco/src/tb/sfe_bench_pkg.sv",
      "build/eco/src/tb/sfe_fabric.sv",
      "build/eco/src/tb/sfe_bitmap_sink.sv",
      "build/eco/src/tb/sfe_port_monitor.sv",
      "build/eco/src/tb/sfe_tap_driver.sv",
      "build/eco/src/tb/sfe_tap_monitor.sv",
      "build/eco/src/tb/sfe_tb.sv"
    ],
    "inc": [],
    "plusargs": [
      "+test=workload",
      "+test=widths",
      "+test=prune",
      "+test=stalls",
      "+test=batches",
      "+test=slots",
      "+test=resets,tap_reset",
      "+test=crossing",
      "+test=bist,bist_resets",
      "+test=bist_fault +fault_macro=u_part0,u_part1,u_part2,u_zone,u_align +fault_words=37,5,62,200,40 +fault_bit=100 +fault_value=0",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "build/eco/src/tb/sfe_ref_pkg.sv",
  "macros": [
    "sfe_part",
    "fakeram7_64x256",
    "fakeram_256x128",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/sfe_top.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
