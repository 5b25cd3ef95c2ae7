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
sys.dont_write_bytecode = True
sys.path.insert(0, str(HERE))
from compare import compare  # noqa: E402

PDK_ROOT = Path(os.environ.get("PDK_ROOT", "/opt/pdk"))

KIT_DEFINES = {
    "ihp": ["FUNCTIONAL"],
    "sky130": ["FUNCTIONAL", "UNIT_DELAY="],
}

KIT_MODELS = {
    "ihp": [
        "ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v",
        "ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v",
        "ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
        "ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v",
    ],
    "sky130": [
        "sky130A/libs.ref/sky130_fd_sc_hd/verilog/primitives.v",
        "sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v",
        "sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v",
    ],
}

# the sky130 memory model reports every access
MEMORY_TRACE = re.compile(r"^\s*\d+\s+(Reading|Writing)\s")


def design_sources(path):
    path = Path(path)
    if path.suffix != ".f":
        return [str(path.resolve())]
    sources = []
    for line in path.read_text().splitlines():
        line = re.sub(r"(//|#).*$", "", line)
        for word in line.split():
            if word.startswith("+incdir+"):
                sources.append("+incdir+" + str(Path(word[len("+incdir+"):]).resolve()))
            else:
                sources.append(str(Path(word).resolve()))
    return sources


def write_file_list(folder, kit, design):
    lines = [f"+define+{name}" for name in KIT_DEFINES[kit]]
    for model in KIT_MODELS[kit]:
        path = PDK_ROOT / model
        if not path.is_file():
            raise FileNotFoundError(f"kit model {path} is missing")
        lines.append(f"-v {path}")
    for source in design:
        if not Path(source.removeprefix("+incdir+")).exists():
            raise FileNotFoundError(f"design source {source} is missing")
    lines += design
    lines.append(str(HERE / "cross_kit_tb.sv"))
    (folder / "files.f").write_text("\n".join(lines) + "\n")


def simulate(template, folder, plusargs, timeout):
    command = shlex.split(template.format(folder=folder, top="cross_kit_tb")) + plusargs
    log_path = folder / "simulation.log"
    start = time.monotonic()
    traced = 0
    with open(log_path, "w") as log:
        log.write("# " + " ".join(command) + "\n")
        log.flush()
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                   stdin=subprocess.DEVNULL, text=True, errors="replace")
        try:
            for line in process.stdout:
                if MEMORY_TRACE.match(line):
                    traced += 1
                    continue
                log.write(line)
            status = process.wait(timeout=max(1, timeout - (time.monotonic() - start)))
        except subprocess.TimeoutExpired:
            process.kill()
            process.wait()
            status = "timeout"
        seconds = time.monotonic() - start
        log.write(f"# memory access lines dropped: {traced}\n")
        log.write(f"# exit {status}, {seconds:.0f} s\n")
    return status, seconds, log_path


def workload(log_path):
    found = {}
    for line in Path(log_path).read_text(errors="replace").splitlines():
        if line.startswith("WORKLOAD "):
            words = line.split()
            found[words[1]] = words[2:]
    return found


def workload_failures(found):
    failures = []
    try:
        table_valid = int(found["table_valid_seen"][0], 2)
        active = [int(value) for value in found["active_slot_reads"]]
        corrected = [int(value) for value in found["corrected_cells"]]
    except (KeyError, IndexError, ValueError):
        return ["the reference run reported no workload figures"]
    for channel in (0, 1):
        if not table_valid >> channel & 1:
            failures.append(f"channel {channel}: no window end reached a table write")
        if active[channel] == 0:
            failures.append(f"channel {channel}: no slot read back as active")
        if corrected[channel] == 0:
            failures.append(f"channel {channel}: no cell corrected, so no slot loop update took effect")
    return failures


def side(text):
    kit, _, path = text.partition("=")
    if kit not in KIT_MODELS or not path:
        raise argparse.ArgumentTypeError(f"expected KIT=PATH with KIT in {sorted(KIT_MODELS)}")
    return kit, path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--simulate", required=True,
                        help="simulator command template with {folder} and {top}")
    parser.add_argument("--out", required=True, help="run folder")
    parser.add_argument("--reference", type=side, required=True,
                        help="KIT=NETLIST, or KIT=FILES.f for the RTL with that kit's wrappers")
    parser.add_argument("--candidate", type=side, required=True, help="as --reference")
    parser.add_argument("--cycles", type=int, default=50000, help="core_clk cycles")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds per simulation")
    args = parser.parse_args()

    out = Path(os.path.abspath(args.out))
    failures = []
    stems = {}
    figures = {}
    for role, (kit, path) in (("reference", args.reference), ("candidate", args.candidate)):
        folder = out / role
        folder.mkdir(parents=True, exist_ok=True)
        for old in folder.glob("stream_*.txt"):
            old.unlink()
        try:
            write_file_list(folder, kit, design_sources(path))
        except (OSError, FileNotFoundError) as error:
            failures.append(f"{role}: {error}")
            continue
        stems[role] = str(folder / "stream")
        status, seconds, log_path = simulate(args.simulate, folder,
                                             [f"+stream={stems[role]}", f"+cycles={args.cycles}"],
                                             args.timeout)
        print(f"{role}: {kit} {path}, simulator exit {status} after {seconds:.0f} s, log {log_path}")
        figures[role] = workload(log_path)
        if status != 0:
            failures.append(f"{role}: simulation failed (exit {status}), see {log_path}")

    if "reference" in figures:
        for name, values in figures["reference"].items():
            print(f"reference workload: {name} {' '.join(values)}")
        failures += workload_failures(figures["reference"])
    if len(stems) == 2:
        failures += compare(stems["reference"], stems["candidate"], args.cycles)
    else:
        failures.append("no comparison, a simulation could not start")

    print("not compared: scan_out (the sky130 reference has no scan chains), timing (zero delay, "
          "no SDF), state inside the block that never reaches a port")
    for failure in failures:
        print(f"  {failure}")
    print("CROSS-KIT PASS" if not failures else "CROSS-KIT FAIL")
    return 0 if not failures else 1


if __name__ == "__main__":
    sys.exit(main())
