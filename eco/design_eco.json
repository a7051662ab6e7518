{
  "top": "srio_bridge",
  "files": [
    "build/eco/rtl/srio_pkg.sv",
    "build/eco/rtl/sync_2ff.sv",
    "build/eco/rtl/reset_sync.sv",
    "build/eco/rtl/clock_gate.sv",
    "build/eco/rtl/eco_hook_and.sv",
    "build/eco/rtl/eco_hook_or.sv",
    "build/eco/rtl/sram_512x64.sv",
    "build/eco/rtl/sram_256x32.sv",
    "build/eco/rtl/reset_control.sv",
    "build/eco/rtl/flit_fifo.sv",
    "build/eco/rtl/mesh_port.sv",
    "build/eco/rtl/out_convert.sv",
    "build/eco/rtl/tag_pool.sv",
    "build/eco/rtl/link_tx.sv",
    "build/eco/rtl/link_rx.sv",
    "build/eco/rtl/in_convert.sv",
    "build/eco/rtl/csr_apb.sv",
    "build/eco/rtl/srio_bridge.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_link",
      "period_ns": 12.0,
      "target_ns": 12.0
    },
    {
      "port": "clk_mesh",
      "period_ns": 12.5,
      "target_ns": 12.5
    },
    {
      "port": "clk_apb",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_link_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_mesh_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_apb_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "srio_bridge_tb",
    "files": [
      "tb/bench_pkg.sv",
      "tb/mesh_router.sv",
      "tb/link_partner.sv",
      "tb/apb_master.sv",
      "tb/scoreboard.sv",
      "tb/srio_bridge_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +eco +buffers=6 +drain=6",
      "+test=retry +eco +buffers=10 +drain=6",
      "+test=recovery +eco +buffers=6 +drain=6",
      "+test=reset_link +eco +buffers=6 +drain=6",
      "+test=reset_mesh +eco +buffers=6 +drain=6",
      "+test=reset_apb +eco +buffers=6 +drain=6",
      "+test=eco_counts",
      "+test=eco_zero",
      "+test=eco_stale",
      "+test=eco_switch",
      "+test=full",
      "+test=tags"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/srio_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/srio_bridge/setup.tcl",
    "sdc": [
      "constraints/srio_bridge_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_nwrite_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "A Design of Network Interface Applied to Multi-core DSP Off-chip Extension (2010)",
      "Design and Implementation of RapidIO Based Networks-on-Chip Extension Interface (2013)"
    ]
  }
}
