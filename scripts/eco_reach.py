#!/usr/bin/env python3
"""Which slot-matching cases of release 1.1 a workload reaches, read from the patched RTL.

prepare TREE OUT: copies the patched tree's rtl into OUT, adds prints at the matcher's
decisions to its locator (this copy serves the measurement only and is never built into the
block), and writes OUT/files_ihp.f with absolute paths.

report LOG: counts, from a simulation log of that copy, the matches where release 1.1 took
another carrier than the first one in list order within 8 carriers of the slot (where release
1.0's rule and 1.1's differ, design review R29), the carriers kept from a slot because one
within 8 carriers was active or assigned before them at the same window end (two located
carriers under 8 apart, R28), those kept at 8 to 16 carriers, and the slots released by the
spacing step. It fails when the log holds no print or a print it cannot read, and when a count
of R28 or R29 is zero.
"""

import os
import shutil
import sys

# the matcher's state codes, in the order of its enumeration
DECIDE, SPACING_CHECK, ASSIGN_CLEAR = 4, 11, 12

PROBE = f"""
    // matching decisions, printed for the reach measurement only
    always @(posedge clk) begin
        if (u_match.state == 4'd{DECIDE} && u_match.found) begin
            int first;
            int first_wide;
            logic [19:0] separation;
            logic [18:0] x;
            first = -1;
            first_wide = -1;
            x = u_match.x_read[19 * u_match.found_slot +: 19];
            for (int t = 15; t >= 0; t--) begin
                separation = {{1'b0, u_match.position[19 * t +: 19]}} - {{1'b0, x}};
                if (u_match.located[t] && !u_match.matched[t]
                        && (separation[19] ? (separation >= 20'hffe00) : (separation <= 20'd512))) begin
                    first = t;
                end
                if (u_match.located[t] && !u_match.matched[t]
                        && (separation[19] ? (separation >= 20'hffc00) : (separation <= 20'd1024))) begin
                    first_wide = t;
                end
            end
            $display("REACH match channel %0d slot %0d carrier %0d first %0d distance %0d first16 %0d",
                     u_match.channel, u_match.found_slot, u_match.found_index, first, u_match.found_distance, first_wide);
        end
        if (u_match.state == 4'd{ASSIGN_CLEAR} && u_match.hit) begin
            $display("REACH kept channel %0d carrier %0d distance %0d", u_match.channel, u_match.m1_index, u_match.distance);
        end
        if (u_match.state == 4'd{SPACING_CHECK} && u_match.hit) begin
            $display("REACH spacing channel %0d slot %0d distance %0d", u_match.channel, u_match.slot, u_match.distance);
        end
    end
"""


def fail(text):
    print(f"eco_reach: {text}")
    sys.exit(1)


def prepare(tree, out):
    if os.path.exists(out):
        shutil.rmtree(out)
    shutil.copytree(os.path.join(tree, "rtl"), os.path.join(out, "rtl"))
    path = os.path.join(out, "rtl", "aci_locator.sv")
    text = open(path).read()
    end = text.rstrip().rfind("endmodule")
    if end < 0:
        fail(f"{path}: no endmodule")
    open(path, "w").write(text[:end] + PROBE + text[end:])
    listed = []
    for line in open(os.path.join(tree, "rtl", "files_ihp.f")):
        listed += [os.path.abspath(os.path.join(out, word)) for word in line.split("//")[0].split()]
    if not listed:
        fail("the copy's file list is empty")
    open(os.path.join(out, "files_ihp.f"), "w").write("\n".join(listed) + "\n")


def report(log):
    if not os.path.isfile(log):
        fail(f"{log} is missing")
    matches = other_choice = kept_near = kept_far = spacing = 0
    for line in open(log, errors="replace"):
        if not line.startswith("REACH "):
            continue
        words = line.split()
        try:
            if words[1] == "match":
                matches += 1
                carrier, first = int(words[7]), int(words[9])
                other_choice += first not in (-1, carrier)
            elif words[1] == "kept":
                if int(words[7]) <= 512:
                    kept_near += 1
                else:
                    kept_far += 1
            elif words[1] == "spacing":
                spacing += 1
            else:
                fail(f"unread line: {line.strip()}")
        except (IndexError, ValueError):
            fail(f"unread line: {line.strip()}")
    if matches == 0:
        fail(f"{log}: no match printed")
    print(f"matches: {matches}; another carrier than the first in list order within 8 carriers (R29): {other_choice}")
    print(f"carriers kept from a slot by one within 8 carriers (R28): {kept_near}; at 8 to 16 carriers: {kept_far}")
    print(f"slots released by the spacing step: {spacing}")
    if other_choice == 0 or kept_near == 0:
        fail("the workload does not reach both cases")
    print("ECO REACH PASS")


if __name__ == "__main__":
    if len(sys.argv) == 4 and sys.argv[1] == "prepare":
        prepare(sys.argv[2], sys.argv[3])
    elif len(sys.argv) == 3 and sys.argv[1] == "report":
        report(sys.argv[2])
    else:
        fail("usage: eco_reach.py prepare TREE OUT | report LOG")
