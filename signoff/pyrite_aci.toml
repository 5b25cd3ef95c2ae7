include = "signoff/pyrite_aci.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/synth/pyrite_aci.v"
def = "build/flow/results/ihp-sg13g2/pyrite_aci/base/6_final.def"
gds = "build/flow/results/ihp-sg13g2/pyrite_aci/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/pyrite_aci.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pyrite_aci_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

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
reason = "flops are swapped to scan flops after the floorplan and stitched after global placement"
