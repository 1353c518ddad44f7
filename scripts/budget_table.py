#!/usr/bin/env python3
import argparse
import re
import sys

HEADER = re.compile(r"^port\s+budget(\s+[xy][0-3]){8}\s*$")
ROW = re.compile(r"^(\w+)\s+(-|-?\d+(?:\.\d+)?)((?:\s+(?:-|-?\d+(?:\.\d+)?)){8})\s*$")


def fail(message):
    sys.exit(f"budget_table: {message}")


def read_table(path, title):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    try:
        start = lines.index(title)
    except ValueError:
        fail(f"{path} has no section '{title}'")
    if start + 1 >= len(lines) or not HEADER.match(lines[start + 1]):
        fail(f"{path}: no instance header after '{title}'")
    table = {}
    for line in lines[start + 2:]:
        if not line.strip():
            break
        match = ROW.match(line)
        if not match:
            fail(f"{path}: unparsed line '{line}'")
        port, budget, margins = match.group(1), match.group(2), match.group(3).split()
        if budget == "-":
            if any(margin != "-" for margin in margins):
                fail(f"{path}: {port} has margins but no budget")
            continue
        values = [float(margin) for margin in margins if margin != "-"]
        if not values:
            continue
        table[port] = (float(budget), min(values))
    if not table:
        fail(f"{path}: '{title}' holds no port")
    return table


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("slow", help="contexts_func_slow.txt")
    parser.add_argument("fast", help="contexts_func_fast.txt")
    args = parser.parse_args()

    setup = read_table(args.slow, "Worst setup margin of each port in each instance")
    hold = read_table(args.fast, "Worst hold margin of each port in each instance")
    if not set(setup) & set(hold):
        fail("the two reports time no port in common")

    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    for heading in ("Port", "Budget, max (ps)", "Latest need, SS (ps)", "Margin (ps)",
                    "Budget, min (ps)", "Earliest, FF (ps)", "Margin (ps)"):
        prefix = "   * - " if heading == "Port" else "     - "
        print(f"{prefix}{heading}")
    for port in sorted(set(setup) | set(hold)):
        cells = [f"``{port}``"]
        if port in setup:
            budget, margin = setup[port]
            cells += [f"{budget:.0f}", f"{budget - margin:.1f}", f"{margin:+.1f}"]
        else:
            cells += ["not timed"] * 3
        if port in hold:
            low, low_margin = hold[port]
            cells += [f"{low:.0f}", f"{low + low_margin:.1f}", f"{low_margin:+.1f}"]
        else:
            cells += ["not timed"] * 3
        for index, cell in enumerate(cells):
            print(("   * - " if index == 0 else "     - ") + cell)

if __name__ == "__main__":
    main()
