#!/usr/bin/env python3
"""Processing time of the window ends with and without mutant 12 of the 1.1 draw.

prepare TREE OUT: copies the patched tree's rtl, model, tb and tests into OUT/design and
OUT/mutant, puts the mutant into OUT/mutant (after a match the matcher's state goes to
RELEASE instead of MATCH) and, into both copies, prints at the locator's processing events.
These copies serve this measurement only and are never built into the block.

report OUT: reads the runs' logs in OUT/design/runs and OUT/mutant/runs, and prints, for each
copy, the runs passed, the latest end of the matcher, the earliest end of the table writes and
the release writes, all in core_clk cycles after the scan's last carrier, and whether the end
of processing and the output lines other than the prints agree. It fails on a missing or
unparsed log.
"""

import os
import shutil
import sys

DECIDE_MATCH = """                DECIDE: begin
                    if (found) begin
                        matched[found_index]     <= 1'b1;
                        slot_matched[found_slot] <= 1'b1;
                        found                    <= 1'b0;
                        state                    <= MATCH;"""
PROBE = """
    // processing events in core_clk cycles, printed for the mutant 12 timing measurement only
    int unsigned probe_cycle = 0;
    always @(posedge clk) begin
        probe_cycle <= probe_cycle + 1;
        if (e_scan) $display("PROBE %0d e_scan", probe_cycle);
        if (match_done) $display("PROBE %0d match_done", probe_cycle);
        if (table_done) $display("PROBE %0d table_done", probe_cycle);
        if (busy & table_finished & match_finished) $display("PROBE %0d busy_fall", probe_cycle);
        if (u_match.lw_valid & u_match.lw_release) $display("PROBE %0d release %0d %0d", probe_cycle, u_match.lw_channel, u_match.lw_slot);
    end
"""


def fail(text):
    print(f"mutant_timing: {text}")
    sys.exit(1)


def prepare(tree, out):
    if os.path.exists(out):
        shutil.rmtree(out)
    for copy in ("design", "mutant"):
        for part in ("rtl", "model", "tb", "tests"):
            shutil.copytree(os.path.join(tree, part), os.path.join(out, copy, part))
        path = os.path.join(out, copy, "rtl", "aci_locator.sv")
        text = open(path).read()
        end = text.rstrip().rfind("endmodule")
        if end < 0:
            fail(f"{path}: no endmodule")
        open(path, "w").write(text[:end] + PROBE + text[end:])
    path = os.path.join(out, "mutant", "rtl", "aci_locator_match.sv")
    text = open(path).read()
    if text.count(DECIDE_MATCH) != 1:
        fail(f"{path}: the DECIDE branch to MATCH is not found once")
    open(path, "w").write(text.replace(DECIDE_MATCH, DECIDE_MATCH.replace("<= MATCH;", "<= RELEASE;")))


def read_run(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    lines = open(path).read().splitlines()
    probes = [line.split() for line in lines if line.startswith("PROBE ")]
    others = [line for line in lines if not line.startswith("PROBE ")]
    passed = any(line.strip() == "BENCH PASS" for line in others) and not any("BENCH FAIL" in line for line in others)
    windows = []
    releases = 0
    scan = match = table = None
    for fields in probes:
        if len(fields) < 3 or not fields[1].isdigit():
            fail(f"{path}: unparsed line {' '.join(fields)}")
        time, event = int(fields[1]), fields[2]
        if event == "e_scan":
            scan, match, table = time, None, None
        elif event == "match_done":
            match = time
        elif event == "table_done":
            table = time
        elif event == "busy_fall":
            if scan is None or match is None or table is None:
                fail(f"{path}: processing ends at {time} without its scan, matcher or table end")
            windows.append((match - scan, table - scan, time - scan))
        elif event == "release":
            releases += 1
        else:
            fail(f"{path}: unknown event {event}")
    # warnings name the copy's own path
    copy = os.path.basename(os.path.dirname(os.path.dirname(os.path.abspath(path))))
    others = [line.replace(f"/{copy}/", "/COPY/") for line in others]
    return passed, windows, releases, others


def report(out):
    runs = sorted(name for name in os.listdir(os.path.join(out, "design", "runs")) if name.endswith(".log"))
    if not runs:
        fail("no run logs")
    results = {}
    for copy in ("design", "mutant"):
        results[copy] = {name: read_run(os.path.join(out, copy, "runs", name)) for name in runs}
    for copy in ("design", "mutant"):
        windows = [w for r in results[copy].values() for w in r[1]]
        if not windows:
            fail(f"{copy}: no window end was processed")
        passed = sum(1 for r in results[copy].values() if r[0])
        print(f"{copy}: {passed} of {len(runs)} runs passed, {len(windows)} window ends, "
              f"latest matcher end {max(w[0] for w in windows):.0f}, earliest table end {min(w[1] for w in windows):.0f}, "
              f"latest processing end {max(w[2] for w in windows):.0f} cycles, release writes "
              + ", ".join(f"{name[:-4]} {results[copy][name][2]}" for name in runs if results[copy][name][2]))
    same_end = all([w[2] for w in results["design"][n][1]] == [w[2] for w in results["mutant"][n][1]] for n in runs)
    same_output = all(results["design"][n][3] == results["mutant"][n][3] for n in runs)
    print(f"end of processing the same in every window end: {'yes' if same_end else 'no'}")
    print(f"output lines other than the prints alike: {'yes' if same_output else 'no'}")


if __name__ == "__main__":
    if len(sys.argv) == 4 and sys.argv[1] == "prepare":
        prepare(sys.argv[2], sys.argv[3])
    elif len(sys.argv) == 3 and sys.argv[1] == "report":
        report(sys.argv[2])
    else:
        fail("usage: mutant_timing.py prepare TREE OUT | report OUT")
