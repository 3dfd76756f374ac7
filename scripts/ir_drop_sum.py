#!/usr/bin/env python3
"""Static IR drop of the two levels added per rail."""
import argparse
import json
import re
import sys

LIMIT_PCT = 3.0               # the specification's limit per rail, both levels together
SHARES_PCT = {"scratchpad": 2.0, "bank_pair": 1.0}


def drops(path):
    """Drop in percent for each supply net of one sign-off report.

    The drop of each net is taken from a figure ir_drop_pct_NET or from the
    ir check's item for that net. Where a report gives only the worst net,
    that figure stands for every rail, which can only overstate the sum.
    """
    with open(path) as handle:
        report = json.load(handle)
    check = report.get("checks", {}).get("ir", {})
    figures = dict(report.get("figures", {}))
    for key, value in check.get("figures", {}).items():
        if isinstance(value, (int, float)):
            figures[key] = value
    per_net = {}
    for key, value in figures.items():
        match = re.fullmatch(r"ir_drop_pct_(\w+)", key)
        if match and isinstance(value, (int, float)):
            per_net[match.group(1)] = float(value)
    for item in check.get("items", []):
        match = re.search(r"(-?\d+(?:\.\d+)?)\s*%", item.get("text", ""))
        name = item.get("name", "").split("/")[-1]
        if match and name and name not in per_net and re.fullmatch(r"[A-Za-z]\w*", name):
            per_net[name] = float(match.group(1))
    worst = figures.get("ir_drop_pct")
    if not per_net and not isinstance(worst, (int, float)):
        raise ValueError(f"{path} has no ir_drop_pct figure (was the ir check run?)")
    return per_net, worst, report.get("verdict", "?")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-report", required=True)
    parser.add_argument("--partition-report", required=True)
    parser.add_argument("--rails", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    levels = {"scratchpad": drops(args.top_report), "bank_pair": drops(args.partition_report)}
    failures = 0
    lines = [f"{'rail':<6} {'scratchpad %':>13} {'bank_pair %':>12} {'sum %':>7} {'limit %':>8}"]
    for rail in args.rails:
        values = []
        for level in ("scratchpad", "bank_pair"):
            per_net, worst, _ = levels[level]
            value = per_net.get(rail, worst)
            if value is None:
                raise ValueError(f"{level} reports no drop for {rail} and no worst figure")
            values.append(float(value))
        total = sum(values)
        bad = total > LIMIT_PCT
        failures += bad
        lines.append(f"{rail:<6} {values[0]:>13.3f} {values[1]:>12.3f} {total:>7.3f} {LIMIT_PCT:>8.1f}"
                     f"{'  FAIL' if bad else ''}")
    for level, (per_net, worst, verdict) in levels.items():
        source = "per net" if per_net else "worst net for every rail"
        lines.append(f"{level}: {source}, share {SHARES_PCT[level]}%, sign-off verdict {verdict}")
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    if failures:
        print(f"FAIL {failures} rails over {LIMIT_PCT}% of static IR drop")
        sys.exit(1)
    print(f"PASS every rail within {LIMIT_PCT}% of static IR drop")


if __name__ == "__main__":
    try:
        main()
    except (OSError, ValueError, json.JSONDecodeError) as error:
        print(f"FAIL IR drop sum: {error}")
        sys.exit(1)
