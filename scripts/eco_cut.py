import argparse
import re

parser = argparse.ArgumentParser(description="copies of two netlists in which registers of one side only become inputs of both")
parser.add_argument("--old", required=True)
parser.add_argument("--new", required=True)
parser.add_argument("--old-out", required=True)
parser.add_argument("--new-out", required=True)
parser.add_argument("--buffer", default="sg13g2_buf_1")
args = parser.parse_args()

instance_pattern = re.compile(r"^(\s*)(\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);\n", re.M | re.S)


def registers(text):
    found = {}
    for match in instance_pattern.finditer(text):
        name = match.group(3).lstrip("\\")
        if re.match(r"sg13g2_s?d(f|l)", match.group(2)):
            found[name] = match
    return found


def port_name(register):
    return "cut_" + re.sub(r"\W", "_", register)


old_text = open(args.old).read()
new_text = open(args.new).read()
old_registers = registers(old_text)
new_registers = registers(new_text)
one_sided = sorted(set(old_registers) ^ set(new_registers))
ports = [port_name(name) for name in one_sided]


def cut(text, own):
    header, body = text.split(";", 1)
    header = header.rstrip().rstrip(")") + "".join(f", {port}" for port in ports) + ")"
    declarations = "".join(f"\n  input {port};" for port in ports)
    for name in one_sided:
        if name not in own:
            continue
        block = own[name].group(0)
        output = re.search(r"\.Q\(\s*(\\\S+\s|[^)\s]+)\s*\)", block).group(1).strip()
        replacement = f"  {args.buffer} {port_name(name)}_drive (\n    .A({port_name(name)}),\n    .X({output} )\n  );\n"
        body = body.replace(block, replacement, 1)
    return header + ";" + declarations + body


open(args.old_out, "w").write(cut(old_text, old_registers))
open(args.new_out, "w").write(cut(new_text, new_registers))
print(f"cut: {len(one_sided)} registers of one side only: {' '.join(one_sided)}")
