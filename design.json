{
  "top": "kersantite_hme",
  "files": [
    "rtl/khme_pkg.sv",
    "rtl/lib/khme_clock_gate.sv",
    "rtl/lib/khme_page_ram.sv",
    "rtl/lib/khme_reset_sync.sv",
    "rtl/lib/khme_sketch_ram.sv",
    "rtl/lib/khme_staging_ram.sv",
    "rtl/lib/khme_sync.sv",
    "rtl/kersantite_hme.sv",
    "rtl/khme_beat_buffer.sv",
    "rtl/khme_dram_side.sv",
    "rtl/khme_estimate.sv",
    "rtl/khme_filter.sv",
    "rtl/khme_flash_if.sv",
    "rtl/khme_hash.sv",
    "rtl/khme_host.sv",
    "rtl/khme_inflight.sv",
    "rtl/khme_move.sv",
    "rtl/khme_move_commit.sv",
    "rtl/khme_move_dir.sv",
    "rtl/khme_move_fetch.sv",
    "rtl/khme_move_offer.sv",
    "rtl/khme_move_page.sv",
    "rtl/khme_move_pick.sv",
    "rtl/khme_registers.sv",
    "rtl/khme_ring_station.sv",
    "rtl/khme_sketch_row.sv",
    "rtl/khme_staging.sv",
    "rtl/khme_staging_core.sv",
    "rtl/khme_staging_dram.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.8333,
      "target_ns": 0.8333
    },
    {
      "port": "clk_dram",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "clk_ring",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_dram_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "khme_tb",
    "files": [
      "tb/khme_ref_pkg.sv",
      "tb/khme_tb.sv",
      "tb/khme_tb_directory.sv",
      "tb/khme_tb_dram.sv",
      "tb/khme_tb_flash.sv",
      "tb/khme_tb_host.sv",
      "tb/khme_tb_ring.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/seeds_workload.hex"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=starve",
      "+test=migrate",
      "+test=store_offsets",
      "+test=reinsert",
      "+test=forward",
      "+test=reset_core",
      "+test=reset_dram",
      "+test=reset_ring",
      "+test=random_start +verilator+rand+reset+2 +verilator+seed+7",
      "+test=retry_burst",
      "+test=retry_edge"
    ],
    "timescale": "1ns/1fs"
  },
  "spec": "doc/specification.rst",
  "model": "tb/khme_ref_pkg.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/kersantite_hme.sdc"
    ]
  },
  "goal": {
    "figure": "bench_accesses_per_kcycle",
    "claimed": 1000
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}