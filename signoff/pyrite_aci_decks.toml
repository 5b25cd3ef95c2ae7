include = "signoff/pyrite_aci.limits.toml"
name = "pyrite_aci"
design = "design.json"
patience = 8

[files]
synth = "build/synth/pyrite_aci.v"
def = "build/flow/results/ihp-sg13g2/pyrite_aci/eco/6_final.def"
gds = "build/flow/results/ihp-sg13g2/pyrite_aci/eco/6_final_fill.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# the main, extra and density rules of the kit's deck, run alone because they take about three hours
[decks]
extra_rules = true
density = true
