#!/usr/bin/env python3

import sys

sys.dont_write_bytecode = True
import eco2_reach  # noqa: E402
from eco2_reach import fail  # noqa: E402

VOTE_PROBE = """
    // fine-stage vote decisions, printed for the reach measurement only
    always @(posedge clk) begin
        if (busy && fine && !abort && step == 5'd4) begin
            if (held_valid[0] && held_valid[2] && !sign_clear
                    && (held_distance[5:0] == entries[19:14]) && (held_distance[17:12] == entries[59:54])) begin
                $display("REACH vote unclear %m channel %0d x %0.3f vote %0d inner %0d",
                         channel, $itor(x) / 4096.0, vote_next, sign_test);
            end
            if (beyond && left_outer && vote_start != -3'sd3) begin
                $display("REACH vote outer_left %m channel %0d x %0.3f vote %0d inner %0d",
                         channel, $itor(x) / 4096.0, vote_next, sign_test);
            end
            if (beyond && right_outer && vote_start != -3'sd3) begin
                $display("REACH vote outer_right %m channel %0d x %0.3f vote %0d inner %0d",
                         channel, $itor(x) / 4096.0, vote_next, sign_test);
            end
        end
    end
"""

NEAR_PROBE = """
    // placements whose near the partner's clearance or the reach decides, printed for the reach
    // measurement only
    always @(posedge clk) begin
        if (busy && fine && !abort && step == 5'd10 && !quiet && sure && offset > 12'd12 && !band_edge) begin
            if (partner_weak && offset <= 12'd128) begin
                $display("REACH near weak %m channel %0d x %0.3f offset %0d reach %0d",
                         channel, $itor(x) / 4096.0, offset, reach);
            end
            if (!partner_weak && offset <= 12'd128 && offset > 12'(reach)) begin
                $display("REACH near refused %m channel %0d x %0.3f offset %0d reach %0d",
                         channel, $itor(x) / 4096.0, offset, reach);
            end
            if (!partner_weak && !reach_open && offset <= 12'(reach)) begin
                $display("REACH near allowed %m channel %0d x %0.3f offset %0d reach %0d",
                         channel, $itor(x) / 4096.0, offset, reach);
            end
        end
        if (write_state && fine && step == FINE_LAST && skip) begin
            $display("REACH near skip %m channel %0d x %0.3f offset %0d reach %0d",
                     channel, $itor(x) / 4096.0, offset, reach);
        end
    end
"""

STRIKE_PROBE = """
    // first strikes of a subtracting slot, printed for the reach measurement only
    always @(posedge clk) begin
        if (write_state && !fine && strike && row == 3'd0 && !ctx_pass[channel]) begin
            if (large_strike) begin
                $display("REACH strike large %m channel %0d x %0.3f cancelling %0d",
                         channel, $itor(x) / 4096.0, keep);
            end else begin
                $display("REACH strike small %m channel %0d x %0.3f cancelling %0d",
                         channel, $itor(x) / 4096.0, keep);
            end
        end
    end
"""

INPUT_PROBE = """
    // starts beyond the last carrier and late cuts, printed for the reach measurement only
    always @(posedge clk) begin
        if (rst_n && start && !(carrier_q < start_last)) begin
            $display("REACH input beyond channel %0d carrier %0d gap %0d", channel_q, carrier_q, gap[channel_q]);
        end
        for (int c = 0; c < CHANNELS; c++) begin
            if (rst_n && cut_correct && cur_channel == c && !(member && channel_q == c) && gap[c] >= GAP_CUT) begin
                $display("REACH input cut_gap channel %0d carrier %0d gap %0d", c, carrier_q, gap[c]);
            end
        end
    end
"""

# module file, probe, and the names of release 1.4 that the probe reads
PROBES = (
    ("aci_slot_update.sv", VOTE_PROBE, ("sign_clear", "held_opposite", "left_outer", "right_outer", "beyond")),
    ("aci_slot_update.sv", NEAR_PROBE, ("partner_weak", "reach", "reach_open", "skip", "band_edge")),
    ("aci_slot_update.sv", STRIKE_PROBE, ("large_strike", "row", "keep")),
    ("aci_input.sv", INPUT_PROBE, ("start_last", "cut_correct", "GAP_CUT", "gap")),
)

EVENTS = {
    "vote": ("unclear", "outer_left", "outer_right"),
    "near": ("weak", "refused", "allowed", "skip"),
    "strike": ("small", "large"),
    "input": ("beyond", "cut_gap"),
}

FIELDS = {
    "vote": (("channel", int), ("x", float), ("vote", int), ("inner", int)),
    "near": (("channel", int), ("x", float), ("offset", int), ("reach", int)),
    "strike": (("channel", int), ("x", float), ("cancelling", int)),
    "input": (("channel", int), ("carrier", int), ("gap", int)),
}

PLACED = ("guard", "vote", "near", "strike")

NEEDED = (
    ("1.3", "vote", "unclear", "no sign test was skipped for a residual under the clear margin"),
    ("1.3", "near", "weak", "no weak partner was refused near at an offset over 12"),
    ("1.3", "near", "skip", "no restarted slot kept its placement without near"),
    ("1.3", "input", "beyond", "no symbol started at or beyond the last carrier"),
    ("1.3", "input", "cut_gap", "no late cut loaded the gap with G_CUT"),
    ("1.4", "vote", "outer_left", "no vote step came from a left outer pair"),
    ("1.4", "vote", "outer_right", "no vote step came from a right outer pair"),
    ("1.4", "near", "refused", "no near was refused by the reach"),
    ("1.4", "near", "allowed", "no near was allowed by the reach"),
    ("1.4", "strike", "small", "no small strike left a slot subtracting"),
    ("1.4", "strike", "large", "no large strike stopped a subtracting slot"),
)


def prepare(tree, out):
    eco2_reach.prepare(tree, out, eco2_reach.PROBES + PROBES, release="1.4")


def report(log):
    events = {**eco2_reach.EVENTS, **EVENTS}
    fields = {**eco2_reach.FIELDS, **FIELDS}
    counts, slots, frame_starts = eco2_reach.tally(log, events, fields, PLACED)
    missing = eco2_reach.release_1_2(counts, slots, frame_starts)

    for unit, names in EVENTS.items():
        print(f"{unit}: " + ", ".join(f"{event} {counts[unit, event]}" for event in names))
    missing += [f"{text} (release {release})" for release, unit, event, text in NEEDED if counts[unit, event] == 0]
    for text in missing:
        print(f"  {text}")
    if missing:
        fail("the workload does not reach the cases of releases 1.2 to 1.4")
    print("ECO4 REACH PASS")


if __name__ == "__main__":
    if len(sys.argv) == 4 and sys.argv[1] == "prepare":
        prepare(sys.argv[2], sys.argv[3])
    elif len(sys.argv) == 3 and sys.argv[1] == "report":
        report(sys.argv[2])
    else:
        fail("usage: eco4_reach.py prepare TREE OUT | report LOG")
