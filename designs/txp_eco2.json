{
  "top": "txp",
  "files": [
    "build/eco2/src/rtl/txp_sync.sv",
    "build/eco2/src/rtl/txp_reset_sync.sv",
    "build/eco2/src/rtl/txp_crc32.sv",
    "build/eco2/src/rtl/txp_group_table.sv",
    "build/eco2/src/rtl/txp_ingress.sv",
    "build/eco2/src/rtl/txp_drop_port.sv",
    "build/eco2/src/rtl/txp_queue.sv",
    "build/eco2/src/rtl/txp_desc_queue.sv",
    "build/eco2/src/rtl/txp_add_port.sv",
    "build/eco2/src/rtl/txp_egress.sv",
    "build/eco2/src/rtl/txp_regs.sv",
    "build/eco2/src/rtl/txp_apb.sv",
    "build/eco2/src/rtl/txp.sv",
    "build/eco2/src/rtl/sky130/txp_clock_gate.sv",
    "build/eco2/src/rtl/sky130/txp_clock_inv.sv",
    "build/eco2/src/rtl/sky130/txp_sram_256x32.sv",
    "build/eco2/src/rtl/sky130/txp_sram_512x32.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "ring_clk",
      "period_ns": 12.5,
      "target_ns": 12.5
    },
    {
      "port": "apb_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "ring_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "txp_tb",
    "files": [
      "build/eco2/src/tb/txp_model.sv",
      "build/eco2/src/tb/txp_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=verdicts,short",
      "+test=close",
      "+test=arbiter",
      "+test=collide",
      "+test=add,registers",
      "+test=bypass_off,add_off",
      "+test=control,add_control",
      "+test=reset_ring +verilator+rand+reset+2 +verilator+seed+5",
      "+test=reset_apb,control_cut",
      "+test=reset_both +verilator+rand+reset+2 +verilator+seed+5",
      "+test=mixed +verilator+rand+reset+2 +verilator+seed+5"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/eco2/src/tb/txp_model.sv",
  "macros": [
    "sky130_sram_1kbyte_1rw1r_32x256_8",
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/txp_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
