import argparse
import json
import re
import sys
from collections import Counter, defaultdict

parser = argparse.ArgumentParser(description="logic that a change of the rtl adds, removes or changes, from two synthesized netlists")
parser.add_argument("--old", required=True, help="netlist that the layout was built from")
parser.add_argument("--new", required=True, help="netlist of the changed rtl")
parser.add_argument("--layout", required=True, help="netlist written from the routed layout")
parser.add_argument("--liberty", action="append", required=True)
parser.add_argument("--equivalence", required=True, help="report of the equivalence run between the two netlists")
parser.add_argument("--prefix", default="eco", help="prefix of the names of copied cells and new nets")
parser.add_argument("--out", required=True, help="folder for changes.tcl and summary.json")
args = parser.parse_args()


# cells: pin directions, outputs' functions, sequential or clock gate
def read_liberty(path, cells):
    text = open(path).read()
    for match in re.finditer(r"\bcell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text):
        name = match.group(1)
        depth = 0
        start = match.end() - 1
        for index in range(start, len(text)):
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
                if depth == 0:
                    break
        body = text[start:index]
        cell = {"inputs": [], "outputs": {}, "kind": "comb"}
        if re.search(r"\b(ff|latch|ff_bank|latch_bank)\s*\(", body):
            cell["kind"] = "seq"
        if "clock_gating_integrated_cell" in body:
            cell["kind"] = "gate"
        if re.search(r"\bmemory\s*\(", body) or name.startswith("RM_"):
            cell["kind"] = "macro"
        for pin in re.finditer(r"\b(pin|bus)\s*\(\s*\"?([\w$\[\]]+)\"?\s*\)\s*\{", body):
            chunk = body[pin.end():pin.end() + 3000]
            direction = re.search(r"direction\s*:\s*\"?(\w+)", chunk)
            if not direction:
                continue
            function = re.search(r"function\s*:\s*\"([^\"]*)\"", chunk.split("pin (")[0])
            if direction.group(1) == "input":
                cell["inputs"].append(pin.group(2))
            elif direction.group(1) == "output":
                cell["outputs"][pin.group(2)] = function.group(1).strip() if function else None
        outputs = list(cell["outputs"].values())
        if cell["kind"] == "comb":
            if len(outputs) == 1 and outputs[0] in ("0", "1") and not cell["inputs"]:
                cell["kind"] = "tie"
            elif len(outputs) == 1 and len(cell["inputs"]) == 1 and outputs[0] == cell["inputs"][0]:
                cell["kind"] = "buffer"
        cells.setdefault(name, cell)


cells = {}
for path in args.liberty:
    read_liberty(path, cells)


def base(master):
    return re.sub(r"_\d+$", "", master)


# flat structural netlist: ports, instances and the nets on their pins
def read_netlist(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    token = r"(\\\S+\s|[A-Za-z_][\w$]*(?:\s*\[\d+\])?|\d+'[bh][0-9a-fA-F]+)"
    widths = {}
    for direction, msb, lsb, names in re.findall(r"\b(input|output)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);", text):
        for name in names.split(","):
            name = name.strip()
            widths[name] = (direction, int(msb) if msb else None, int(lsb) if lsb else None)
    ports = {}
    for name, (direction, msb, lsb) in widths.items():
        if msb is None:
            ports[name] = direction
        else:
            for bit in range(min(msb, lsb), max(msb, lsb) + 1):
                ports[f"{name}[{bit}]"] = direction
    instances = {}
    body = text.split(";", 1)[1]
    for master, name, pins in re.findall(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", body, flags=re.M | re.S):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        name = name.lstrip("\\")
        connections = {}
        for pin, expression in re.findall(r"\.(\w+)\s*\(\s*((?:\{[^}]*\})|[^)]*?)\s*\)", pins):
            expression = expression.strip()
            if not expression:
                continue
            if expression.startswith("{"):
                parts = [part.strip() for part in expression[1:-1].split(",")]
                for offset, part in enumerate(parts):
                    connections[f"{pin}[{len(parts) - 1 - offset}]"] = net_name(part)
            else:
                connections[pin] = net_name(expression)
        instances[name] = (master, connections)
    return ports, instances


def net_name(expression):
    expression = expression.strip()
    if expression.startswith("\\"):
        return expression[1:].strip()
    match = re.fullmatch(r"(\d+)'b([01])", expression)
    if match:
        return f"1'b{match.group(2)}"
    return re.sub(r"\s+", "", expression)


class Design:
    def __init__(self, path):
        self.ports, self.instances = read_netlist(path)
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (master, connections) in self.instances.items():
            cell = cells.get(master)
            if cell is None:
                sys.exit(f"{path}: no Liberty cell {master}")
            for pin, net in connections.items():
                pin_base = pin.split("[")[0]
                if pin_base in cell["outputs"] or pin in cell["outputs"]:
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for port, direction in self.ports.items():
            if direction == "input":
                self.driver[port] = ("port", port)
            else:
                self.loads[port].append(("port", port))

    def kind(self, name):
        return cells[self.instances[name][0]]["kind"]


# signatures: a leaf by name, a gate by its cell's function and its inputs' signatures;
# buffers are transparent, since synthesis places them by load
table = {}


def intern(key):
    return table.setdefault(key, len(table))


def signatures(design):
    memo = {}
    for start in list(design.driver) + [net for net in design.loads if net not in design.driver]:
        if start in memo:
            continue
        stack = [start]
        while stack:
            net = stack[-1]
            if net in memo:
                stack.pop()
                continue
            if net.startswith("1'b"):
                memo[net] = intern(("const", net[-1]))
                stack.pop()
                continue
            source = design.driver.get(net)
            if source is None:
                memo[net] = intern(("undriven", net))
                stack.pop()
                continue
            name, pin = source
            if name == "port":
                memo[net] = intern(("port", pin))
                stack.pop()
                continue
            master, connections = design.instances[name]
            cell = cells[master]
            if cell["kind"] in ("seq", "gate", "macro"):
                memo[net] = intern(("leaf", name, pin))
                stack.pop()
                continue
            if cell["kind"] == "tie":
                memo[net] = intern(("const", cell["outputs"][pin]))
                stack.pop()
                continue
            inputs = [connections.get(input_pin) for input_pin in sorted(cell["inputs"])]
            pending = [net_in for net_in in inputs if net_in is not None and net_in not in memo]
            if pending:
                if len(stack) > 200000:
                    sys.exit("combinational loop")
                stack.extend(pending)
                continue
            input_signatures = tuple(memo[net_in] if net_in is not None else -1 for net_in in inputs)
            if cell["kind"] == "buffer":
                memo[net] = input_signatures[0]
            else:
                memo[net] = intern(("gate", base(master), pin, input_signatures))
            stack.pop()
    return memo


old = Design(args.old)
new = Design(args.new)
layout = Design(args.layout)
old_signature = signatures(old)
new_signature = signatures(new)

# each flop's scan twin, as the layout took it
pairs = Counter((master, layout.instances[name][0]) for name, (master, connections) in old.instances.items()
               if old.kind(name) == "seq" and name in layout.instances)
scan_map = {}
for (master, twin), count in pairs.most_common():
    scan_map.setdefault(master, twin)

# registers, clock gates and macros of one side only
stateful_old = {name for name in old.instances if old.kind(name) in ("seq", "gate", "macro")}
stateful_new = {name for name in new.instances if new.kind(name) in ("seq", "gate", "macro")}
added = sorted(stateful_new - stateful_old)
removed = sorted(stateful_old - stateful_new)

# points that the equivalence run found unequal; it pairs registers by name, reads the
# registers of one side only as free inputs, and sweeps every point once, so the list is whole
# only when no point is left undecided
report = json.load(open(args.equivalence))
if report["verdict"] == "EQUIVALENT":
    differing = []
else:
    left = [reason for reason in report.get("reasons", []) if reason.get("code") == "points-left"]
    if report["verdict"] != "INCONCLUSIVE" or len(left) != 1:
        sys.exit(f"{args.equivalence}: the equivalence run ended {report['verdict']} without a list of points")
    if not re.search(r"\b0 are not decided", left[0]["detail"]):
        sys.exit(f"{args.equivalence}: points left undecided: {left[0]['detail']}")
    differing = [entry.split(" ", 1)[1] for entry in left[0]["objects"] if entry.startswith("differs ")]
    if len(differing) != left[0]["objects_count"] or len(differing) != len(left[0]["objects"]):
        sys.exit(f"{args.equivalence}: the list of points is not whole: {left[0]['detail']}")
point_pins = {"data": "D", "clock": "CLK", "reset": "RESET_B", "clear": "RESET_B", "enable": "GATE"}
changed_points = []
for point in differing:
    if point in new.ports:
        changed_points.append(("port", point))
        continue
    name, _, kind = point.rpartition(":")
    if ":" not in point and "/" in point:
        name, _, pin = point.rpartition("/")
    elif name in new.instances and new.kind(name) == "gate" and kind in ("data", "input", "enable"):
        pin = "GATE"
    elif kind in point_pins:
        pin = point_pins[kind]
    else:
        sys.exit(f"{args.equivalence}: unknown kind of point {point}")
    if name not in new.instances:
        sys.exit(f"{args.equivalence}: {name} is not in {args.new}")
    changed_points.append((name, pin))
changed = sorted({name for name, pin in changed_points if name != "port"} - set(added))

# every input pin of an added register, gate or macro is an end to wire
for name in added:
    master, connections = new.instances[name]
    for pin in connections:
        if pin.split("[")[0] in cells[master]["inputs"]:
            changed_points.append((name, pin))

# nets of the old netlist by structure, reused only where a register, clock gate or macro drives
# them: a gate of the layout that keeps its synthesis name need not keep its function, since the
# repair pushed inverters across gates (the layout's _093434_ turned from the inverse of a
# channel bit into the bit itself, and a copied decode read it as the inverse)
reusable = {}
for net, (name, pin) in old.driver.items():
    if name == "port" or name in removed or old.kind(name) not in ("seq", "gate", "macro"):
        continue
    if name not in layout.instances:
        continue
    reusable.setdefault(old_signature[net], (name, pin))

lines = []
created = {}
new_nets = {}
reused = set()
copied_masters = Counter()


def net_label(net):
    if net not in new_nets:
        new_nets[net] = f"{args.prefix}_net_{len(new_nets)}"
    return new_nets[net]


def source(net):
    if net.startswith("1'b"):
        return ["const", net[-1]]
    driver = new.driver.get(net)
    if driver is None:
        sys.exit(f"{args.new}: net {net} has no driver")
    name, pin = driver
    if name == "port":
        return ["port", pin]
    kind = new.kind(name)
    if kind == "tie":
        return ["const", cells[new.instances[name][0]]["outputs"][pin]]
    if kind in ("seq", "gate", "macro"):
        if name in added:
            return ["net", new_register_net(name, pin, net)]
        return ["driver", name, pin]
    if kind == "buffer":
        master, connections = new.instances[name]
        return source(connections[cells[master]["inputs"][0]])
    found = reusable.get(new_signature[net])
    if found is not None:
        reused.add(found)
        return ["driver", *found]
    return ["net", copy_cell(name, pin, net)]


def new_register_net(name, pin, net):
    if net not in new_nets:
        new_nets[net] = net
    return new_nets[net]


# the cone of a changed end, copied gate by gate until it meets registers, ports or reused nets
def copy_cell(name, pin, net):
    label = net_label(net)
    if name in created:
        return label
    master, connections = new.instances[name]
    created[name] = f"{args.prefix}_{name.strip('_')}"
    copied_masters[master] += 1
    lines.append(["cell", created[name], master])
    for output in cells[master]["outputs"]:
        if output in connections:
            lines.append(["drive", created[name], output, net_label(connections[output])])
    for input_pin in cells[master]["inputs"]:
        if input_pin in connections:
            lines.append(["connect", created[name], input_pin, *source(connections[input_pin])])
    return label


# removed registers first, so that the chains close round them before anything is added
for name in removed:
    lines.append(["remove", name])
for name in added:
    master, connections = new.instances[name]
    kind = new.kind(name)
    if kind == "seq":
        if master not in scan_map:
            sys.exit(f"{name}: no scan flop for {master}")
        lines.append(["flop", name, scan_map[master]])
    else:
        lines.append(["cell", name, master])
    for output in cells[master]["outputs"]:
        if output in connections:
            lines.append(["drive", name, output, new_register_net(name, output, connections[output])])
for name, pin in sorted(set(changed_points)):
    if name == "port":
        lines.append(["output", pin, *source(pin)])
    else:
        lines.append(["connect", name, pin, *source(new.instances[name][1][pin])])


def tcl_word(word):
    return "{" + word + "}" if re.search(r"[\s\[\]$\\;{}\"]", word) or word == "" else word


with open(f"{args.out}/changes.tcl", "w") as changes:
    for line in lines:
        changes.write(" ".join(tcl_word(word) for word in line) + "\n")

summary = {
    "registers_added": added,
    "registers_removed": removed,
    "registers_changed": changed,
    "ends_rewired": len(set(changed_points)),
    "cells_copied": len(created),
    "nets_reused": len(reused),
    "copied_by_cell": dict(copied_masters.most_common()),
    "changed_by_unit": dict(Counter(".".join(name.split(".")[:2]) for name in changed).most_common()),
}
json.dump(summary, open(f"{args.out}/summary.json", "w"), indent=1)
line = (f"eco: {len(added)} registers added, {len(removed)} removed, {len(changed)} changed; "
        f"{len(created)} cells copied, {len(reused)} nets reused, {len(set(changed_points))} ends rewired")
open(f"{args.out}/summary.txt", "w").write(line + "\n")
