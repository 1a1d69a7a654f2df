{
  "top": "eq_port",
  "files": [
    "rtl/eq_pkg.sv",
    "rtl/eq_clock_gate.sv",
    "rtl/eq_port.sv",
    "rtl/eq_port_buffer.sv",
    "rtl/eq_port_intake.sv",
    "rtl/eq_port_mac.sv",
    "rtl/eq_port_pair.sv",
    "rtl/eq_port_product.sv",
    "rtl/eq_port_skid.sv",
    "rtl/eq_sram_128x64.sv",
    "rtl/eq_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "rst_pin_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sheki_eq_tb",
    "files": [
      "rtl/eq_ahb.sv",
      "rtl/eq_carry_save.sv",
      "rtl/eq_cdc_handshake.sv",
      "rtl/eq_comp.sv",
      "rtl/eq_leading_zeros.sv",
      "rtl/eq_reciprocal.sv",
      "rtl/eq_saturating_counter.sv",
      "rtl/eq_seq.sv",
      "rtl/eq_solve.sv",
      "rtl/eq_spine.sv",
      "rtl/eq_sram_256x64.sv",
      "rtl/eq_sum.sv",
      "rtl/sheki_eq.sv",
      "tb/models/fakeram_256x64.sv",
      "tb/sheki_eq_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.u_port0",
    "plusargs": [
      "+test=workload",
      "+test=sizes",
      "+test=stalls +seed=3",
      "+test=order",
      "+test=sets",
      "+test=late",
      "+test=errors",
      "+test=reset_core +seed=5",
      "+test=reset_fabric +seed=6",
      "+test=resets +seed=7",
      "+test=ahb",
      "+test=edges"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/sheki_eq.py",
  "macros": [
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/eq_port/config.mk",
    "sdc": [
      "constraints/eq_port.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
