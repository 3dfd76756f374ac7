#!/usr/bin/env python3

import argparse
import re
import sys

# Name prefixes given by the layout steps, first match wins.
MASTERS = [
    ("decap", r"^DECAP"),
    ("filler", r"^FILLER"),
    ("tap", r"^TAPCELL"),
    ("tie", r"^TIE"),
]
CLASSES = [
    ("clock tree", r"^(clkbuf_|clkload|cts_|.*_clock_delay_|.*_skew_)"),
    ("hold delay", r"^(hold[0-9]|eco_hold)"),
    ("spine row repeater", r"^(spine_row_|eco_slew)"),
    ("port buffer", r"^(input[0-9]|output[0-9]|.*_port_buffer|.*_far_buffer|.*_far_repeater)"),
    ("repair: rebuffer", r"^rebuffer"),
    ("repair: slew and load", r"^load_slew"),
    ("repair: wire length", r"^max_length"),
    ("repair: fanout and split", r"^(split|fanout|wire|buf)[0-9]"),
    ("clock gate enable buffer", r"^clkgate_enable"),
    ("repair: other", r"^(remap|clone|gate_cloning|dont_care)"),
    ("partition", None),
    ("synthesized", r"^(_[0-9]+_|.*\$_|.*\.u_(icg|sram|mux|sel_inv)$)"),
]


def read_components(path):
    components = []
    with open(path) as handle:
        inside = False
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside:
                match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
                if match:
                    components.append((match.group(1).replace("\\", ""), match.group(2)))
    if not components:
        sys.exit(f"FAIL no components read from {path}")
    return components


def classify(name, master, partition):
    for label, pattern in MASTERS:
        if re.match(pattern, master):
            return label
    for label, pattern in CLASSES:
        if pattern is None:
            if master == partition:
                return label
            continue
        if re.match(pattern, name):
            return label
    return "other"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--partition", default="bank_pair")
    args = parser.parse_args()

    counts = {}
    for name, master in read_components(args.def_file):
        label = classify(name, master, args.partition)
        counts[label] = counts.get(label, 0) + 1

    total = sum(counts.values())
    for label in [item[0] for item in MASTERS + CLASSES] + ["other"]:
        if label in counts:
            print(f"{label:28s} {counts[label]:8d}")
    print(f"{'all instances':28s} {total:8d}")


if __name__ == "__main__":
    main()
