#!/usr/bin/env python3

import argparse
import os
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

HERE = Path(__file__).resolve().parent
PDK_ROOT = Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
CHAINS = 16

KIT_MODELS = [
    "ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v",
    "ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v",
    "ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
    "ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v",
]

# the stitch step prints one line with every chain's length
STITCH_LINE = re.compile(r"^scan: (\d+) chains, lengths \{([\d ]+)\}")

# full scan: every flop is a scan flop, and every scan flop is in a chain
SCAN_FLOP = re.compile(r"^\s*sg13g2_sdf\w+\s")
PLAIN_STATE = re.compile(r"^\s*sg13g2_(df\w+|dl[hl]\w+)\s")


def stitch_lengths(log_path):
    if not Path(log_path).is_file():
        sys.exit(f"stitch log {log_path} is missing")
    found = []
    for line in Path(log_path).read_text(errors="replace").splitlines():
        match = STITCH_LINE.match(line)
        if match:
            found.append([int(word) for word in match.group(2).split()])
    if not found:
        sys.exit(f"{log_path}: no chain lengths from the stitch step")
    return found[-1]


def flop_census(netlist):
    scan = 0
    plain = 0
    with open(netlist, errors="replace") as text:
        for line in text:
            if SCAN_FLOP.match(line):
                scan += 1
            elif PLAIN_STATE.match(line):
                plain += 1
    return scan, plain


def write_file_list(folder, netlist):
    lines = ["+define+FUNCTIONAL"]
    for model in KIT_MODELS:
        path = PDK_ROOT / model
        if not path.is_file():
            sys.exit(f"kit model {path} is missing")
        lines.append(f"-v {path}")
    lines.append(str(netlist))
    lines.append(str(HERE / "scan_sim_tb.sv"))
    (folder / "files.f").write_text("\n".join(lines) + "\n")


def simulate(template, folder, plusargs, log_path, timeout):
    command = shlex.split(template.format(folder=folder, top="scan_sim_tb")) + plusargs
    start = time.monotonic()
    with open(log_path, "w") as log:
        log.write("# " + " ".join(command) + "\n")
        log.flush()
        try:
            status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT,
                                    stdin=subprocess.DEVNULL, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            status = "timeout"
        log.write(f"# exit {status}, {time.monotonic() - start:.0f} s\n")
    return status


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--simulate", required=True,
                        help="simulator command template with {folder} and {top}")
    parser.add_argument("--out", required=True, help="run folder")
    parser.add_argument("--netlist", required=True, help="stitched netlist of the top")
    lengths = parser.add_mutually_exclusive_group(required=True)
    lengths.add_argument("--stitch-log", help="log of the stitch step, for the chain lengths")
    lengths.add_argument("--lengths", help="chain lengths, comma separated")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds")
    args = parser.parse_args()

    netlist = Path(args.netlist).resolve()
    if not netlist.is_file():
        sys.exit(f"netlist {netlist} is missing")
    if args.stitch_log:
        expected = stitch_lengths(args.stitch_log)
    else:
        expected = [int(word) for word in args.lengths.split(",")]
    if len(expected) != CHAINS:
        sys.exit(f"{len(expected)} chain lengths given, {CHAINS} needed")
    print("chain lengths: " + " ".join(str(length) for length in expected))
    scan, plain = flop_census(netlist)
    print(f"netlist: {scan} scan flops, {sum(expected)} in chains, {plain} flops or latches without scan")
    census_ok = scan == sum(expected) and plain == 0

    folder = Path(os.path.abspath(args.out))
    folder.mkdir(parents=True, exist_ok=True)
    write_file_list(folder, netlist)
    plusargs = [f"+seed={args.seed}"]
    plusargs += [f"+chain_length_{chain}={length}" for chain, length in enumerate(expected)]

    log_path = folder / "scan_sim.log"
    status = simulate(args.simulate, folder, plusargs, log_path, args.timeout)
    lines = [line.rstrip() for line in log_path.read_text(errors="replace").splitlines()]
    passed = [line for line in lines if re.match(r"^chain \d+: \d+ flops, pass$", line)]
    results = [line for line in lines if line.startswith("SCAN SIM ")]
    for line in lines:
        if re.search(r"chain \d+: .*expected", line) or line.startswith("SCAN SIM"):
            print(line)
    if not census_ok:
        print("scan shift simulation: FAIL (the chains do not hold every flop of the netlist)")
        return 1
    if status == 0 and results == ["SCAN SIM PASS"] and len(passed) == CHAINS:
        print(f"scan shift simulation: {CHAINS} chains pass")
        return 0
    print(f"scan shift simulation: FAIL ({len(passed)} of {CHAINS} chains pass, "
          f"simulator exit {status}, see {log_path})")
    return 1


if __name__ == "__main__":
    sys.exit(main())
