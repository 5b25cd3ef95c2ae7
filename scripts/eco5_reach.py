#!/usr/bin/env python3

import sys

sys.dont_write_bytecode = True
import eco2_reach  # noqa: E402
import eco4_reach  # noqa: E402
from eco2_reach import fail  # noqa: E402

GUARD_PROBE = """
    // guard decisions of release 1.5, printed for the reach measurement only
    always @(posedge clk) begin
        if (write_state && !fine && strike && !ctx_pass[channel] && !large_strike && level >= 6'(own_level)) begin
            if (ctx_doubt[channel]) begin
                $display("REACH doubt octave_stop %m channel %0d x %0.3f row %0d", channel, $itor(x) / 4096.0, row);
            end else begin
                $display("REACH doubt octave_pass %m channel %0d x %0.3f row %0d", channel, $itor(x) / 4096.0, row);
            end
        end
        if (write_state && !fine && strike && !ctx_pass[channel] && !large_strike && ctx_doubt[channel] && row == 3'd0) begin
            $display("REACH doubt weak_help %m channel %0d x %0.3f row %0d", channel, $itor(x) / 4096.0, row);
        end
        if (write_state && !fine && ctx_pass[channel] && gradient && !strike && !helps) begin
            $display("REACH doubt count_back %m channel %0d x %0.3f row %0d", channel, $itor(x) / 4096.0, row);
        end
    end
"""

# module file, probe, and the names of release 1.5 that the probe reads
PROBES = (
    ("aci_slot_update.sv", GUARD_PROBE, ("ctx_doubt", "helps", "own_level", "level")),
)

EVENTS = {
    "doubt": ("octave_pass", "octave_stop", "weak_help", "count_back"),
}

FIELDS = {
    "doubt": (("channel", int), ("x", float), ("row", int)),
}

PLACED = ("guard", "vote", "near", "strike", "doubt")

NEEDED = (
    ("1.5", "doubt", "octave_pass", "no strike beyond 2^msb(P) and within P left a slot subtracting"),
    ("1.5", "doubt", "weak_help", "no strike after an update without a strike that helped too little stopped a slot"),
    ("1.5", "doubt", "count_back", "no update of a stopped slot without a strike set its count back"),
)


def prepare(tree, out):
    eco2_reach.prepare(tree, out, eco2_reach.PROBES + eco4_reach.PROBES + PROBES, release="1.5")


def report(log):
    events = {**eco2_reach.EVENTS, **eco4_reach.EVENTS, **EVENTS}
    fields = {**eco2_reach.FIELDS, **eco4_reach.FIELDS, **FIELDS}
    counts, slots, frame_starts = eco2_reach.tally(log, events, fields, PLACED)
    missing = eco2_reach.release_1_2(counts, slots, frame_starts)

    for unit, names in {**eco4_reach.EVENTS, **EVENTS}.items():
        print(f"{unit}: " + ", ".join(f"{event} {counts[unit, event]}" for event in names))
    needed = eco4_reach.NEEDED + NEEDED
    missing += [f"{text} (release {release})" for release, unit, event, text in needed if counts[unit, event] == 0]
    for text in missing:
        print(f"  {text}")
    if missing:
        fail("the workload does not reach the cases of releases 1.2 to 1.5")
    print("ECO5 REACH PASS")


if __name__ == "__main__":
    if len(sys.argv) == 4 and sys.argv[1] == "prepare":
        prepare(sys.argv[2], sys.argv[3])
    elif len(sys.argv) == 3 and sys.argv[1] == "report":
        report(sys.argv[2])
    else:
        fail("usage: eco5_reach.py prepare TREE OUT | report LOG")
