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


def design_sources(file_list):
    sources = []
    for line in Path(file_list).read_text().splitlines():
        line = re.sub(r"(//|#).*$", "", line)
        for word in line.split():
            if word.startswith("+incdir+"):
                sources.append("+incdir+" + str(Path(word[len("+incdir+"):]).resolve()))
            else:
                sources.append(str(Path(word).resolve()))
    return sources


def write_file_list(folder, kit, design, testbench):
    lines = [f"+define+{name}" for name in KIT_DEFINES[kit]]
    for model in KIT_MODELS[kit]:
        path = PDK_ROOT / model
        if not path.is_file():
            sys.exit(f"kit model {path} is missing")
        lines.append(f"-v {path}")
    lines += design
    lines.append(str(testbench))
    (folder / "files.f").write_text("\n".join(lines) + "\n")


def simulate(template, folder, top, plusargs, log_path, timeout):
    command = shlex.split(template.format(folder=folder, top=top)) + plusargs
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
        log.write(f"# memory access lines dropped: {traced}\n")
        log.write(f"# exit {status}, {time.monotonic() - start:.0f} s\n")
    return status


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--simulate", required=True,
                        help="simulator command template with {folder} and {top}")
    parser.add_argument("--out", required=True, help="run folder")
    parser.add_argument("--kit", choices=sorted(KIT_MODELS), required=True)
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--rtl", help="RTL file list")
    source.add_argument("--netlist", help="netlist of the top")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds")
    args = parser.parse_args()

    folder = Path(os.path.abspath(args.out))
    folder.mkdir(parents=True, exist_ok=True)
    if args.rtl:
        design = design_sources(args.rtl)
    else:
        design = [str(Path(args.netlist).resolve())]
    for path in design:
        path = path.removeprefix("+incdir+")
        if not Path(path).exists():
            sys.exit(f"design source {path} is missing")
    write_file_list(folder, args.kit, design, HERE / "reset_sim_tb.sv")

    log_path = folder / "reset_sim.log"
    status = simulate(args.simulate, folder, "reset_sim_tb", [], log_path, args.timeout)
    lines = [line.rstrip() for line in log_path.read_text(errors="replace").splitlines()]
    results = [line for line in lines if line.startswith("RESET SIM ")]
    for line in lines:
        if line.startswith(("X at ", "core samples", "unknown samples", "RESET SIM")):
            print(line)
    if status == 0 and results == ["RESET SIM PASS"]:
        print(f"reset simulation ({args.kit}, {'rtl' if args.rtl else 'netlist'}): pass")
        return 0
    print(f"reset simulation ({args.kit}, {'rtl' if args.rtl else 'netlist'}): FAIL "
          f"(simulator exit {status}, see {log_path})")
    return 1


if __name__ == "__main__":
    sys.exit(main())
