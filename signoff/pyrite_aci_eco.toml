include = "signoff/pyrite_aci_eco.limits.toml"
design = "eco/design.json"
patience = 3

[files]
synth = "build/eco/synth/pyrite_aci.v"
def = "build/eco/flow/results/ihp-sg13g2/pyrite_aci/eco/6_final.def"
gds = "build/eco/flow/results/ihp-sg13g2/pyrite_aci/eco/6_final_fill.gds"

# the release 1.0 layout that the change starts from; the except list is written by make eco-frozen
[frozen]
start = "build/flow/results/ihp-sg13g2/pyrite_aci/eco/6_final.def"
keep = ["pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "the change removes the cells of the old cones that only its changed registers used and the register that it drops, adds its new registers as clock sinks, and the routed repair sizes and moves some old drivers of new loads; each is listed by name"
except = [
    "_100863_",
    "_100864_",
    "_100865_",
    "_100866_",
    "_101063_",
    "_101064_",
    "_101065_",
    "_101066_",
    "_101067_",
    "_101068_",
    "_101069_",
    "_101070_",
    "_101071_",
    "_101072_",
    "_101073_",
    "_101074_",
    "_101076_",
    "_101077_",
    "_101078_",
    "_111193_",
    "_111194_",
    "_111195_",
    "_111196_",
    "_111197_",
    "_116530_",
    "_116534_",
    "_116535_",
    "_116536_",
    "_116537_",
    "_116690_",
    "_117372_",
    "_129369_",
    "_130344_",
    "_130345_",
    "_130346_",
    "_130636_",
    "_130637_",
    "_130638_",
    "_130639_",
    "_130640_",
    "_130641_",
    "_130642_",
    "_130643_",
    "_130644_",
    "_130645_",
    "_130646_",
    "_130647_",
    "_133008_",
    "_133151_",
    "_133590_",
    "_142502_",
    "_142503_",
    "_142504_",
    "_143706_",
    "_145525_",
    "_145526_",
    "_145527_",
    "_145528_",
    "_145529_",
    "_145530_",
    "_145605_",
    "_145606_",
    "_145607_",
    "_145608_",
    "_145609_",
    "_145610_",
    "_145611_",
    "_145612_",
    "_154068_",
    "_154075_",
    "_161893_",
    "_161897_",
    "_162007_",
    "_162008_",
    "_162009_",
    "_162010_",
    "_162011_",
    "_162012_",
    "_162013_",
    "_162660_",
    "_162661_",
    "_162662_",
    "_162663_",
    "_162664_",
    "_162665_",
    "_162666_",
    "_162667_",
    "_162668_",
    "_162669_",
    "_163014_",
    "_163040_",
    "_163041_",
    "_163042_",
    "_163043_",
    "_171031_",
    "_171032_",
    "_171033_",
    "_171034_",
    "_171035_",
    "_171036_",
    "_171037_",
    "_171332_",
    "_174149_",
    "_178665_",
    "_178666_",
    "_178667_",
    "_178668_",
    "_178669_",
    "_178670_",
    "_178794_",
    "_178795_",
    "_178796_",
    "_178797_",
    "_178798_",
    "_178799_",
    "_178800_",
    "_180190_",
    "_180915_",
    "_180986_",
    "_181580_",
    "_181649_",
    "_181650_",
    "_181651_",
    "_181655_",
    "_181656_",
    "_181657_",
    "_181658_",
    "_181659_",
    "_181660_",
    "_181661_",
    "_181662_",
    "_181663_",
    "_181664_",
    "_181665_",
    "_181666_",
    "_181667_",
    "_181668_",
    "_181669_",
    "_182382_",
    "_182488_",
    "_182625_",
    "_182626_",
    "_182627_",
    "_182628_",
    "_182629_",
    "_182630_",
    "_182811_",
    "_183115_",
    "_183116_",
    "rebuffer20558",
    "rebuffer20563",
    "rebuffer20571",
    "rebuffer27621",
    "rebuffer27624",
    "rebuffer31075",
    "rebuffer33389",
    "remap33710",
    "remap33711",
    "remap33712",
    "remap33877",
    "remap33878",
    "remap33879",
    "remap35351",
    "u_locator.u_match.found_late$_DFF_PP0_",
    "_100832_",
    "g_slot[4].u_slot.u_update.wb_channel[0]$_DFFE_PP0P_",
    "u_locator.u_match.slot_x[3]$_DFFE_PP0P_",
    "u_locator.u_match.slot_x[4]$_DFFE_PP0P_",
    "u_locator.u_match.slot_x[6]$_DFFE_PP0P_",
    "u_locator.u_match.best_distance[0]$_DFFE_PP0P_",
    "u_locator.u_match.best_distance[1]$_DFFE_PP0P_",
    "u_locator.u_match.best_distance[2]$_DFFE_PP0P_",
    "u_locator.u_match.best_distance[3]$_DFFE_PP0P_",
    "u_locator.u_match.best_distance[4]$_DFFE_PP0P_",
    "u_locator.u_match.best_distance[5]$_DFFE_PP0P_",
    "u_locator.u_match.best_distance[6]$_DFFE_PP0P_",
    "u_locator.u_match.best_distance[7]$_DFFE_PP0P_",
    "u_locator.u_match.best_distance[8]$_DFFE_PP0P_",
    "u_locator.u_match.best_distance[9]$_DFFE_PP0P_",
    "u_locator.u_match.m2_distance[0]$_DFF_PP0_",
    "u_locator.u_match.m2_distance[1]$_DFF_PP0_",
    "u_locator.u_match.m2_distance[2]$_DFF_PP0_",
    "u_locator.u_match.m2_distance[3]$_DFF_PP0_",
    "u_locator.u_match.m2_distance[4]$_DFF_PP0_",
    "u_locator.u_match.m2_distance[5]$_DFF_PP0_",
    "u_locator.u_match.m2_distance[6]$_DFF_PP0_",
    "u_locator.u_match.m2_distance[7]$_DFF_PP0_",
    "u_locator.u_match.m2_distance[8]$_DFF_PP0_",
    "u_locator.u_match.m2_distance[9]$_DFF_PP0_",
    "u_locator.u_match.m2_hit$_DFF_PP0_",
    "u_locator.u_match.m2_index[0]$_DFF_PP0_",
    "u_locator.u_match.m2_index[1]$_DFF_PP0_",
    "u_locator.u_match.m2_index[2]$_DFF_PP0_",
    "u_locator.u_match.m2_index[3]$_DFF_PP0_",
    "u_locator.u_match.m2_level[0]$_DFF_PP0_",
    "u_locator.u_match.m2_level[1]$_DFF_PP0_",
    "u_locator.u_match.m2_level[2]$_DFF_PP0_",
    "u_locator.u_match.m2_level[3]$_DFF_PP0_",
    "u_locator.u_match.m2_level[4]$_DFF_PP0_",
    "u_locator.u_match.m2_level[5]$_DFF_PP0_",
    "u_locator.u_match.m2_level[6]$_DFF_PP0_",
    "u_locator.u_match.m2_level[7]$_DFF_PP0_",
]

[[mode]]
name = "func"
sdc = ["build/eco/tree/constraints/pyrite_aci.sdc"]

[[mode]]
name = "shift"
sdc = ["build/eco/tree/constraints/pyrite_aci_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# sram read data
[[timing.macro_pin]]
name = ["*u_macro/A_DOUT*"]
reason = "the SRAM's Liberty gives A_DOUT a max_capacitance of 6.4e-14 in a library whose capacitance unit is the pF, a limit of 6.4e-14 pF that no driver meets (the figure is a farad value, 64 fF), so the pins are held to the SDC's limits instead"

# raw resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "each raw reset clears its own three-stage reset synchronizer and nothing else"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "scan_mode bypasses the reset synchronizers, so each raw reset reaches every flop of its domain while shifting"

# configuration and status handshakes
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_sync.cfg_req", "u_ring_sync.cfg_ack", "u_ring_sync.status_req", "u_ring_sync.status_ack"]
reason = "four-phase request and acknowledge of each image, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring_sync.cfg_held", "u_ring_sync.status_held"]
reason = "held image words, loaded only while their handshake is idle and captured after the synchronized request"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped to scan flops after the floorplan and stitched after global placement; the change's new flops are created as scan flops and stitched into the chain of their nearest flop"

# coverage points that no input reaches
[[coverage.exclude]]
module = "aci_reset_sync"
text = ["scan_mode ? rst_in_n"]
reason = "scan_mode is high only in the shift mode, and the functional testbench holds it at 0"

[[coverage.exclude]]
module = "aci_locator"
text = ["held_q[10*t+9] ? 8'd255", "floor_q[9] ? 8'd255"]
reason = "q is at most 416, because a pilot error power is below 2^25 and a bin holds at most 64 pilots with a count of 31, so neither q nor the floor reaches 512"

[[coverage.exclude]]
module = "aci_weight"
text = ["(excess[8] & ~excess[9]) ? 8'd255"]
reason = "table bytes and the noise estimate are at most 208 (q is at most 416), so t - WEIGHT_REF stays below 256"

[[coverage.exclude]]
module = "aci_locator_scan"
text = ["push_request & ~push"]
reason = "bin words arrive at most one per 16 cycles, two in a row at a short last word, and each leaves the two-word buffer within 6 cycles"

[[coverage.exclude]]
module = "aci_locator_scan"
text = ["above[19] ? 19'h7ffff", "(centre < {6'd0, r5_offset}) ? 19'd0"]
reason = "the offset is at most half the spacing to a neighbour bin that lies within bins 0 to 2047, so the position stays between two bin centres"

[[coverage.exclude]]
module = "aci_locator_match"
text = ["(index == 5'd15) ? FINISH", "(index == 5'd16) ? FINISH"]
reason = "at most NUM_SLOTS (8 or fewer) located carriers are matched or assigned, so the assignment never reaches the 16th list entry"

[[coverage.exclude]]
module = "aci_locator_match"
text = ["default: begin"]
reason = "the state register only takes its ten named codes"

[[coverage.exclude]]
module = "aci_slot_update"
text = ["default: quarter_sine"]
reason = "the sine table index is theta[13:8] or 64 minus it, never above 64"

# the extra rules take over an hour on this die; a release of over 10,000 cells leaves them out too
[decks]
extra_rules = false
density = true
