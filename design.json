{
  "top": "pyrite_aci",
  "files": [
    "rtl/aci_pkg.sv",
    "rtl/aci_sync.sv",
    "rtl/aci_reset_sync.sv",
    "rtl/aci_input.sv",
    "rtl/aci_slot_multiply.sv",
    "rtl/aci_slot_kernel.sv",
    "rtl/aci_slot_correlator.sv",
    "rtl/aci_slot_fine.sv",
    "rtl/aci_slot_update.sv",
    "rtl/aci_slot.sv",
    "rtl/aci_sum_subtract.sv",
    "rtl/aci_pilot_error.sv",
    "rtl/aci_locator_scan.sv",
    "rtl/aci_locator_table.sv",
    "rtl/aci_locator_match.sv",
    "rtl/aci_locator.sv",
    "rtl/aci_weight.sv",
    "rtl/aci_ring.sv",
    "rtl/aci_ring_sync.sv",
    "rtl/pyrite_aci.sv",
    "rtl/ihp/aci_sram_512x64.sv",
    "rtl/ihp/aci_clock_gate.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 7.8125, "target_ns": 7.8125},
    {"port": "ring_clk", "period_ns": 50.0, "target_ns": 50.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "ring_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "pyrite_aci_tb",
    "files": [
      "model/aci_model_pkg.sv",
      "tb/aci_tb_random.sv",
      "tb/aci_tb_scenario.sv",
      "tb/aci_tb_ofdm_source.sv",
      "tb/pyrite_aci_tb.sv"
    ],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=pilots_sparse",
      "+test=pilots_dense",
      "+test=fractions",
      "+test=window_ends",
      "+test=protocol",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=both_resets",
      "+test=ring",
      "+test=tracking",
      "+test=random +seed=1"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/aci_model_pkg.sv",
  "macros": ["RM_IHPSG13_1P_512x64_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": ["constraints/pyrite_aci.sdc"]
  },
  "goal": {"figure": "area", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
