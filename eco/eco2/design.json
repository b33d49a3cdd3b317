{
  "top": "jericho_pke",
  "files": [
    "build/eco2/src/rtl/pke_reset_sync.sv",
    "build/eco2/src/rtl/pke_clock_gate.sv",
    "build/eco2/src/rtl/pke_sram_256x48.sv",
    "build/eco2/src/rtl/pke_sram_256x16.sv",
    "build/eco2/src/rtl/pke_regs.sv",
    "build/eco2/src/rtl/pke_operand_in.sv",
    "build/eco2/src/rtl/pke_bank_port.sv",
    "build/eco2/src/rtl/pke_exponent_port.sv",
    "build/eco2/src/rtl/pke_head.sv",
    "build/eco2/src/rtl/pke_element.sv",
    "build/eco2/src/rtl/pke_tail.sv",
    "build/eco2/src/rtl/pke_sequencer.sv",
    "build/eco2/src/rtl/pke_result_out.sv",
    "build/eco2/src/rtl/jericho_pke.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.518,
      "target_ns": 7.518
    },
    {
      "port": "cfg_clk",
      "period_ns": 15.036,
      "target_ns": 15.036
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "jericho_pke_tb",
    "files": [
      "build/eco2/src/tb/jericho_pke_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=mul2048",
      "+test=lengths",
      "+test=faults",
      "+test=resets +seed=1",
      "+test=host",
      "+test=lock",
      "+test=restart",
      "+test=reset_events"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/jericho_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/jericho_pke_func.sdc"
    ]
  },
  "goal": {
    "figure": "mul2048_cycles_at_four_elements",
    "claimed": 4426.5
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Implementation Options for Finite Field Arithmetic for Elliptic Curve Cryptosystems"
    ]
  }
}
