#!/usr/bin/env python3
"""Compares a block's Liberty view with the timer's figures of its routed layout."""

import argparse
import re
import sys

# The figures of liberty_check.tcl, their Liberty group and table.
KINDS = {
    "period": ("minimum_period", "constraint", "late"),
    "setup": ("setup_rising", "constraint", "late"),
    "hold": ("hold_rising", "constraint", "late"),
    "output_late_underated": ("rising_edge", "cell", "late"),
    "output_early_underated": ("rising_edge", "cell", "early"),
    "insertion_max_internal_underated": ("max_clock_tree_path", "cell", "late"),
    "insertion_min_internal_underated": ("min_clock_tree_path", "cell", "late"),
}

TOKEN = re.compile(r'\s*(?:(/\*.*?\*/)|(\\\n)|("(?:[^"\\]|\\.)*")|([{}();:,])|([^\s{}();:,"]+))', re.S)


def tokens(text):
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            if text[position:].strip():
                raise ValueError(f"unreadable Liberty at character {position}")
            return
        position = match.end()
        comment, escape, string, mark, word = match.groups()
        if comment or escape:
            continue
        if string is not None:
            yield ("string", string[1:-1])
        elif mark is not None:
            yield ("mark", mark)
        elif word is not None:
            yield ("word", word)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []


def parse(text):
    """Liberty as nested groups: simple attributes, complex attributes and groups."""
    stream = list(tokens(text))
    root = Group("root", [])
    stack = [root]
    index = 0
    while index < len(stream):
        kind, value = stream[index]
        if kind == "mark" and value == "}":
            stack.pop()
            index += 1
            continue
        if kind == "mark":
            raise ValueError(f"unexpected '{value}' in Liberty, token {index}")
        name = value
        index += 1
        mark = stream[index][1]
        if mark == ":":
            values = []
            index += 1
            while stream[index] != ("mark", ";"):
                values.append(stream[index][1])
                index += 1
            stack[-1].attributes[name] = " ".join(values)
            index += 1
        elif mark == "(":
            args = []
            index += 1
            while stream[index] != ("mark", ")"):
                if stream[index] != ("mark", ","):
                    args.append(stream[index][1])
                index += 1
            index += 1
            if index < len(stream) and stream[index] == ("mark", "{"):
                group = Group(name, args)
                stack[-1].groups.append(group)
                stack.append(group)
                index += 1
            else:
                stack[-1].attributes.setdefault(name, []).append(args)
                if index < len(stream) and stream[index] == ("mark", ";"):
                    index += 1
        else:
            raise ValueError(f"unexpected '{mark}' after {name} in Liberty")
    if len(stack) != 1:
        raise ValueError("unbalanced braces in Liberty")
    return root


def numbers(text):
    return [float(value) for value in text.replace(" ", "").split(",") if value]


class Table:
    def __init__(self, group, templates):
        values = [numbers(row) for row in group.attributes["values"][0]]
        template = templates.get(group.args[0], {}) if group.args else {}
        self.variables = template.get("variables", [])
        self.indices = [numbers(group.attributes[key][0][0]) if key in group.attributes else template["indices"][n]
                        for n, key in enumerate(["index_1", "index_2"][:len(self.variables)])]
        self.values = values

    def lookup(self, point):
        """Linear in each index, from the two entries around the point (or the last two)."""
        def weights(axis, x):
            if len(axis) == 1:
                return [(0, 1.0)]
            upper = next((n for n in range(1, len(axis)) if axis[n] >= x), len(axis) - 1)
            lower = upper - 1
            share = (x - axis[lower]) / (axis[upper] - axis[lower])
            return [(lower, 1.0 - share), (upper, share)]

        coordinates = [point.get(variable, 0.0) for variable in self.variables]
        if not self.variables:
            return self.values[0][0]
        if len(self.variables) == 1:
            row = self.values[0] if len(self.values) == 1 else [row[0] for row in self.values]
            return sum(weight * row[n] for n, weight in weights(self.indices[0], coordinates[0]))
        return sum(first_weight * second_weight * self.values[first][second]
                   for first, first_weight in weights(self.indices[0], coordinates[0])
                   for second, second_weight in weights(self.indices[1], coordinates[1]))


def read_liberty(path):
    with open(path) as handle:
        root = parse(handle.read())
    library = root.groups[0]
    templates = {}
    for group in library.groups:
        if group.kind == "lu_table_template":
            variables = [group.attributes[key] for key in ("variable_1", "variable_2") if key in group.attributes]
            indices = [numbers(group.attributes[key][0][0]) for key in ("index_1", "index_2") if key in group.attributes]
            templates[group.args[0]] = {"variables": variables, "indices": indices}
    cells = [group for group in library.groups if group.kind == "cell"]
    if len(cells) != 1:
        raise ValueError(f"{path}: {len(cells)} cells, one expected")
    pins = {}

    def collect(group):
        for child in group.groups:
            if child.kind == "pin":
                pins[child.args[0]] = child
            elif child.kind == "bus":
                collect(child)

    collect(cells[0])
    return templates, pins


def liberty_value(templates, pin, kind, edge, clock, load):
    timing_type, table_kind, side = KINDS[kind]
    table_name = {"constraint": f"{edge}_constraint", "cell": f"cell_{edge}"}[table_kind]
    found = []
    for timing in pin.groups:
        if timing.kind != "timing" or timing.attributes.get("timing_type") != timing_type:
            continue
        # The clock tree paths name no related pin.
        if not timing_type.endswith("clock_tree_path") and timing.attributes.get("related_pin") != clock:
            continue
        early = "sdf_cond" in timing.attributes
        if timing_type == "rising_edge" and early != (side == "early"):
            continue
        for table in timing.groups:
            if table.kind == table_name:
                found.append(Table(table, templates))
    if len(found) != 1:
        return None, f"{len(found)} {timing_type} {table_name} tables for {clock}"
    point = {"related_pin_transition": 0.0, "constrained_pin_transition": 0.0,
             "input_net_transition": 0.0, "total_output_net_capacitance": load}
    return found[0].lookup(point), None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--figures", required=True, help="the timer's figures (liberty_check.tcl)")
    parser.add_argument("--load", type=float, required=True, help="output load of the timer's session, fF")
    parser.add_argument("--limit", type=float, required=True, help="largest difference that passes, ps")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    for path in (args.liberty, args.figures):
        try:
            open(path).close()
        except OSError:
            print(f"FAIL {path}: missing file")
            return 1
    try:
        templates, pins = read_liberty(args.liberty)
    except (ValueError, KeyError, IndexError) as error:
        print(f"FAIL {args.liberty}: {error}")
        return 1

    rows = []
    others = []
    misses = []
    with open(args.figures) as handle:
        lines = handle.readlines()
    if not lines or lines[-1].strip() != "# end":
        misses.append(f"{args.figures}: the timer's figures end early")
    for number, line in enumerate(lines, 1):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split()
        if len(fields) != 5:
            misses.append(f"{args.figures}:{number}: unparsed line")
            continue
        kind, port, edge, clock, value = fields
        if kind not in KINDS:
            others.append(line.strip())
            continue
        if port not in pins:
            misses.append(f"{port}: no pin in the view")
            continue
        view, problem = liberty_value(templates, pins[port], kind, edge, clock, args.load)
        if problem:
            misses.append(f"{kind} {port} {edge}: {problem}")
            continue
        timer = float(value)
        rows.append((kind, port, edge, clock, timer, view, view - timer))

    with open(args.report, "w") as report:
        report.write(f"Liberty {args.liberty} against {args.figures}\n\n")
        report.write(f"{'kind':34} {'port':22} {'edge':4} {'clock':8} {'timer':>9} {'view':>9} {'diff':>7}\n")
        for kind, port, edge, clock, timer, view, difference in rows:
            mark = "" if abs(difference) <= args.limit else "  FAIL"
            report.write(f"{kind:34} {port:22} {edge:4} {clock:8} {timer:9.2f} {view:9.2f} {difference:7.2f}{mark}\n")
        for miss in misses:
            report.write(f"MISS {miss}\n")
        report.write("\nThe timer's other figures, not compared\n\n")
        for line in others:
            report.write(f"{line}\n")

    for kind in KINDS:
        differences = [row[6] for row in rows if row[0] == kind]
        if differences:
            worst = max(differences, key=abs)
            print(f"liberty check: {kind} {len(differences)} arcs, worst difference {worst:+.2f} ps")
        else:
            misses.append(f"{kind}: no figure")
    over = [row for row in rows if abs(row[6]) > args.limit]
    for miss in misses:
        print(f"FAIL {miss}")
    if over or misses:
        print(f"FAIL {len(over)} arcs differ by more than {args.limit} ps, {len(misses)} not compared")
        return 1
    print(f"PASS {len(rows)} arcs within {args.limit} ps of the timer")
    return 0


if __name__ == "__main__":
    sys.exit(main())
