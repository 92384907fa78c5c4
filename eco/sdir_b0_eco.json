{
  "top": "sdir",
  "files": [
    "build/eco/src/rtl/sdir_pkg.sv",
    "build/eco/src/rtl/sdir_sync.sv",
    "build/eco/src/rtl/sdir_reset_sync.sv",
    "build/eco/src/rtl/sdir_clock_gate.sv",
    "build/eco/src/rtl/sdir_skid.sv",
    "build/eco/src/rtl/sdir_sram_256x64.sv",
    "build/eco/src/rtl/sdir_sram_128x64.sv",
    "build/eco/src/rtl/sdir_sram_32x46.sv",
    "build/eco/src/rtl/sdir_ecc_encode.sv",
    "build/eco/src/rtl/sdir_ecc_decode.sv",
    "build/eco/src/rtl/sdir_arrival.sv",
    "build/eco/src/rtl/sdir_bank.sv",
    "build/eco/src/rtl/sdir_pft.sv",
    "build/eco/src/rtl/sdir_tracker.sv",
    "build/eco/src/rtl/sdir_output.sv",
    "build/eco/src/rtl/sdir_core.sv",
    "build/eco/src/rtl/sdir_host_link.sv",
    "build/eco/src/rtl/sdir_spill_fill.sv",
    "build/eco/src/rtl/sdir_regs.sv",
    "build/eco/src/rtl/sdir_ring_node.sv",
    "build/eco/src/rtl/sdir.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "dir_clk",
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
    "port": "dir_rst_n",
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
    "top": "sdir_tb",
    "files": [
      "build/eco/src/tb/sdir_ref_pkg.sv",
      "build/eco/src/tb/sdir_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=review,latency,issue",
      "+test=races,enable_targets,fairness",
      "+test=pft_full,enable_empty",
      "+test=spill_fill",
      "+test=ecc",
      "+test=enable_register,ring",
      "+test=reset_dir,enable_reset_dir",
      "+test=reset_ring,enable_reset_ring,clock_stop +verilator+rand+reset+1",
      "+test=stalls",
      "+test=link,enable_write_wait",
      "+test=random +seed=7"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/eco/src/tb/sdir_ref_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_128x64",
    "fakeram_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/sdir_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lookups_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Reducing the Latency of L2 Misses in Shared-Memory Multiprocessors through On-Chip Directory Integration"
    ]
  }
}
