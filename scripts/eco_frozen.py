import argparse
import re

parser = argparse.ArgumentParser(description="cells of the start layout that a change removed or moved, clock buffers it resized, and flops, clock leaves and clock gates' delay buffers it added with the gates behind them, as the except list of [frozen]")
parser.add_argument("--start", required=True, help="DEF of the layout the change started from")
parser.add_argument("--final", required=True, help="DEF of the changed layout")
parser.add_argument("--out", required=True)
args = parser.parse_args()

FILL = re.compile(r"^sg13g2_(fill|decap)_")
FLOP = re.compile(r"^sg13g2_(s?dfr|dll)")
CLOCK_LEAF = re.compile(r"^eco\d*_clock_leaf_\d+$")
CLOCK_BUFFER = re.compile(r"^(clkbuf_|clkload|eco\d*_clock_leaf_)")
GATE_DELAY = re.compile(r"^eco_gate_delay\d+$")


# the statements of one section of a DEF file, each from its "-" to its ";"
def statements(path, section):
    inside = False
    text = ""
    with open(path) as def_file:
        for line in def_file:
            if line.startswith(section + " "):
                inside = True
                continue
            if line.startswith("END " + section):
                return
            if not inside:
                continue
            text += line
            if line.rstrip().endswith(";"):
                yield text
                text = ""


def components(path):
    cells = {}
    for text in statements(path, "COMPONENTS"):
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*);", text, re.S)
        if not match:
            continue
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", match.group(3))
        cells[match.group(1).replace("\\", "")] = (match.group(2), place.groups()[1:] if place else None)
    return cells


# the net on the input of every clock buffer
def clock_inputs(path):
    inputs = {}
    for text in statements(path, "NETS"):
        match = re.match(r"\s*-\s+(\S+)", text)
        if not match:
            continue
        for cell, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text):
            if pin == "A" and CLOCK_BUFFER.match(cell):
                inputs[cell.replace("\\", "")] = match.group(1)
    return inputs


start = components(args.start)
final = components(args.final)
removed = sorted(name for name, (master, place) in start.items() if not FILL.match(master) and name not in final)
moved = sorted(name for name, (master, place) in start.items()
               if not FILL.match(master) and name in final and final[name][1] != place)
# a cell resized in place changes the clock tree only if it is one of its buffers
resized = sorted(name for name, (master, place) in start.items()
                 if CLOCK_BUFFER.match(name) and name in final and final[name][1] == place and final[name][0] != master)
added_flops = sorted(name for name, (master, place) in final.items() if FLOP.match(master) and name not in start)
added_leaves = sorted(name for name in final if CLOCK_LEAF.match(name) and name not in start)

# leaves of earlier changes that the clock step moved to another tree net in place
start_inputs = clock_inputs(args.start)
final_inputs = clock_inputs(args.final)
redriven = sorted(name for name in start_inputs if CLOCK_LEAF.match(name) and name in final_inputs
                  and final_inputs[name] != start_inputs[name] and name not in moved + resized)

# the repair stage's delay buffers ahead of clock gates, and the gates that they drive
added_delays = sorted(name for name in final if GATE_DELAY.match(name) and name not in start)
delayed_gates = []
if added_delays:
    wanted = set(added_delays)
    with open(args.final) as def_file:
        for line in def_file:
            if "eco_gate_delay" not in line or "USE CLOCK" not in line:
                continue
            pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", line)
            if any(cell in wanted and pin == "X" for cell, pin in pins):
                delayed_gates += [cell.replace("\\", "") for cell, pin in pins if pin == "CLK"]
delayed_gates = sorted(set(delayed_gates) - set(removed + moved))
if len(delayed_gates) != len(added_delays):
    raise SystemExit(f"frozen: {len(added_delays)} gate delay buffers but {len(delayed_gates)} gates found behind them")

names = removed + moved + resized + redriven + added_flops + added_leaves + added_delays + delayed_gates
with open(args.out, "w") as out:
    out.write("except = [\n")
    for name in names:
        out.write(f'    "{name}",\n')
    out.write("]\n")
print(f"frozen: {len(removed)} start cells removed, {len(moved)} moved, {len(resized)} resized, {len(redriven)} clock leaves on another tree net, "
      f"{len(added_flops)} flops and {len(added_leaves)} clock leaves added, {len(added_delays)} clock gates behind a new delay buffer")
