import argparse
import json
import re
import sys

parser = argparse.ArgumentParser(description="design description of the patched copy of the tree")
parser.add_argument("--tree", required=True)
parser.add_argument("--out")
parser.add_argument("--check")
args = parser.parse_args()

tree = args.tree.rstrip("/")
design = json.load(open(f"{tree}/design.json"))


def moved(paths):
    return [f"{tree}/{path}" for path in paths]


# the copy's own synthesis list and design.json must agree, as in the tree
listed = []
for line in open(f"{tree}/rtl/files_ihp.f"):
    listed += [word for word in re.sub(r"(//|#).*", "", line).split() if not word.startswith("+")]
if listed != design["files"]:
    sys.exit(f"{tree}: design.json names other sources than rtl/files_ihp.f")

design["files"] = moved(design["files"])
design["inc"] = moved(design["inc"])
for key in ("files", "inc", "data"):
    design["bench"][key] = moved(design["bench"].get(key, []))
# The runs start in the project's root, whose tests/cases are release 1.0's: each run names the
# copy's cases, and the patched bench fails a run that names none
design["bench"]["plusargs"] = [f"{args} +cases={tree}/tests/cases" for args in design["bench"]["plusargs"]]
design["model"] = f"{tree}/{design['model']}"
design["flow"]["sdc"] = moved(design["flow"]["sdc"])
text = json.dumps(design, indent=2) + "\n"

if args.out:
    open(args.out, "w").write(text)
if args.check:
    try:
        committed = open(args.check).read()
    except FileNotFoundError:
        committed = ""
    if json.loads(committed or "null") != json.loads(text):
        sys.exit(f"{args.check} does not describe {tree}: write it again with 'make eco-design'")
