include = "signoff/pyrite_aci_eco4.limits.toml"
name = "pyrite_aci_eco4"
design = "eco/design_1_4.json"
patience = 8

# the filled GDS of release 1.4, the change on the 1.3 layout
[files]
synth = "build/eco4/synth/pyrite_aci.v"
def = "build/eco4/flow/results/ihp-sg13g2/pyrite_aci/eco/6_final.def"
gds = "build/eco4/flow/results/ihp-sg13g2/pyrite_aci/eco/6_final_fill.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# the main, extra and density rules of the kit's deck, run apart from the whole sign-off because the
# extra rules take hours
[decks]
extra_rules = true
density = true
