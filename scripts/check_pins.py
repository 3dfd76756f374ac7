#!/usr/bin/env python3
"""Holds a layout's placed pins to the pin table: edge, layers and group order."""

import argparse
import re
import sys

PIN = re.compile(r"^\s*- (\S+) \+ NET \S+(.*?);\s*$", re.S)


def read_table(path):
    """[(group, edge, layers, [port names])], in table order."""
    rows = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.split("#", 1)[0].strip()
            if not line:
                continue
            fields = line.split()
            if len(fields) < 4 or fields[1] not in ("west", "east"):
                raise ValueError(f"{path}:{number}: unread line")
            group, edge, layers, port = fields[0], fields[1], fields[2:-1], fields[-1]
            bus = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", port)
            if bus:
                name, first, last = bus.group(1), int(bus.group(2)), int(bus.group(3))
                step = -1 if first > last else 1
                names = [f"{name}[{bit}]" for bit in range(first, last + step, step)]
            else:
                names = [port]
            rows.append((group, edge, layers, names))
    return rows


def read_def_pins(path):
    """Die width and height (um) and {pin: (layer, x, y)} of the signal pins."""
    with open(path) as handle:
        text = handle.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M).group(1)
    pins = {}
    for entry in section.split("\n    - ")[1:]:
        name = entry.split()[0]
        if "USE SIGNAL" not in entry:
            continue
        layer = re.search(r"\+ LAYER (\S+)", entry)
        place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", entry)
        if not layer or not place:
            raise ValueError(f"{path}: pin {name} has no layer or place")
        pins[name] = (layer.group(1), int(place.group(1)) / units, int(place.group(2)) / units)
    return (die[2] - die[0]) / units, (die[3] - die[1]) / units, pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--table", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    try:
        rows = read_table(args.table)
        width, height, pins = read_def_pins(args.def_file)
    except (OSError, ValueError, AttributeError) as error:
        print(f"FAIL {error}")
        return 1

    failures = []
    listed = set()
    groups = {}
    for group, edge, layers, names in rows:
        entry = groups.setdefault(group, {"edge": edge, "layers": set(), "ys": [], "count": 0})
        for name in names:
            listed.add(name)
            if name not in pins:
                failures.append(f"{name}: no such pin in the layout")
                continue
            layer, x, y = pins[name]
            edge_x = 0.0 if edge == "west" else width
            if abs(x - edge_x) > 0.5:
                failures.append(f"{name}: at x {x:.3f}, not on the {edge} edge")
            if layer not in layers:
                failures.append(f"{name}: on {layer}, not on {' or '.join(layers)}")
            entry["layers"].add(layer)
            entry["ys"].append(y)
            entry["count"] += 1
    for name in sorted(set(pins) - listed):
        failures.append(f"{name}: placed but not in the table")

    # NORTH TO SOUTH
    report_lines = [f"{'group':10} {'edge':5} {'pins':>5} {'north_um':>9} {'south_um':>9} layers"]
    for edge in ("west", "east"):
        previous = None
        for group, entry in groups.items():
            if entry["edge"] != edge or not entry["ys"]:
                continue
            north, south = max(entry["ys"]), min(entry["ys"])
            report_lines.append(f"{group:10} {edge:5} {entry['count']:5d} {north:9.3f} {south:9.3f} "
                                f"{' '.join(sorted(entry['layers']))}")
            if previous and north >= previous[1]:
                failures.append(f"{group} reaches {north:.3f} um, north of {previous[0]}'s southmost pin "
                                f"at {previous[1]:.3f} um")
            previous = (group, south)

    with open(args.report, "w") as report:
        report.write(f"Pins of {args.def_file} against {args.table}, die {width:.3f} x {height:.3f} um\n\n")
        report.write("\n".join(report_lines) + "\n")
        for failure in failures:
            report.write(f"FAIL {failure}\n")
    for edge in ("west", "east"):
        count = sum(entry["count"] for entry in groups.values() if entry["edge"] == edge)
        print(f"pins: {edge} edge {count} pins in {sum(e['edge'] == edge for e in groups.values())} groups")
    for failure in failures[:10]:
        print(f"FAIL {failure}")
    if failures:
        print(f"FAIL {len(failures)} pins or groups break the table")
        return 1
    print(f"PASS {len(listed)} pins on their edge and layers, groups in the table's order")
    return 0


if __name__ == "__main__":
    sys.exit(main())
