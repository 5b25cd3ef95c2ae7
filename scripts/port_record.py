#!/usr/bin/env python3

import argparse
import os
import re
import sys
from collections import Counter
from pathlib import Path

PDK_ROOT = Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
REPOSITORY = Path(os.path.abspath(__file__)).parent.parent

LIBERTY = {
    "sky130": [
        PDK_ROOT / "sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib",
        PDK_ROOT / "sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib",
    ],
    "ihp": [
        PDK_ROOT / "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib",
        PDK_ROOT / "ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib",
    ],
}

IHP_LAYERS = PDK_ROOT / "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp"
SKY130_LAYERS = PDK_ROOT / "sky130A/libs.tech/klayout/tech/sky130A.lyp"

MACRO = {
    "sky130": re.compile(r"sky130_sram_\w+$"),
    "ihp": re.compile(r"RM_IHPSG13_\w+$"),
}

# function, sky130 cells, IHP cells, whether a layout is needed, counterpart rule
KIT_CELLS = [
    ("SRAM, 512 words", r"sky130_sram_\w+", r"RM_IHPSG13_\w+", False, "pair"),
    ("clock gate with test enable", r"sky130_fd_sc_hd__s?dlclkp_\d+", r"sg13g2_s?lgcp_\d+", False, "equal"),
    ("tie high and low", r"sky130_fd_sc_hd__conb_\d+", r"sg13g2_tie(hi|lo)", False, None),
    ("filler", r"sky130_fd_sc_hd__fill_\d+", r"sg13g2_fill_\d+", True, None),
    ("decoupling filler", r"sky130_fd_sc_hd__decap_\d+", r"sg13g2_decap_\d+", True, None),
    ("well tap", r"sky130_fd_sc_hd__tapvpwrvgnd_\d+", None, True, None),
    ("antenna diode", r"sky130_fd_sc_hd__diode_\d+", r"sg13g2_antennanp", True, None),
]

# sky130 names that must not remain in the IHP build
KIT_NAME = re.compile(r"sky130|(?<![A-Za-z0-9_$])sram_", re.IGNORECASE)
SKY130_LAYER_NAME = re.compile(
    r"(?<![A-Za-z0-9_$.])(li1|licon1|mcon|met[1-5]|via[2-4]?|nwell|pwell|nsdm|psdm|npc|hvtp|lvtn|hvi)"
    r"(?![A-Za-z0-9_$])")

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")
KEYWORDS = {"input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri",
            "parameter", "localparam", "defparam", "wand", "wor", "specify", "initial", "always"}


def display_path(path):
    path = Path(os.path.abspath(path))
    try:
        return str(path.relative_to(REPOSITORY))
    except ValueError:
        return str(path)


def read_netlist(path):
    text = Path(path).read_text(errors="replace")
    stripped = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    stripped = re.sub(r"//[^\n]*", " ", stripped)
    stripped = re.sub(r"\(\*.*?\*\)", " ", stripped, flags=re.S)
    modules = {}
    tokens = TOKEN.findall(stripped)
    index = 0
    while index < len(tokens):
        if tokens[index] != "module":
            index += 1
            continue
        name = tokens[index + 1].lstrip("\\")
        index += 2
        statement = []
        depth = 0
        instances = Counter()
        header = True
        while index < len(tokens) and tokens[index] != "endmodule":
            token = tokens[index]
            index += 1
            if token in "([{":
                depth += 1
            elif token in ")]}":
                depth -= 1
            if token == ";" and depth == 0:
                if not header and statement and statement[0] not in KEYWORDS:
                    cell = instance_cell(statement)
                    if cell:
                        instances[cell] += 1
                header = False
                statement = []
            else:
                statement.append(token)
        index += 1
        modules[name] = instances
    return text, modules


def instance_cell(statement):
    if len(statement) < 3 or "(" not in statement:
        return None
    position = 1
    if statement[position] == "#":
        depth = 0
        while position < len(statement):
            position += 1
            if statement[position] == "(":
                depth += 1
            elif statement[position] == ")":
                depth -= 1
                if depth == 0:
                    break
        position += 1
    if position + 1 >= len(statement) or statement[position + 1] not in ("(", "["):
        return None
    return statement[0].lstrip("\\")


def leaf_cells(modules, top):
    if top not in modules:
        raise ValueError(f"module {top} is not in the netlist")
    counts = Counter()

    def expand(name, factor, trail):
        if name in trail:
            raise ValueError(f"module {name} instantiates itself")
        for cell, count in modules[name].items():
            if cell in modules:
                expand(cell, factor * count, trail + (name,))
            else:
                counts[cell] += factor * count

    expand(top, 1, ())
    return counts


def read_def_components(path):
    counts = Counter()
    text = Path(path).read_text(errors="replace")
    section = re.search(r"^\s*COMPONENTS\s+\d+\s*;(.*?)^\s*END\s+COMPONENTS", text, re.S | re.M)
    if not section:
        raise ValueError(f"{path} has no COMPONENTS section")
    for match in re.finditer(r"^\s*-\s+\S+\s+(\S+)", section.group(1), re.M):
        counts[match.group(1)] += 1
    return text, counts


def read_areas(paths):
    areas = {}
    for path in paths:
        text = Path(path).read_text(errors="replace")
        starts = [(match.start(), match.group(1))
                  for match in re.finditer(r"\bcell\s*\(\s*\"?([A-Za-z0-9_$]+)\"?\s*\)\s*\{", text)]
        for number, (start, name) in enumerate(starts):
            end = starts[number + 1][0] if number + 1 < len(starts) else len(text)
            area = re.search(r"\barea\s*:\s*([0-9.eE+-]+)", text[start:end])
            if area:
                areas[name] = float(area.group(1))
    return areas


def read_layer_names(path):
    layers = {}
    text = Path(path).read_text(errors="replace")
    for block in re.findall(r"<properties>(.*?)</properties>", text, re.S):
        name = re.search(r"<name>([^<]*)</name>", block)
        source = re.search(r"<source>\s*(\d+)/(\d+)", block)
        if source:
            layers[(int(source.group(1)), int(source.group(2)))] = name.group(1) if name else ""
    return layers


def check_gds(path):
    import klayout.db as db

    problems = []
    layout = db.Layout()
    layout.read(str(path))
    ihp = read_layer_names(IHP_LAYERS)
    sky130 = read_layer_names(SKY130_LAYERS)
    if not ihp:
        raise ValueError(f"no layers read from {IHP_LAYERS}")
    layer_count = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        layer_count += 1
        key = (info.layer, info.datatype)
        if KIT_NAME.search(info.name or "") or SKY130_LAYER_NAME.search(info.name or ""):
            problems.append(f"GDS layer {info} has a sky130 name")
        if key not in ihp:
            hint = f", which is sky130 {sky130[key]}" if key in sky130 else ""
            problems.append(f"GDS layer {key[0]}/{key[1]} is not an IHP SG13G2 layer{hint}")
    cell_count = 0
    for cell in layout.each_cell():
        cell_count += 1
        if KIT_NAME.search(cell.name):
            problems.append(f"GDS cell {cell.name} has a sky130 name")
    return problems, layer_count, cell_count


def name_hits(text, pattern, what, limit=10):
    problems = []
    for line_number, line in enumerate(text.splitlines(), start=1):
        for match in pattern.finditer(line):
            problems.append(f"{what}:{line_number}: '{match.group(0)}' in: {line.strip()[:100]}")
            if len(problems) >= limit:
                return problems, True
    return problems, False


def build_summary(counts, areas, kit, problems):
    unknown = sorted(cell for cell in counts if cell not in areas)
    if unknown:
        problems.append(f"{kit}: no Liberty area for " + ", ".join(unknown[:10])
                        + (f" and {len(unknown) - 10} more" if len(unknown) > 10 else ""))
    areas = {cell: areas.get(cell, 0.0) for cell in counts}
    macros = {cell: count for cell, count in counts.items() if MACRO[kit].match(cell)}
    cells = {cell: count for cell, count in counts.items() if cell not in macros}
    cell_area = sum(areas[cell] * count for cell, count in cells.items())
    macro_area = sum(areas[cell] * count for cell, count in macros.items())
    return {
        "cells": sum(cells.values()),
        "cell_area": cell_area,
        "macros": sum(macros.values()),
        "macro_area": macro_area,
    }


def matching(counts, pattern):
    if pattern is None:
        return {}
    expression = re.compile(pattern + "$")
    return {cell: count for cell, count in sorted(counts.items()) if expression.match(cell)}


def cell_list(found):
    if not found:
        return "none"
    if len(found) == 1:
        return f"``{next(iter(found))}``"
    return ", ".join(f"``{cell}`` ({count})" for cell, count in found.items())


def table(header, rows, widths):
    lines = [".. list-table::", "   :header-rows: 1", f"   :widths: {' '.join(str(w) for w in widths)}", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {value}" for value in row[1:]]
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sky130-netlist", required=True, help="sky130 reference netlist")
    parser.add_argument("--ihp-netlist", required=True, help="IHP netlist")
    parser.add_argument("--ihp-def", help="IHP layout as DEF")
    parser.add_argument("--ihp-gds", help="IHP layout as GDS")
    parser.add_argument("--top", default="pyrite_aci")
    parser.add_argument("--out", default=str(REPOSITORY / "doc/port_record.rst"))
    args = parser.parse_args()

    problems = []

    # netlists, areas and the layout of the IHP build
    builds = {}
    counts = {}
    ihp_text = ""
    try:
        for kit, path in (("sky130", args.sky130_netlist), ("ihp", args.ihp_netlist)):
            text, modules = read_netlist(path)
            counts[kit] = leaf_cells(modules, args.top)
            builds[kit] = build_summary(counts[kit], read_areas(LIBERTY[kit]), kit, problems)
            if kit == "ihp":
                ihp_text = text
    except (OSError, ValueError) as error:
        print(f"port record: {error}")
        print("PORT RECORD FAIL")
        return 1

    layout_counts = {"sky130": None, "ihp": None}
    def_text = ""
    if args.ihp_def:
        try:
            def_text, layout_counts["ihp"] = read_def_components(args.ihp_def)
        except (OSError, ValueError) as error:
            problems.append(str(error))

    # no sky130 name in the IHP build
    hits, more = name_hits(ihp_text, KIT_NAME, display_path(args.ihp_netlist))
    problems += hits + (["more in the IHP netlist"] if more else [])
    checked = [f"the IHP netlist ({display_path(args.ihp_netlist)})"]
    if def_text:
        for pattern in (KIT_NAME, SKY130_LAYER_NAME):
            hits, more = name_hits(def_text, pattern, display_path(args.ihp_def))
            problems += hits + (["more in the DEF"] if more else [])
        checked.append(f"the DEF ({display_path(args.ihp_def)}), cells, nets and layers")
    if args.ihp_gds:
        try:
            gds_problems, layer_count, cell_count = check_gds(args.ihp_gds)
            problems += gds_problems
            checked.append(f"the GDS ({display_path(args.ihp_gds)}), {layer_count} layers "
                           f"and {cell_count} cells")
        except Exception as error:
            problems.append(f"GDS {args.ihp_gds} could not be read: {error}")

    # kit-dependent cells and their counterparts
    rows = []
    for function, sky130_pattern, ihp_pattern, needs_layout, rule in KIT_CELLS:
        sky130_source = layout_counts["sky130"] if needs_layout else counts["sky130"]
        ihp_source = layout_counts["ihp"] if needs_layout else counts["ihp"]
        sky130_found = matching(sky130_source or {}, sky130_pattern)
        ihp_found = matching(ihp_source or {}, ihp_pattern)
        sky130_total = sum(sky130_found.values())
        ihp_total = sum(ihp_found.values())
        row = [function]
        for found, total, source in ((sky130_found, sky130_total, sky130_source),
                                     (ihp_found, ihp_total, ihp_source)):
            if source is None:
                row += ["no layout", "n/a"]
            else:
                row += [cell_list(found), f"{total:,}"]
        if ihp_pattern is None:
            row[3] = "none, the IHP cells hold their own well ties"
        rows.append(row)
        if rule == "pair" and (ihp_total == 0 or sky130_total != 2 * ihp_total):
            problems.append(f"{function}: {sky130_total} sky130 macros for {ihp_total} IHP macros, "
                            "two for one expected")
        if rule == "equal" and sky130_total != ihp_total:
            problems.append(f"{function}: {sky130_total} on sky130 against {ihp_total} on IHP")

    # record
    names = {"sky130": "sky130 reference", "ihp": "IHP SG13G2"}
    netlists = {"sky130": args.sky130_netlist, "ihp": args.ihp_netlist}
    build_rows = []
    for kit in ("sky130", "ihp"):
        summary = builds[kit]
        build_rows.append([
            names[kit], f"``{display_path(netlists[kit])}``", f"{summary['cells']:,}",
            f"{summary['cell_area'] / 1e6:.3f}", str(summary["macros"]),
            f"{summary['macro_area'] / 1e6:.3f}",
            f"{(summary['cell_area'] + summary['macro_area']) / 1e6:.3f}",
        ])

    lines = [
        ".. generated by scripts/port_record.py, do not edit",
        "",
        "===========",
        "Port record",
        "===========",
        "",
        "The same RTL is built for both kits. Only the SRAM and clock gate wrappers differ,",
        "and synthesis adds the tie cells of each kit. The sky130 reference is built through",
        "synthesis only, so it has no filler, tap or antenna cells. Areas are the Liberty",
        "cell areas (sky130 standard cells at ss 100 C 1.60 V with the SRAM's typical view,",
        "the only one the kit has, and IHP standard cells and SRAM at slow 1.08 V 125 C).",
        "",
        "Builds",
        "======",
        "",
    ]
    lines += table(["Build", "Netlist", "Standard cells", "Cell area (mm2)", "Macros",
                    "Macro area (mm2)", "Total area (mm2)"], build_rows, [14, 26, 12, 12, 8, 12, 12])
    lines += [
        "",
        "Kit-dependent instances",
        "=======================",
        "",
        "Each sky130 SRAM holds 32 bits of a word, so two of them stand for one IHP SRAM.",
        "Filler, decoupling, tap and antenna cells are counted in the layout"
        + (f" (``{display_path(args.ihp_def)}``)." if args.ihp_def else ", and no IHP layout was given."),
        "",
    ]
    lines += table(["Function", "sky130 cells", "Count", "IHP SG13G2 cells", "Count"], rows,
                   [18, 30, 8, 30, 8])
    lines += [
        "",
        "Kit names in the IHP build",
        "==========================",
        "",
        "The IHP build was searched for sky130 cell, macro and layer names in "
        + ", ".join(checked) + ".",
    ]
    if problems:
        lines += ["The search or the counterpart check found the following.", ""]
        lines += [f"- {problem}" for problem in problems]
    else:
        lines.append("None was found, and every kit-dependent instance has its counterpart.")
    lines.append("")

    Path(args.out).write_text("\n".join(lines))
    for kit in ("sky130", "ihp"):
        summary = builds[kit]
        print(f"{names[kit]}: {summary['cells']} cells, {summary['cell_area']:.0f} um2, "
              f"{summary['macros']} macros, {summary['macro_area']:.0f} um2")
    for problem in problems:
        print(f"  {problem}")
    print(f"wrote {display_path(args.out)}")
    print("PORT RECORD PASS" if not problems else "PORT RECORD FAIL")
    return 0 if not problems else 1


if __name__ == "__main__":
    sys.exit(main())
