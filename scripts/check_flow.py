#!/usr/bin/env python3

import argparse
import json
import os
import re
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent

# layout, metrics and metric prefix that each stage leaves
STAGES = {
    "place": ("3_place.def", "3_5_place_dp.json", "detailedplace"),
    "cts": ("4_cts.def", "4_1_cts.json", "cts"),
    "final": ("6_final.def", "6_report.json", "finish"),
}

SDC_WARNING = re.compile(r"\[WARNING STA-\d+\].*(not found|no match|matches nothing)", re.IGNORECASE)
SETUP_WARNING = re.compile(r"Warning: There (?:is|are) (\d+) (unconstrained endpoints?|unclocked register/latch pins?)")

# a listed slack row opens its reason with the slack it allows, for example "worst -0.03 ns"
ROW_FIGURE = re.compile(r"worst ([+-]?\d+(?:\.\d+)?) ns\b")

# row figures are copied from the flow's final report, which prints slack to 0.01 ns, so a row can lie
# up to 5 ps from the metric that this check reads
SLACK_TOLERANCE = 0.005


def read_pending(path):
    keys = {}
    for line in Path(path).read_text().splitlines():
        words = line.split(None, 1)
        if words and not line.startswith("#"):
            keys[words[0]] = words[1] if len(words) > 1 else ""
    return keys


def layout_items(args, stage, folder):
    command = [args.openroad, "-exit", "-no_init", "-threads", str(args.threads), str(HERE / "check_flow.tcl")]
    environment = dict(os.environ, CHECK_DEF=str(args.results / STAGES[stage][0]), CHECK_SDC=args.sdc,
                       CHECK_TREE="0" if stage == "place" else "1", CHECK_OUT=str(folder))
    log_path = folder / "openroad.log"
    with open(log_path, "w") as log:
        status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, env=environment).returncode
    lines = log_path.read_text(errors="replace").splitlines()
    items = {}
    if status != 0 or "check_flow: done" not in lines:
        items["layout"] = (1, f"the layout checks stopped (exit {status}), see {log_path}")
        return items

    # constraints that match nothing
    begin, end = lines.index("check_flow: sdc begin"), lines.index("check_flow: sdc end")
    unmatched = [line.strip() for line in lines[begin + 1:end] if SDC_WARNING.search(line)]
    items["sdc_unmatched"] = (len(unmatched), "; ".join([f"{len(unmatched)} warnings"] + unmatched[:3]))

    # unconstrained endpoints and unclocked registers
    counts = {"unconstrained": 0, "unclocked": 0}
    for line in (folder / "check_setup.rpt").read_text(errors="replace").splitlines():
        match = SETUP_WARNING.search(line)
        if match:
            counts["unconstrained" if "unconstrained" in match.group(2) else "unclocked"] += int(match.group(1))
    report = folder / "check_setup.rpt"
    items["unconstrained"] = (counts["unconstrained"], f"{counts['unconstrained']} endpoints, see {report}")
    items["unclocked"] = (counts["unclocked"], f"{counts['unclocked']} register pins, see {report}")

    for line in lines:
        match = re.match(r"check_flow: item (\w+) (\d+) ?(.*)$", line)
        if match:
            items[match.group(1)] = (int(match.group(2)), match.group(3))
    if stage != "final":
        items.pop("unrouted", None)
    return items


def slack_items(args, stage):
    metrics_path = args.logs / STAGES[stage][1]
    prefix = STAGES[stage][2]
    try:
        metrics = json.loads(metrics_path.read_text())
        setup = float(metrics[f"{prefix}__timing__setup__ws"])
        hold = float(metrics[f"{prefix}__timing__hold__ws"])
        setup_tns = float(metrics.get(f"{prefix}__timing__setup__tns", 0.0))
        hold_tns = float(metrics.get(f"{prefix}__timing__hold__tns", 0.0))
    except (OSError, ValueError, KeyError) as error:
        return {"slack": (1, f"no slack in {metrics_path}: {error}")}, {}
    items = {
        "setup_slack": (int(setup < 0), f"worst {setup:+.3f} ns, total {setup_tns:.2f} ns"),
        "hold_slack": (int(hold < 0), f"worst {hold:+.3f} ns, total {hold_tns:.2f} ns"),
    }
    return items, {"setup_slack": setup, "hold_slack": hold}


def listed_slack(worst, reason):
    match = ROW_FIGURE.match(reason)
    if not match:
        return "FAIL", "its pending row gives no figure in the form 'worst -0.03 ns'"
    allowed = float(match.group(1))
    excess = round(allowed - worst, 6)
    if excess > SLACK_TOLERANCE:
        return "FAIL", f"{excess * 1000:.1f} ps worse than the {allowed:+.3f} ns that its pending row allows"
    return "listed", f"its pending row allows {allowed:+.3f} ns"


def drc_items(args):
    report = args.reports / "5_route_drc.rpt"
    if not report.is_file():
        return {"router_drc": (1, f"{report} is missing")}
    kinds = {}
    for line in report.read_text(errors="replace").splitlines():
        match = re.match(r"\s*violation type:\s*(.+)$", line)
        if match:
            kinds[match.group(1)] = kinds.get(match.group(1), 0) + 1
    detail = ", ".join([f"{sum(kinds.values())} markers"] + [f"{count} {kind}" for kind, count in sorted(kinds.items())])

    # the router's own count after its last pass must agree with the report
    metrics_path = (args.route_logs or args.logs) / "5_2_route.json"
    try:
        counted = int(json.loads(metrics_path.read_text())["detailedroute__route__drc_errors"])
    except (OSError, ValueError, KeyError) as error:
        return {"router_drc": (1, f"no marker count in {metrics_path}: {error}")}
    if counted != sum(kinds.values()):
        return {"router_drc": (max(counted, 1), f"the router counted {counted} markers, its report holds {detail}")}
    return {"router_drc": (sum(kinds.values()), detail)}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--stage", choices=sorted(STAGES), required=True, help="last stage of the flow")
    parser.add_argument("--results", type=Path, required=True, help="the flow's results folder")
    parser.add_argument("--reports", type=Path, required=True, help="the flow's reports folder")
    parser.add_argument("--logs", type=Path, required=True, help="the flow's logs folder")
    parser.add_argument("--route-logs", type=Path, help="the detailed route's logs, when a later stage such as the ECO wrote the rest")
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--pending-key", default="flow", help="the rows of the pending list that this layout's items take")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    args.out.mkdir(parents=True, exist_ok=True)
    items = layout_items(args, args.stage, args.out)
    slack, worst = slack_items(args, args.stage)
    items.update(slack)
    if args.stage == "final":
        items.update(drc_items(args))

    pending = {key.split("/", 1)[1]: reason for key, reason in read_pending(args.pending).items()
               if key.startswith(args.pending_key + "/")}
    counts = {"pass": 0, "listed": 0, "FAIL": 0}
    for name, (count, detail) in sorted(items.items()):
        if count == 0:
            verdict = "pass"
        elif name not in pending:
            verdict = "FAIL"
        elif name in worst:
            verdict, judgement = listed_slack(worst[name], pending[name])
            detail = f"{detail}; {judgement}"
        else:
            verdict = "listed"
        counts[verdict] += 1
        print(f"{verdict:6} {args.pending_key}/{name}: {detail}")

    # a pending row with nothing failing under it is stale
    for name in sorted(pending):
        if items.get(name, (0, ""))[0] == 0:
            print(f"FAIL   {args.pending_key}/{name}: listed in {args.pending}, but nothing fails under it at stage {args.stage}")
            counts["FAIL"] += 1

    print(f"check_flow ({args.stage}): {counts['pass']} passed, {counts['listed']} listed as pending, {counts['FAIL']} failed")
    return 1 if counts["FAIL"] else 0


if __name__ == "__main__":
    sys.exit(main())
