include = "signoff/pyrite_aci_eco5.limits.toml"
design = "eco/design_1_5.json"
patience = 3

[files]
synth = "build/eco5/synth/pyrite_aci.v"
def = "build/eco5/flow/results/ihp-sg13g2/pyrite_aci/eco/6_final.def"
gds = "build/eco5/flow/results/ihp-sg13g2/pyrite_aci/eco/6_final_fill.gds"

# the release 1.4 layout that the change starts from; the except list is written by make eco5-frozen
[frozen]
start = "build/eco4/flow/results/ihp-sg13g2/pyrite_aci/eco/6_final.def"
keep = ["pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "the change removes the cells of the old cones that only its changed registers used, adds its new registers as clock sinks on new leaves and on existing leaf nets, moves some of the earlier changes' clock leaves in its clock step, and the routed repair and the repair stage size and move some old drivers of new loads; each is listed by name, as make eco5-frozen writes it"
except = [
]

[[mode]]
name = "func"
sdc = ["build/eco5/tree/constraints/pyrite_aci.sdc"]

[[mode]]
name = "shift"
sdc = ["build/eco5/tree/constraints/pyrite_aci_shift.sdc"]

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
