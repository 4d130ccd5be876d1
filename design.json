{
  "top": "maragheh_ns",
  "files": [
    "rtl/ns_pkg.sv",
    "rtl/maragheh_ns.sv",
    "rtl/ns_apb_regs.sv",
    "rtl/ns_axi_rd.sv",
    "rtl/ns_cfg_cdc.sv",
    "rtl/ns_clock_gate.sv",
    "rtl/ns_core_ctrl.sv",
    "rtl/ns_dedup.sv",
    "rtl/ns_fetch.sv",
    "rtl/ns_frontier_q.sv",
    "rtl/ns_gather.sv",
    "rtl/ns_lane.sv",
    "rtl/ns_mbist.sv",
    "rtl/ns_pick_fifo.sv",
    "rtl/ns_ram_256x32.sv",
    "rtl/ns_ram_256x34.sv",
    "rtl/ns_ram_256x64.sv",
    "rtl/ns_read_cdc.sv",
    "rtl/ns_rec_out.sv",
    "rtl/ns_rec_packer.sv",
    "rtl/ns_regfile_128x64.sv",
    "rtl/ns_regfile_64x64.sv",
    "rtl/ns_reset_ctrl.sv",
    "rtl/ns_reset_sync.sv",
    "rtl/ns_rowptr_cache.sv",
    "rtl/ns_seed_dealer.sv",
    "rtl/ns_skid.sv",
    "rtl/ns_sync.sv",
    "rtl/ns_tile.sv",
    "rtl/ns_work_sched.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "pclk",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "maragheh_ns_tb",
    "files": [
      "tb/ns_tb_pkg.sv",
      "tb/ns_tb_memory.sv",
      "tb/ns_tb_checker.sv",
      "tb/maragheh_ns_tb.sv"
    ],
    "plusargs": [
      "+test=workload",
      "+test=bist",
      "+test=bist_fault +sram_fault=u_tile2.u_hash_bank1 +fault_instance=23",
      "+test=resets +verilator+rand+reset+2",
      "+test=crossings",
      "+test=backpressure",
      "+test=errors",
      "+test=degrees",
      "+test=batches",
      "+test=dedup",
      "+test=prefetch",
      "+test=cache"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/sampler.py",
  "macros": [
    {
      "name": "ns_tile"
    },
    {
      "name": "fakeram_256x64",
      "model": [
        "rtl/macros/fakeram_256x64.sv"
      ]
    },
    {
      "name": "fakeram7_256x32",
      "model": [
        "rtl/macros/fakeram7_256x32.sv"
      ]
    },
    {
      "name": "fakeram7_256x34",
      "model": [
        "rtl/macros/fakeram7_256x34.sv"
      ]
    },
    {
      "name": "fakeregfile_128x64",
      "model": [
        "rtl/macros/fakeregfile_128x64.sv"
      ]
    },
    {
      "name": "fakeregfile_64x64",
      "model": [
        "rtl/macros/fakeregfile_64x64.sv"
      ]
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/maragheh_ns/config.mk",
    "sdc": [
      "constraints/maragheh_ns_1g_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
