#!/usr/bin/env python3

import os
import re
import shutil
import sys
from collections import Counter, defaultdict

GUARD_PROBE = """
    // subtraction guard decisions, printed for the reach measurement only
    always @(posedge clk) begin
        if (write_state && !fine) begin
            if (strike) begin
                $display("REACH guard strike %m channel %0d x %0.3f row %0d", channel, $itor(x) / 4096.0, row);
            end
            if (stopped && !ctx_pass[channel]) begin
                $display("REACH guard stop %m channel %0d x %0.3f row %0d", channel, $itor(x) / 4096.0, row);
            end
            if (stopped && !strike && settle == 3'd6) begin
                $display("REACH guard resume %m channel %0d x %0.3f row %0d", channel, $itor(x) / 4096.0, row);
            end
            if (!gradient && complete_bank[channel] && ctx_pass[channel]) begin
                $display("REACH guard clear %m channel %0d x %0.3f row %0d", channel, $itor(x) / 4096.0, row);
            end
            if (drop) begin
                $display("REACH guard restart %m channel %0d x %0.3f row %0d", channel, $itor(x) / 4096.0, row);
            end
        end
    end
"""

MATCH_PROBE = """
    // power test and step d decisions, printed for the reach measurement only. A pair that the power
    // test rejects is printed once per window end, although every pass of step b compares it
    logic [15:0] reach_rejected [NUM_SLOTS];

    always @(posedge clk) begin
        if (state == WAIT && write_allowed) begin
            for (int s = 0; s < NUM_SLOTS; s++) begin
                reach_rejected[s] <= '0;
            end
        end
        if (state == MATCH && hit && (stronger || weaker) && !reach_rejected[slot][m1_index]) begin
            reach_rejected[slot][m1_index] <= 1'b1;
            $display("REACH match reject channel %0d slot %0d carrier %0d level %0d power %0d",
                     channel, slot, m1_index, m1_level, slot_level);
        end
        if (state == ASSIGN_WRITE && !blocking && write_any) begin
            if (claim) begin
                $display("REACH match in_place channel %0d slot %0d carrier %0d level %0d power %0d",
                         channel, claim_slot, m1_index, m1_level, level_read[8*claim_slot +: 8]);
            end else if (found || (replace && closer)) begin
                $display("REACH match replace channel %0d slot %0d carrier %0d level %0d power %0d",
                         channel, write_slot, m1_index, m1_level, level_read[8*write_slot +: 8]);
            end else begin
                $display("REACH match assign channel %0d slot %0d carrier %0d level %0d power %0d",
                         channel, write_slot, m1_index, m1_level, 0);
            end
        end
        if (state == ASSIGN_RELEASE) begin
            $display("REACH match release channel %0d slot %0d carrier %0d level %0d power %0d",
                     channel, release_slot, m1_index, m1_level, level_read[8*release_slot +: 8]);
        end
    end
"""

FRAME_PROBE = """
    // frame counter decisions at counted symbol ends, printed for the reach measurement only
    always @(posedge clk) begin
        if (end_event && frame_on) begin
            if (frame_restart) begin
                $display("REACH frame restart channel %0d frame %0d position %0d", cur_channel, cur_frame, frame_next);
            end
            if (dense_third) begin
                $display("REACH frame third channel %0d frame %0d position %0d", cur_channel, cur_frame, frame_next);
            end
            if (dense_rise && count_closing && frame_count == cur_frame) begin
                $display("REACH frame closing channel %0d frame %0d position %0d", cur_channel, cur_frame, frame_next);
            end
            if (frame_next == 9'd0) begin
                $display("REACH frame start channel %0d frame %0d position %0d", cur_channel, cur_frame, frame_next);
            end
        end
    end
"""

# module file, probe, and the names of release 1.2 that the probe reads
PROBES = (
    ("aci_slot_update.sv", GUARD_PROBE, ("strike", "stopped", "drop", "row", "ctx_pass", "write_state")),
    ("aci_locator_match.sv", MATCH_PROBE, ("stronger", "weaker", "blocking", "replace", "claim", "claim_slot",
                                           "release_slot", "ASSIGN_RELEASE", "level_read")),
    ("aci_input.sv", FRAME_PROBE, ("dense_third", "dense_rise", "count_closing", "frame_restart", "frame_next")),
)

EVENTS = {
    "guard": ("strike", "stop", "resume", "clear", "restart"),
    "match": ("reject", "in_place", "replace", "assign", "release"),
    "frame": ("restart", "third", "closing", "start"),
}

FIELDS = {
    "guard": (("channel", int), ("x", float), ("row", int)),
    "match": (("channel", int), ("slot", int), ("carrier", int), ("level", int), ("power", int)),
    "frame": (("channel", int), ("frame", int), ("position", int)),
}

SLOT = re.compile(r"g_slot\[(\d+)\]")


def fail(text):
    print(f"{os.path.splitext(os.path.basename(sys.argv[0]))[0]}: {text}")
    sys.exit(1)


# a file that takes several probes takes them in turn, each before its endmodule
def prepare(tree, out, probes=PROBES, release="1.2"):
    if os.path.exists(out):
        shutil.rmtree(out)
    shutil.copytree(os.path.join(tree, "rtl"), os.path.join(out, "rtl"))
    for name, probe, needed in probes:
        path = os.path.join(out, "rtl", name)
        text = open(path).read()
        missing = [word for word in needed if not re.search(rf"\b{word}\b", text)]
        if missing:
            fail(f"{path} has no {', '.join(missing)}, so it is not release {release}'s")
        end = text.rstrip().rfind("endmodule")
        if end < 0:
            fail(f"{path}: no endmodule")
        open(path, "w").write(text[:end] + probe + text[end:])
    listed = []
    for line in open(os.path.join(tree, "rtl", "files_ihp.f")):
        listed += [os.path.abspath(os.path.join(out, word)) for word in line.split("//")[0].split()]
    if not listed:
        fail("the copy's file list is empty")
    open(os.path.join(out, "files_ihp.f"), "w").write("\n".join(listed) + "\n")


def read_line(line, events=EVENTS, fields_of=FIELDS, placed=("guard",)):
    words = line.split()
    unit, event = words[1], words[2]
    if event not in events.get(unit, ()):
        raise ValueError
    rest = words[3:]
    place = None
    if unit in placed:
        place = rest.pop(0)
        if not SLOT.search(place):
            raise ValueError
    fields = fields_of[unit]
    if len(rest) != 2 * len(fields):
        raise ValueError
    values = {}
    for (name, kind), key, value in zip(fields, rest[0::2], rest[1::2]):
        if key != name:
            raise ValueError
        values[name] = kind(value)
    return unit, event, place, values


# counts of every event, the guard's events of each slot, and the frame starts of each channel
def tally(log, events=EVENTS, fields_of=FIELDS, placed=("guard",)):
    if not os.path.isfile(log):
        fail(f"{log} is missing")
    counts = Counter()
    slots = defaultdict(list)
    frame_starts = Counter()
    for line in open(log, errors="replace"):
        if not line.startswith("REACH "):
            continue
        try:
            unit, event, place, values = read_line(line, events, fields_of, placed)
        except (IndexError, KeyError, ValueError):
            fail(f"unread line: {line.strip()}")
        counts[unit, event] += 1
        if unit == "guard":
            slot = int(SLOT.search(place).group(1))
            slots[values["channel"], slot].append((event, values["x"]))
        if unit == "frame" and event == "start":
            frame_starts[values["channel"]] += 1
    if not counts:
        fail(f"{log}: no print")
    return counts, slots, frame_starts


# prints release 1.2's counts and returns what the workload missed of its cases
def release_1_2(counts, slots, frame_starts):
    for unit, events in EVENTS.items():
        print(f"{unit}: " + ", ".join(f"{event} {counts[unit, event]}" for event in events))
    print("frame starts by channel: " + (", ".join(f"{channel}: {count}" for channel, count in
                                                   sorted(frame_starts.items())) or "none"))
    for (channel, slot), events in sorted(slots.items()):
        shown = " ".join(f"{event}@{x:.3f}" for event, x in events if event != "strike")
        strikes = sum(event == "strike" for event, _ in events)
        print(f"  channel {channel} slot {slot}: {strikes} strikes; {shown or 'no stop'}")

    needed = (
        (counts["guard", "stop"], "no slot was stopped by the subtraction guard"),
        (counts["guard", "restart"], "no slot was restarted by the subtraction guard"),
        (counts["match", "replace"] + counts["match", "in_place"], "no carrier replaced a slot or was matched in place"),
        (counts["frame", "third"], "no frame counter was aligned by a third dense symbol in a row"),
        (counts["frame", "closing"], "no frame counter took a dense closing symbol as the frame's last"),
    )
    return [text for count, text in needed if count == 0]


def report(log):
    missing = release_1_2(*tally(log))
    for text in missing:
        print(f"  {text}")
    if missing:
        fail("the workload does not reach release 1.2's cases")
    print("ECO2 REACH PASS")


if __name__ == "__main__":
    if len(sys.argv) == 4 and sys.argv[1] == "prepare":
        prepare(sys.argv[2], sys.argv[3])
    elif len(sys.argv) == 3 and sys.argv[1] == "report":
        report(sys.argv[2])
    else:
        fail("usage: eco2_reach.py prepare TREE OUT | report LOG")
