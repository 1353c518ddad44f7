#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

SECTION = re.compile(r"^=== (.+) ===$")
COUNT_HEAD = re.compile(r"^[\s|]*\+-+(Local|Count|Area) .*$")
MODULE_AREA = re.compile(r"^\s*Chip area for module '\\(\S+)': ([0-9.]+)$")
TOP_AREA = re.compile(r"^\s*Chip area for top module '\\(\S+)': ([0-9.]+)$")
IGNORED = re.compile(
    r"^([\s|]*|\d+\. Printing statistics\.|Found gzip magic .*|"
    r"\s*of which used for sequential elements: .*|\s*Area for cell type \\\S+ is unknown!)$"
)
NET_ROWS = {"wires", "wire bits", "public wires", "public wire bits", "ports", "port bits",
            "memories", "memory bits", "processes"}


def fail(message):
    sys.exit(f"unit_table: {message}")


def number(text):
    return None if text == "-" else float(text)


def read_report(path):
    modules = {}
    hierarchy = None
    top = None
    current = None
    in_submodules = False
    with open(path) as report:
        for line_number, raw in enumerate(report, 1):
            line = raw.rstrip("\n")
            where = f"{path}:{line_number}"

            section = SECTION.match(line)
            if section:
                name = section.group(1)
                current = {"cells": defaultdict(int), "cell_area": {}, "children": defaultdict(int),
                           "area": None, "total": None}
                if name == "design hierarchy":
                    hierarchy = current
                else:
                    modules[name] = current
                in_submodules = False
                continue

            match = MODULE_AREA.match(line)
            if match:
                modules[match.group(1)]["area"] = float(match.group(2))
                continue
            match = TOP_AREA.match(line)
            if match:
                top = match.group(1)
                hierarchy["area"] = float(match.group(2))
                continue
            if IGNORED.match(line) or COUNT_HEAD.match(line) or current is None:
                continue

            # Rows are "count area name", and a submodule row has "-" for its area.
            parts = line.split()
            name = " ".join(parts[2:])
            if len(parts) >= 3 and (parts[0] == "-" or parts[0].isdigit()) and name in NET_ROWS:
                continue
            if len(parts) < 3 or not parts[0].isdigit():
                fail(f"{where}: unparsed line: {line.strip()}")
            count = int(parts[0])
            if name == "cells":
                current["total"] = count
                in_submodules = False
                continue
            if name == "submodules":
                in_submodules = True
                continue
            if current is hierarchy:
                continue
            if in_submodules:
                current["children"][name] += count
            else:
                current["cells"][name] += count
                current["cell_area"][name] = number(parts[1])

    if hierarchy is None or top is None:
        fail(f"{path} has no design hierarchy: synthesize with SYNTH_HIERARCHICAL=1")
    for name, module in modules.items():
        if module["area"] is None:
            fail(f"{path}: no area for module {name}")
        if module["total"] != sum(module["cells"].values()):
            fail(f"{path}: cell rows of {name} do not add up to {module['total']}")
    return modules, hierarchy, top


def new_unit():
    return {"instances": 0, "cells": 0, "area": 0.0, "macros": defaultdict(int), "macro_area": {}}


# Standard cells and area of one module, with its macros apart
def add_own(module, is_standard, into):
    into["area"] += module["area"]
    for cell, count in module["cells"].items():
        if is_standard(cell):
            into["cells"] += count
            continue
        into["macros"][cell] += count
        area = module["cell_area"][cell]
        if area is not None:
            into["area"] -= area
            into["macro_area"][cell] = into["macro_area"].get(cell, 0.0) + area


def add_tree(modules, name, is_standard, into):
    add_own(modules[name], is_standard, into)
    for child, count in modules[name]["children"].items():
        for _ in range(count):
            add_tree(modules, child, is_standard, into)


def unit_name(module):
    return module.split("$")[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", help="synth_stat.txt of a run with SYNTH_HIERARCHICAL=1")
    parser.add_argument("--standard", default=r"_ASAP7_75t_[A-Z]+$",
                        help="pattern of standard cell names")
    parser.add_argument("--own", default="own logic", help="label of the top module's own row")
    args = parser.parse_args()
    standard = re.compile(args.standard)

    modules, hierarchy, top = read_report(args.report)

    # UNITS
    # A unit is a module instantiated by the top, with everything below it. Instances of one module
    # (the uniquified names differ only after the $) share a row.
    units = {}
    top_module = modules[top]
    for child, count in top_module["children"].items():
        unit = units.setdefault(unit_name(child), new_unit())
        unit["instances"] += count
        for _ in range(count):
            add_tree(modules, child, standard.search, unit)
    own = new_unit()
    own["instances"] = 1
    add_own(top_module, standard.search, own)

    rows = [(f"``{name}``", unit) for name, unit in units.items()]
    rows.append((f"``{top}``, {args.own}", own))
    rows.sort(key=lambda item: -item[1]["cells"])

    macros = defaultdict(int)
    macro_area = {}
    for _, unit in rows:
        for cell, count in unit["macros"].items():
            macros[cell] += count
        for cell, area in unit["macro_area"].items():
            macro_area[cell] = macro_area.get(cell, 0.0) + area
    total_cells = sum(unit["cells"] for _, unit in rows)
    total_area = sum(unit["area"] for _, unit in rows)

    # CROSS-CHECK
    # The units must account for the report's own total, macros included.
    if total_cells + sum(macros.values()) != hierarchy["total"]:
        fail(f"units hold {total_cells} standard cells and {sum(macros.values())} macros, "
             f"the report {hierarchy['total']} cells")

    # TABLE
    # Macros follow the total, since they are no standard cells. A black box has no area in the
    # report and is left out.
    table = [["Unit", "Instances", "Cells", "Area (um2)", "Share of cells"]]
    for name, unit in rows:
        table.append([name, unit["instances"], f"{unit['cells']:,}", f"{unit['area']:,.1f}",
                      f"{100 * unit['cells'] / total_cells:.1f}%"])
    table.append(["total of the standard cells", "", f"{total_cells:,}", f"{total_area:,.1f}", "100%"])
    for cell, count in sorted(macros.items()):
        if cell not in macro_area:
            print(f"unit_table: {count} x {cell} left out, no area in the report", file=sys.stderr)
            continue
        table.append([f"``{cell}`` (macro)", count, "", f"{macro_area[cell]:,.1f}", ""])

    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    for row in table:
        first, *rest = [str(field) for field in row]
        print(f"   * - {first}".rstrip())
        for field in rest:
            print(f"     - {field}".rstrip())


if __name__ == "__main__":
    main()
