#!/usr/bin/env python3

import argparse
import re
import sys
from pathlib import Path

UNKNOWN = re.compile(r"[xXzZ]")
SHOWN = 10


def read_stream(path):
    lines = Path(path).read_text().splitlines()
    if not lines:
        raise ValueError(f"{path} is empty")
    header = lines[0].split()
    rows = []
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split()
        if len(fields) != len(header):
            raise ValueError(f"{path}:{number}: {len(fields)} fields where the header has {len(header)}")
        if int(fields[0]) != len(rows):
            raise ValueError(f"{path}:{number}: cycle {fields[0]} out of sequence")
        rows.append(fields[1:])
    return header, rows


def compare_stream(name, reference_path, candidate_path, expected):
    reference_header, reference = read_stream(reference_path)
    candidate_header, candidate = read_stream(candidate_path)
    if reference_header != candidate_header:
        raise ValueError(f"{name}: the two streams have different columns")
    ports = reference_header[1:]
    failures = []
    if expected is not None and len(reference) != expected:
        failures.append(f"{name}: reference holds {len(reference)} cycles, {expected} expected")
    if len(reference) != len(candidate):
        failures.append(f"{name}: reference holds {len(reference)} cycles, candidate {len(candidate)}")
    if not reference:
        failures.append(f"{name}: no cycles recorded")

    compared = min(len(reference), len(candidate))
    mismatches = 0
    unknown = 0
    for cycle in range(compared):
        ours, theirs = reference[cycle], candidate[cycle]
        if any(UNKNOWN.search(value) for value in ours + theirs):
            unknown += 1
        if ours != theirs:
            mismatches += 1
            if mismatches <= SHOWN:
                differing = [f"{port} {a} / {b}" for port, a, b in zip(ports, ours, theirs) if a != b]
                print(f"  {name} cycle {cycle}: " + ", ".join(differing))
    print(f"{name}: {compared} cycles compared, {mismatches} mismatches, {unknown} with unknown values")
    if mismatches:
        failures.append(f"{name}: {mismatches} mismatching cycles")
    if unknown:
        failures.append(f"{name}: {unknown} cycles hold x or z")
    return failures


def compare(reference_stem, candidate_stem, core_cycles):
    failures = []
    for name, suffix, expected in (("core_clk stream", "_core.txt", core_cycles),
                                   ("ring_clk stream", "_ring.txt", None)):
        try:
            failures += compare_stream(name, reference_stem + suffix, candidate_stem + suffix, expected)
        except (OSError, ValueError) as error:
            failures.append(str(error))
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reference", help="stream stem of the reference run (STEM_core.txt, STEM_ring.txt)")
    parser.add_argument("candidate", help="stream stem of the candidate run")
    parser.add_argument("--cycles", type=int, default=200000, help="core_clk cycles expected")
    args = parser.parse_args()
    failures = compare(args.reference, args.candidate, args.cycles)
    for failure in failures:
        print(f"  {failure}")
    print("CROSS-KIT PASS" if not failures else "CROSS-KIT FAIL")
    return 0 if not failures else 1


if __name__ == "__main__":
    sys.exit(main())
