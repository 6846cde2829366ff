{
  "top": "ptw_top",
  "files": [
    "rtl/ptw_axi_read.sv",
    "rtl/ptw_bist.sv",
    "rtl/ptw_clock_gate.sv",
    "rtl/ptw_fill_broadcast.sv",
    "rtl/ptw_link.sv",
    "rtl/ptw_miss_queue.sv",
    "rtl/ptw_reset_dist.sv",
    "rtl/ptw_ring_node.sv",
    "rtl/ptw_slice.sv",
    "rtl/ptw_slice_control.sv",
    "rtl/ptw_slice_fill_queue.sv",
    "rtl/ptw_slice_intake.sv",
    "rtl/ptw_slice_lookup.sv",
    "rtl/ptw_slice_merge.sv",
    "rtl/ptw_slice_miss_table.sv",
    "rtl/ptw_slice_page_form.sv",
    "rtl/ptw_slice_regs.sv",
    "rtl/ptw_slice_replay.sv",
    "rtl/ptw_slice_resolve.sv",
    "rtl/ptw_sram.sv",
    "rtl/ptw_sync.sv",
    "rtl/ptw_top.sv",
    "rtl/ptw_top_regs.sv",
    "rtl/ptw_walk_arbiter.sv",
    "rtl/ptw_walk_cache.sv",
    "rtl/ptw_walker.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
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
    "top": "ptw_tb",
    "files": [
      "tb/ptw_fault_pkg.sv",
      "tb/fakeram7_128x64.sv",
      "tb/ptw_tb_pkg.sv",
      "tb/ptw_tb_l2.sv",
      "tb/ptw_tb_ring.sv",
      "tb/ptw_tb_quad.sv",
      "tb/ptw_tb_scoreboard.sv",
      "tb/ptw_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/walk.hex",
      "tests/cases/walk.expected.hex",
      "tests/cases/formation.hex",
      "tests/cases/formation.expected.hex",
      "tests/cases/quads.hex",
      "tests/cases/quads.expected.hex"
    ],
    "seconds": 30,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=hits +seed=2",
      "+test=cases +seed=3",
      "+test=conflicts+dup_park +seed=4",
      "+test=merge+walk_merge_full +seed=5",
      "+test=full+retry_fair +seed=6",
      "+test=invalidate +seed=7",
      "+test=axi +seed=8",
      "+test=resets+reset_ready+ring_reset_walks +seed=9",
      "+test=ring +seed=10",
      "+test=bist +seed=11",
      "+test=bist_fault +seed=12"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/ptw_ref.py",
  "macros": [
    "fakeram7_128x64",
    "ptw_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ptw_top/config.mk",
    "sdc": [
      "sdc/ptw_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_max_hit_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Automating the design of the March FD test program, section 1"
    ]
  }
}