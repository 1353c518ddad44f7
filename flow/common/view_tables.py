import argparse
import pathlib
import re
import sys

TOLERANCE = 0.01

# Each table over the clock edge ends with a copy of its last column at this edge, so that it stays flat
# beyond the edges measured. Before the tree is built the top's clock net has an edge of several ns at
# the partition pins, and a linear table took the clock tree path to 1.7 ns there.
FLAT_CLOCK_EDGE = 2000.0
HEAD = re.compile(r'^(\w+)\s*\((.*)\)\s*\{$')


class Group:
    def __init__(self, head):
        self.head = head
        self.items = []

    @property
    def kind(self):
        match = HEAD.match(self.head)
        return match.group(1) if match else self.head

    @property
    def name(self):
        match = HEAD.match(self.head)
        return match.group(2).strip('"') if match else ""

    def groups(self, kind=None):
        return [item for item in self.items if isinstance(item, Group) and kind in (None, item.kind)]

    def attribute(self, key):
        for item in self.items:
            if isinstance(item, str):
                match = re.match(r'^%s\s*:\s*"?([^";]*)"?\s*;$' % key, item)
                if match:
                    return match.group(1)
        return None

    def complex(self, key):
        for item in self.items:
            if isinstance(item, str) and item.startswith(key + "("):
                return [float(value) for value in re.findall(r'-?[\d.]+(?:e-?\d+)?', item[len(key):])]
        return None


def parse(path):
    root = Group("")
    stack = [root]
    for number, raw in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        line = raw.strip()
        if not line:
            continue
        if line.endswith("{"):
            group = Group(line)
            stack[-1].items.append(group)
            stack.append(group)
        elif line == "}":
            if len(stack) == 1:
                sys.exit(f"view_tables: {path}:{number}: unmatched brace")
            stack.pop()
        else:
            stack[-1].items.append(line)
    if len(stack) != 1:
        sys.exit(f"view_tables: {path}: {len(stack) - 1} groups left open")
    return root


def emit(group, depth, out):
    for item in group.items:
        if isinstance(item, Group):
            out.append("  " * depth + item.head)
            emit(item, depth + 1, out)
            out.append("  " * depth + "}")
        else:
            out.append("  " * depth + item)


def pins(cell):
    found = {}
    for group in cell.groups():
        if group.kind == "pin":
            found[group.name] = group
        elif group.kind == "bus":
            for pin in group.groups("pin"):
                found[pin.name] = pin
    return found


def numbers(values):
    return ", ".join("%.5f" % value for value in values)


def table(head, index_1, index_2, rows):
    group = Group(head)
    group.items.append('index_1("%s");' % numbers(index_1))
    if index_2 is not None:
        group.items.append('index_2("%s");' % numbers(index_2))
    group.items.append("values(%s);" % ", ".join('"%s"' % numbers(row) for row in rows))
    return group


def read_margins(path):
    margins = {}
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        fields = line.split()
        if len(fields) != 4 or fields[1] not in ("rise", "fall") or fields[2] not in ("setup", "hold"):
            sys.exit(f"view_tables: {path}:{number}: cannot read '{line}'")
        margins[(fields[0], fields[1], fields[2])] = float(fields[3])
    if not margins:
        sys.exit(f"view_tables: {path} holds no margin")
    return margins


def model_checks(cell):
    checks = {}
    for name, pin in pins(cell).items():
        for timing in pin.groups("timing"):
            kind = {"setup_rising": "setup", "hold_rising": "hold"}.get(timing.attribute("timing_type"))
            if kind is None:
                continue
            for constraint in timing.groups():
                rf = {"rise_constraint": "rise", "fall_constraint": "fall"}[constraint.kind]
                checks[(name, rf, kind)] = constraint.complex("values")[0]
    return checks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("work", type=pathlib.Path)
    parser.add_argument("--clock-edges", nargs="+", required=True)
    parser.add_argument("--data-edges", nargs="+", required=True)
    parser.add_argument("--output", type=pathlib.Path, required=True)
    args = parser.parse_args()

    models = [parse(args.work / f"clock_{edge}.lib") for edge in args.clock_edges]
    libraries = [model.groups("library")[0] for model in models]
    cells = [library.groups("cell")[0] for library in libraries]
    clock_edges = [float(edge) for edge in args.clock_edges] + [FLAT_CLOCK_EDGE]
    data_edges = [float(edge) for edge in args.data_edges]

    # MARGINS AGAINST THE MODEL
    # Without derate and at a sharp data edge the timed margins must be the model's own, or the method
    # does not measure what the view holds.
    model = model_checks(cells[0])
    timed = read_margins(args.work / f"check_{args.clock_edges[0]}.txt")
    if set(model) != set(timed):
        missing = sorted(set(model) ^ set(timed))[:5]
        sys.exit(f"view_tables: the model and the timed margins differ in their arcs, for example {missing}")
    worst = max(model, key=lambda key: abs(model[key] - timed[key]))
    if abs(model[worst] - timed[worst]) > TOLERANCE:
        sys.exit("view_tables: %s %s %s is %.3f ps in the model and %.3f ps timed"
                 % (*worst, model[worst], timed[worst]))
    print("view_tables: %d margins repeat the model's within %.3f ps" % (len(model), abs(model[worst] - timed[worst])))

    margins = {(clock, data): read_margins(args.work / f"margins_{clock}_{data}.txt")
               for clock in args.clock_edges for data in args.data_edges}

    # TEMPLATES
    library = libraries[0]
    loads = next((delay.complex("index_1") for pin in pins(cells[0]).values() for timing in pin.groups("timing")
                  if timing.attribute("timing_type") == "rising_edge" for delay in timing.groups()), [1.0])
    position = max(index for index, item in enumerate(library.items)
                   if isinstance(item, Group) and item.kind == "lu_table_template") + 1
    for name, variables in (("check_edges", ("constrained_pin_transition", "related_pin_transition")),
                            ("clock_load", ("input_net_transition", "total_output_net_capacitance")),
                            ("clock_edge", ("input_net_transition",))):
        template = Group(f"lu_table_template({name}) {{")
        for number, variable in enumerate(variables, 1):
            template.items.append(f"variable_{number} : {variable};")
        template.items.append('index_1("%s");' % numbers(data_edges if name == "check_edges" else clock_edges))
        if name != "clock_edge":
            template.items.append('index_2("%s");' % numbers(
                clock_edges if name == "check_edges" else loads))
        library.items.insert(position, template)
        position += 1

    # TABLES
    edge_pins = [pins(cell) for cell in cells]
    checks = 0
    delays = 0
    for name, pin in edge_pins[0].items():
        for number, timing in enumerate(pin.groups("timing")):
            kind = timing.attribute("timing_type")
            if kind in ("setup_rising", "hold_rising"):
                check = kind.split("_")[0]
                for position, constraint in enumerate(timing.items):
                    if not isinstance(constraint, Group):
                        continue
                    rf = constraint.kind.split("_")[0]
                    rows = [[margins[(clock, data)][(name, rf, check)] for clock in args.clock_edges]
                            for data in args.data_edges]
                    rows = [row + row[-1:] for row in rows]
                    timing.items[position] = table(f"{constraint.kind}(check_edges) {{", data_edges,
                                                   clock_edges, rows)
                    checks += 1
            elif kind in ("rising_edge", "max_clock_tree_path", "min_clock_tree_path"):
                for position, delay in enumerate(timing.items):
                    if not isinstance(delay, Group):
                        continue
                    per_edge = [pins_[name].groups("timing")[number].groups(delay.kind)[0]
                                for pins_ in edge_pins]
                    if kind == "rising_edge":
                        loads = [group.complex("index_1") for group in per_edge]
                        if any(load != loads[0] for load in loads):
                            sys.exit(f"view_tables: {name} {delay.kind} has other loads at another clock edge")
                        rows = [group.complex("values") for group in per_edge]
                        rows.append(rows[-1])
                        timing.items[position] = table(f"{delay.kind}(clock_load) {{", clock_edges, loads[0], rows)
                    else:
                        values = [group.complex("values")[0] for group in per_edge]
                        values.append(values[-1])
                        timing.items[position] = table(f"{delay.kind}(clock_edge) {{", clock_edges, None, [values])
                    delays += 1
            elif kind is not None:
                sys.exit(f"view_tables: {name} has a {kind} arc, which the tables do not cover")

    out = []
    emit(models[0], 0, out)
    args.output.write_text("\n".join(out) + "\n")
    print(f"view_tables: {checks} check tables over {len(data_edges)} data and {len(clock_edges)} clock edges, "
          f"{delays} delay tables over the clock edge, in {args.output}")


if __name__ == "__main__":
    main()
