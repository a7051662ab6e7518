{
  "top": "srio_bridge",
  "files": [
    "rtl/srio_pkg.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/eco_hook_and.sv",
    "rtl/eco_hook_or.sv",
    "rtl/sram_512x64.sv",
    "rtl/sram_256x32.sv",
    "rtl/reset_control.sv",
    "rtl/flit_fifo.sv",
    "rtl/mesh_port.sv",
    "rtl/out_convert.sv",
    "rtl/tag_pool.sv",
    "rtl/link_tx.sv",
    "rtl/link_rx.sv",
    "rtl/in_convert.sv",
    "rtl/csr_apb.sv",
    "rtl/srio_bridge.sv"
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
      "+test=workload",
      "+test=mapping",
      "+test=retry",
      "+test=replays",
      "+test=errors",
      "+test=recovery",
      "+test=full",
      "+test=tags",
      "+test=reset_link",
      "+test=reset_mesh",
      "+test=reset_apb",
      "+test=csr"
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
