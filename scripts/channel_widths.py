#!/usr/bin/env python3
"""Channels between the partition instances of the top's placed DEF."""
import argparse
import re
import sys

LIMIT_UM = 12.0               # the specification's widest channel


def macro_size(lef_path, macro):
    with open(lef_path) as handle:
        text = handle.read()
    match = re.search(rf"^MACRO\s+{macro}\b.*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.S | re.M)
    if not match:
        raise ValueError(f"no SIZE of {macro} in {lef_path}")
    return float(match.group(1)), float(match.group(2))


def placements(def_path, macro):
    with open(def_path) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    found = []
    for name, x, y, orient in re.findall(
            rf"^\s*-\s+(\S+)\s+{macro}\b[^;]*?\+\s+(?:FIXED|PLACED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)",
            text, re.M):
        found.append((name, int(x) / units, int(y) / units, orient))
    return found


def neighbours(boxes, axis):
    """Channel from each instance to its nearest neighbour beyond it along
    one axis, among those that face it across the channel."""
    low, high = ("x0", "x1") if axis == "x" else ("y0", "y1")
    side_low, side_high = ("y0", "y1") if axis == "x" else ("x0", "x1")
    channels = []
    for box in boxes:
        facing = [other for other in boxes if other is not box
                  and other[side_low] < box[side_high] and other[side_high] > box[side_low]
                  and other[low] >= box[low] + (box[high] - box[low]) / 2]
        if facing:
            nearest = min(facing, key=lambda other: other[low])
            channels.append((f"{box['name']} | {nearest['name']}", nearest[low] - box[high]))
    return channels


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--macro", default="bank_pair")
    parser.add_argument("--count", type=int, default=8)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    width, height = macro_size(args.lef, args.macro)
    boxes = []
    for name, x, y, orient in placements(args.def_path, args.macro):
        w, h = (height, width) if orient in ("E", "W", "FE", "FW") else (width, height)
        boxes.append({"name": name, "x0": x, "y0": y, "x1": x + w, "y1": y + h})
    if len(boxes) != args.count:
        raise ValueError(f"{len(boxes)} placed instances of {args.macro}, expected {args.count}")

    column_gaps = neighbours(boxes, "x")
    row_gaps = neighbours(boxes, "y")
    failures = 0
    with open(args.report, "w") as report:
        report.write(f"{args.macro} {width} x {height} um, {len(boxes)} instances\n\n"
                     f"{'direction':<10} {'instances':<22} {'width_um':>9}\n")
        for direction, channels in (("east", column_gaps), ("north", row_gaps)):
            for label, gap in channels:
                bad = gap > LIMIT_UM or gap < 0
                failures += bad
                report.write(f"{direction:<10} {label:<22} {gap:>9.3f}{'  FAIL' if bad else ''}\n")
    with open(args.report) as handle:
        print(handle.read(), end="")
    widest = max([gap for _, gap in column_gaps + row_gaps], default=0.0)
    if failures or not column_gaps + row_gaps:
        print(f"FAIL {failures} channels over {LIMIT_UM} um or overlapping (widest {widest:.3f} um)")
        sys.exit(1)
    print(f"PASS every channel within {LIMIT_UM} um (widest {widest:.3f} um)")


if __name__ == "__main__":
    try:
        main()
    except (OSError, ValueError, AttributeError) as error:
        print(f"FAIL channel widths: {error}")
        sys.exit(1)
