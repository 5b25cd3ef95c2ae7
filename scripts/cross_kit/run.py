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

# the requirement's workload, and the run that holds it and goes on until slots subtract
WORKLOAD_CYCLES = 50000
RUN_CYCLES = 200000

# release 1.2's cases start once the slots subtract, and channel 2's frames follow them
GUARD_RUN_CYCLES = 250000

# the fine cases' late cut and starts beyond the last carrier follow channel 2's frames
FINE_RUN_CYCLES = GUARD_RUN_CYCLES + 3700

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


# what the reference run reached, four values (channels 0 to 3) each but the ring's
REACH = (
    ("symbols_sent", "symbols sent"),
    ("window_ends", "window ends"),
    ("table_valid_seen", "table valid (STATUS)"),
    ("protocol_error_seen", "protocol error seen (STATUS)"),
    ("slots_assigned", "slots assigned"),
    ("slots_released", "slots released"),
    ("slots_tracking", "slots tracking"),
    ("slots_cancelling", "slots cancelling"),
    ("cancelling_reads", "read-backs with cancelling 1"),
    ("corrected_cells", "output cells changed by subtraction"),
    ("first_table_valid", "first table valid, core cycle"),
    ("first_assigned", "first slot active, core cycle"),
    ("first_tracking", "first slot tracking, core cycle"),
    ("first_cancelling", "first slot cancelling, core cycle"),
    ("ring_frames", "ring writes, reads, forwarded frames"),
)

# channels 0 and 1 run until their slots subtract, 2 and 3 have one symbol each
SETTLING_CHANNELS = (0, 1)
BROKEN_CHANNEL = 2


def channel_bits(word):
    return [word[-1 - channel] for channel in range(len(word))]


def reach_lines(found):
    lines = []
    for key, text in REACH:
        values = found.get(key, ["missing"])
        if key.endswith("_seen") and values:
            values = channel_bits(values[0])
        lines.append(f"  {text:40s} {' '.join(values)}")
    return lines


def workload_failures(found):
    try:
        counts = {key: [int(value) for value in found[key]] for key, _ in REACH if not key.endswith("_seen")}
        table_valid = int(found["table_valid_seen"][0], 2)
        protocol_error = int(found["protocol_error_seen"][0], 2)
    except (KeyError, IndexError, ValueError):
        return ["the reference run reported no workload figures"]
    if any(len(values) != (3 if key == "ring_frames" else 4) for key, values in counts.items()):
        return ["the reference run reported workload figures of the wrong length"]

    failures = []
    needed = (
        ("window_ends", "no window end"),
        ("slots_assigned", "no slot read back as active"),
        ("slots_tracking", "no slot read back as tracking"),
        ("slots_cancelling", "no slot read back as cancelling"),
        ("corrected_cells", "no output cell changed, so no slot subtracted"),
    )
    for channel in SETTLING_CHANNELS:
        if not table_valid >> channel & 1:
            failures.append(f"channel {channel}: no window end reached a table write")
        for key, text in needed:
            if counts[key][channel] == 0:
                failures.append(f"channel {channel}: {text}")
        for key, text in (("first_table_valid", "table valid"), ("first_assigned", "slot assignment")):
            if not 0 <= counts[key][channel] <= WORKLOAD_CYCLES:
                failures.append(f"channel {channel}: no {text} read back within the first {WORKLOAD_CYCLES} cycles")
    if not protocol_error >> BROKEN_CHANNEL & 1:
        failures.append(f"channel {BROKEN_CHANNEL}: the out-of-order cell set no protocol error flag")
    writes, reads, _ = counts["ring_frames"]
    if writes == 0 or reads == 0:
        failures.append("no ring write or no ring read-back was answered")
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
    parser.add_argument("--cycles", type=int, help=f"core_clk cycles, {RUN_CYCLES} by default, "
                        f"{GUARD_RUN_CYCLES} with --guard-cases and {FINE_RUN_CYCLES} with --fine-cases")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds per simulation")
    parser.add_argument("--close-tones", action="store_true",
                        help="add release 1.1's close-tone pairs on channel 1 to the workload")
    parser.add_argument("--guard-cases", action="store_true",
                        help="add release 1.2's cases to the workload: drift, switch-off and steps of tracked "
                             "tones, a stronger tone beside a tracked one, frames with closing symbols on channel 2")
    parser.add_argument("--fine-cases", action="store_true",
                        help="add the cases of releases 1.3 and 1.4 to the workload: tones beyond a continual pilot "
                             "as seen from their slots, a tone that falls by 8 dB and one that switches off, a "
                             "late cut and starts beyond the last carrier")
    parser.add_argument("--resume-cases", action="store_true",
                        help="add the guard cases of release 1.5: a subtracting tone that steps by 0.688 carrier in "
                             "place of one that switches off, and one that falls to 0.52 and then 0.3 of its level in place of 8 dB")
    args = parser.parse_args()
    if args.resume_cases and not (args.guard_cases and args.fine_cases):
        parser.error("--resume-cases changes cases of --guard-cases and --fine-cases, so it needs both")
    if args.fine_cases and not args.guard_cases:
        parser.error("--fine-cases runs on the timeline of --guard-cases, so it needs that option too")
    if args.cycles is None:
        args.cycles = RUN_CYCLES
        if args.guard_cases:
            args.cycles = FINE_RUN_CYCLES if args.fine_cases else GUARD_RUN_CYCLES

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
                                             [f"+stream={stems[role]}", f"+cycles={args.cycles}"]
                                             + (["+close_tones"] if args.close_tones else [])
                                             + (["+guard_cases"] if args.guard_cases else [])
                                             + (["+fine_cases"] if args.fine_cases else [])
                                             + (["+resume_cases"] if args.resume_cases else []),
                                             args.timeout)
        print(f"{role}: {kit} {path}, simulator exit {status} after {seconds:.0f} s, log {log_path}")
        figures[role] = workload(log_path)
        if status != 0:
            failures.append(f"{role}: simulation failed (exit {status}), see {log_path}")

    if "reference" in figures:
        print("reached on the reference run, channels 0 to 3:")
        print("\n".join(reach_lines(figures["reference"])))
        failures += workload_failures(figures["reference"])
        if "candidate" in figures and figures["candidate"] != figures["reference"]:
            failures.append("the two runs report different workload figures")
    print(f"run length: {args.cycles} core_clk cycles. The port deliverable names a workload of "
          f"{WORKLOAD_CYCLES} cycles, and within its first {WORKLOAD_CYCLES} cycles this run reaches window "
          f"ends, table writes and slot assignments on channels 0 and 1 and its symbols of channels 2 and 3. "
          f"It goes on because a slot subtracts only once its fine stage has placed the tone and its loop "
          f"has settled, 13 symbols of its channel after the assignment in this run, and every symbol takes "
          f"at least 4,109 cycles.")
    if args.guard_cases:
        print("release 1.2's cases change tracked tones from symbol 19 of channels 0 and 1, two symbols after "
              "their slots first subtract, and the subtraction guard needs up to four updates of a slot to stop "
              "and restart it. Channel 2's five frame symbols follow.")
    if args.resume_cases:
        print("release 1.5's cases step the tone at 1700.55 by 0.688 carrier at symbol 19 in place of switching it "
              "off, and lower the tone at 2103.26 to 0.52 and 0.3 of its level at symbols 19 and 20 in place of its "
              "fall of 8 dB at 17.")
    if args.fine_cases:
        print("the fine cases add three tones beside continual pilots and lower a fourth from the start; one "
              "subtracting tone falls" + (" as above" if args.resume_cases else " by 8 dB at symbol 17")
              + " and another switches off at symbol 16. The run ends "
              "with a late cut of channel 3 and two starts beyond the last carrier, 3,700 cycles.")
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
