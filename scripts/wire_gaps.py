"""Nearest M6 wire beside each net with a non-default rule, from a DEF's routed nets.

Reads the straight M6 segments of every net and prints, for the nets with a rule, the smallest
edge-to-edge gap in nm to a segment of another net that runs beside it, apart for neighbours with and
without a rule. A segment of a net with a rule has the rule's M6 width from the DEF's
NONDEFAULTRULES unless it is marked TAPER; any other segment has M6's minimum width, 32 nm in the
kit's technology LEF. Fails if the DEF has no M6 wire of a net with a rule, or none runs beside
another net's. Written for scripts/ndr_spacing_probe.tcl (make ndr-spacing-probe).
"""
import re
import sys

MIN_WIDTH = 32  # nm
NET = re.compile(r"\s*- (\S+)")
RULE_NAME = re.compile(r"NONDEFAULTRULE (\S+)")
RULE_M6 = re.compile(r"\+ LAYER M6 WIDTH (\d+)")
SEGMENT = re.compile(r"M6 (TAPER )?\( (\d+) (\d+)(?: \d+)? \) \( (\d+|\*) (\d+|\*)(?: \d+)? \)")


def read(path):
    widths, found = {}, []
    section, rule_name, net, rule = None, None, None, None
    for line in open(path):
        if line.startswith("NONDEFAULTRULES"):
            section = "rules"
            continue
        if line.startswith("NETS"):
            section = "nets"
            continue
        if line.startswith("END "):
            section = None
            continue
        if section == "rules":
            start = NET.match(line)
            if start:
                rule_name = start.group(1)
            width = RULE_M6.search(line)
            if width and rule_name:
                widths[rule_name] = int(width.group(1))
        elif section == "nets":
            start = NET.match(line)
            if start:
                net, rule = start.group(1), None
            name = RULE_NAME.search(line)
            if name:
                rule = name.group(1)
            match = SEGMENT.search(line)
            if match and net:
                x1, y1 = int(match.group(2)), int(match.group(3))
                x2 = x1 if match.group(4) == "*" else int(match.group(4))
                y2 = y1 if match.group(5) == "*" else int(match.group(5))
                if y1 == y2 and x1 != x2:
                    found.append((net, rule, match.group(1) is not None, y1, min(x1, x2), max(x1, x2)))
    wires = []
    for net, rule, taper, y, x1, x2 in found:
        if rule is not None and rule not in widths:
            sys.exit(f"wire_gaps: rule {rule} of {net} has no M6 width in {path}")
        width = widths[rule] if rule is not None and not taper else MIN_WIDTH
        wires.append((net, rule is not None, y, x1, x2, width / 2))
    return wires


def main(path):
    wires = read(path)
    if not any(wire[1] for wire in wires):
        sys.exit(f"wire_gaps: no M6 wire of a net with a rule in {path}")
    best = {}
    for wide in (wire for wire in wires if wire[1]):
        for other in wires:
            if other[0] == wide[0] or min(wide[4], other[4]) <= max(wide[3], other[3]):
                continue
            gap = abs(wide[2] - other[2]) - wide[5] - other[5]
            kind = "with a rule" if other[1] else "without a rule"
            if kind not in best or gap < best[kind][0]:
                best[kind] = (gap, wide[0], other[0])
    if not best:
        sys.exit(f"wire_gaps: no M6 wire runs beside a net with a rule in {path}")
    for kind, (gap, wide, other) in sorted(best.items()):
        print(f"nearest M6 wire {kind} beside a wide one: {gap:g} nm ({other} beside {wide})")


if __name__ == "__main__":
    main(sys.argv[1])
