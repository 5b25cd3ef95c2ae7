{
  "top": "pyrite_aci",
  "files": [
    "build/eco5/tree/rtl/aci_pkg.sv",
    "build/eco5/tree/rtl/aci_sync.sv",
    "build/eco5/tree/rtl/aci_reset_sync.sv",
    "build/eco5/tree/rtl/aci_input.sv",
    "build/eco5/tree/rtl/aci_slot_multiply.sv",
    "build/eco5/tree/rtl/aci_slot_kernel.sv",
    "build/eco5/tree/rtl/aci_slot_correlator.sv",
    "build/eco5/tree/rtl/aci_slot_fine.sv",
    "build/eco5/tree/rtl/aci_slot_update.sv",
    "build/eco5/tree/rtl/aci_slot.sv",
    "build/eco5/tree/rtl/aci_sum_subtract.sv",
    "build/eco5/tree/rtl/aci_pilot_error.sv",
    "build/eco5/tree/rtl/aci_locator_scan.sv",
    "build/eco5/tree/rtl/aci_locator_table.sv",
    "build/eco5/tree/rtl/aci_locator_match.sv",
    "build/eco5/tree/rtl/aci_locator.sv",
    "build/eco5/tree/rtl/aci_weight.sv",
    "build/eco5/tree/rtl/aci_ring.sv",
    "build/eco5/tree/rtl/aci_ring_sync.sv",
    "build/eco5/tree/rtl/pyrite_aci.sv",
    "build/eco5/tree/rtl/ihp/aci_sram_512x64.sv",
    "build/eco5/tree/rtl/ihp/aci_clock_gate.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.8125,
      "target_ns": 7.8125
    },
    {
      "port": "ring_clk",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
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
    "top": "pyrite_aci_tb",
    "files": [
      "build/eco5/tree/model/aci_model_pkg.sv",
      "build/eco5/tree/tb/aci_tb_random.sv",
      "build/eco5/tree/tb/aci_tb_scenario.sv",
      "build/eco5/tree/tb/aci_tb_ofdm_source.sv",
      "build/eco5/tree/tb/pyrite_aci_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco5/tree/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +cases=build/eco5/tree/tests/cases",
      "+test=pilots_sparse +cases=build/eco5/tree/tests/cases",
      "+test=pilots_dense +cases=build/eco5/tree/tests/cases",
      "+test=fractions +cases=build/eco5/tree/tests/cases",
      "+test=window_ends +cases=build/eco5/tree/tests/cases",
      "+test=protocol +cases=build/eco5/tree/tests/cases",
      "+test=core_reset +cases=build/eco5/tree/tests/cases",
      "+test=ring_reset +cases=build/eco5/tree/tests/cases",
      "+test=both_resets +cases=build/eco5/tree/tests/cases",
      "+test=ring +cases=build/eco5/tree/tests/cases",
      "+test=tracking +cases=build/eco5/tree/tests/cases",
      "+test=random +seed=1 +cases=build/eco5/tree/tests/cases"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/eco5/tree/model/aci_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "build/eco5/tree/constraints/pyrite_aci.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
