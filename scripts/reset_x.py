#!/usr/bin/env python3
"""Four-state reset simulation: no control output may be unknown after reset."""
import argparse
import fnmatch
import os
import re
import shlex
import subprocess
import sys

CLK_HALF = 0.5555             # ns, 900 MHz
RING_HALF = 5.0               # ns, 100 MHz
RESET_RING_CYCLES = 4         # the specification's minimum reset length
RESET_AT = 0.1               # ns
RUN_AFTER = 60.0              # ns simulated after release

# CONTROL OUTPUTS BY LEVEL
# Each pattern must match an output of the level's port table. Every one is
# checked from the release of reset on. The handshake outputs that the
# interface document defines during reset are also checked from the edge
# after which it does so, counted from the fall of their domain's reset: a
# top response may still leave in the cycle in which rst_n falls and in the
# one after, and a partition drops its pulses from the first edge that
# samples its reset.
CONTROL = {
    "scratchpad": {
        "table": "Ports of the scratchpad",
        "patterns": ["*_req_ready", "*_rsp_valid", "*_rsp_error", "sched_*", "ring_out_valid", "ring_out_taken"],
        "in_reset": ["*_req_ready", "*_rsp_valid", "sched_alloc_valid", "sched_free_ready", "ring_out_valid"],
        "clk_edge": 2,
        "ring_edge": 2,
    },
    "bank_pair": {
        "table": "Ports of the partition",
        "patterns": ["rsp_valid", "req_credit", "ring_out_valid", "ring_out_taken"],
        "in_reset": ["rsp_valid", "req_credit", "ring_out_valid"],
        "clk_edge": 1,
        "ring_edge": 1,
    },
}

# Handshake inputs and the ring's taken bit are held low as a quiet
# neighbour drives them; every other data input stays unknown.
QUIET_INPUTS = ["*_valid", "*_ready", "*credit*", "ring_in_taken", "scan_en", "test_mode", "*scan_in"]


class CheckError(Exception):
    pass


def port_table(path, title):
    """(name or pattern, direction) of every row of a port table."""
    with open(path) as handle:
        text = handle.read()
    start = text.find(f"\n{title}\n")
    if start < 0:
        raise CheckError(f"no section '{title}' in {path}")
    section = text[start + len(title) + 2:]
    heading = re.search(r"\n\S[^\n]*\n[-=~]{3,}\n", section)
    if heading:
        section = section[:heading.start()]
    section = re.split(r"\n\n(?=\S)", section.split("list-table", 1)[-1])[0]
    rows = re.split(r"\n\s*\* - ", section)[1:]
    ports = []
    for row in rows:
        cells = [cell.strip() for cell in re.split(r"\n\s+- ", "- " + row)]
        cells[0] = cells[0][2:]
        names = re.findall(r"``([^`]+)``", cells[0])
        if len(cells) < 3 or not names:
            continue
        directions = [direction.strip() for direction in cells[2].split(",")]
        if directions[0] not in ("in", "out"):
            continue
        if len(directions) == 1:
            directions *= len(names)
        ports += list(zip(names, directions))
    if not ports:
        raise CheckError(f"no ports in the table of '{title}'")
    return ports


def module_ports(path, top):
    with open(path) as handle:
        text = handle.read()
    match = re.search(rf"^module\s+{top}\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M)
    if not match:
        raise CheckError(f"no module {top} in {path}")
    order = [name.strip() for name in match.group(1).split(",")]
    declared = {}
    for direction, msb, lsb, names in re.findall(r"^\s*(input|output)\s*(?:\[(\d+):(\d+)\])?\s*([^;]*);",
                                                 match.group(2), re.M):
        for name in names.split(","):
            declared[name.strip()] = (direction, int(msb) if msb else None, int(lsb) if lsb else None)
    return [(name, *declared[name]) for name in order]


def testbench(top, ports, control, level):
    clock_edge = CONTROL[level]["clk_edge"]
    ring_edge = CONTROL[level]["ring_edge"]
    reset_ns = RESET_RING_CYCLES * 2 * RING_HALF
    lines = ["`timescale 1ns/1ps", "module reset_x_tb;", "", "  // PORTS"]
    for name, direction, msb, lsb in ports:
        width = f"[{msb}:{lsb}] " if msb is not None else ""
        if direction == "output":
            lines.append(f"  wire {width}{name};")
        elif name in ("clk", "ring_clk"):
            lines.append(f"  logic {name} = 1'b0;")
        elif name in ("rst_n", "ring_rst_n"):
            lines.append(f"  logic {name};")
        elif any(fnmatch.fnmatchcase(name, pattern) for pattern in QUIET_INPUTS):
            lines.append(f"  logic {width}{name} = '0;")
        else:
            lines.append(f"  logic {width}{name} = 'x;")
    connections = ",\n    ".join(f".{name}({name})" for name, *_ in ports)
    lines += ["", f"  {top} dut (", f"    {connections}", "  );", ""]
    lines += [
        "  // CLOCKS AND RESETS",
        "  bit released = 1'b0;",
        f"  always #{CLK_HALF} clk = ~clk;",
        f"  always #{RING_HALF} ring_clk = ~ring_clk;",
        "",
        "  // Both resets fall from unknown between clock edges, so that every",
        "  // register sees the event, and stay low for the minimum length.",
        "  initial begin",
        f"    #{RESET_AT};",
        "    rst_n = 1'b0;",
        "    ring_rst_n = 1'b0;",
        f"    #{reset_ns};",
        "    rst_n = 1'b1;",
        "    ring_rst_n = 1'b1;",
        "    released = 1'b1;",
        f"    #{RUN_AFTER};",
        "    finish_run();",
        "  end",
        "",
        "  // CHECKS",
        "  // Each output is sampled at every falling edge of its clock.",
        "  int clk_edges = 0;",
        "  int ring_edges = 0;",
        "  always @(posedge clk) clk_edges++;",
        "  always @(posedge ring_clk) ring_edges++;",
        "",
    ]
    for name, domain in control:
        clock = "ring_clk" if domain == "ring" else "clk"
        edges = "ring_edges" if domain == "ring" else "clk_edges"
        edge = ring_edge if domain == "ring" else clock_edge
        in_reset = any(fnmatch.fnmatchcase(name, pattern) for pattern in CONTROL[level]["in_reset"])
        window = f"released || {edges} >= {edge}" if in_reset else "released"
        lines += [
            f"  int unknown_{name} = 0;",
            f"  real first_unknown_{name} = -1;",
            f"  always @(negedge {clock})",
            f"    if (({window}) && $isunknown({name})) begin",
            f"      if (unknown_{name} == 0)",
            f"        first_unknown_{name} = $realtime;",
            f"      unknown_{name}++;",
            "    end",
            "",
        ]
    lines += ["  task automatic finish_run();", "    int failed = 0;"]
    for name, domain in control:
        edge = ring_edge if domain == "ring" else clock_edge
        if not any(fnmatch.fnmatchcase(name, pattern) for pattern in CONTROL[level]["in_reset"]):
            edge = "release"
        lines += [
            f"    $display(\"output {name} {domain} from {edge}: %0d unknown samples, first at %0.3f ns\",",
            f"      unknown_{name}, first_unknown_{name});",
            f"    if (unknown_{name}) failed++;",
        ]
    lines += [
        "    if (failed)",
        "      $error(\"reset check: %0d control outputs unknown\", failed);",
        "    else",
        "      $display(\"reset check: every control output defined\");",
        "    $finish;",
        "  endtask",
        "",
        "endmodule",
    ]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=sorted(CONTROL))
    parser.add_argument("--ports", required=True, help="netlist whose header gives the ports")
    parser.add_argument("--interface", required=True, help="the interface document")
    parser.add_argument("--simulator", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("sources", nargs="+")
    args = parser.parse_args()

    # CONTROL OUTPUTS
    ports = module_ports(args.ports, args.level)
    outputs = [name for name, direction, *_ in ports if direction == "output"]
    documented = [name for name, direction in port_table(args.interface, CONTROL[args.level]["table"])
                  if direction == "out"]
    documented_outputs = []
    for entry in documented:
        matched = [name for name in outputs if fnmatch.fnmatchcase(name, entry)]
        if not matched:
            raise CheckError(f"documented output {entry} is not a port of {args.level}")
        documented_outputs += [name for name in matched if name not in documented_outputs]
    control = []
    for pattern in CONTROL[args.level]["patterns"]:
        matched = [name for name in documented_outputs if fnmatch.fnmatchcase(name, pattern)]
        if not matched:
            raise CheckError(f"control pattern {pattern} matches no documented output of {args.level}")
        control += [(name, "ring" if name.startswith("ring_") else "clk") for name in matched
                    if (name, "ring") not in control and (name, "clk") not in control]
    print(f"reset check: {len(control)} control outputs of {args.level}: {' '.join(n for n, _ in control)}")

    # SIMULATION
    os.makedirs(args.out, exist_ok=True)
    bench = os.path.join(args.out, "reset_x_tb.sv")
    with open(bench, "w") as handle:
        handle.write(testbench(args.level, ports, control, args.level))
    for source in args.sources:
        if not os.path.exists(source):
            raise CheckError(f"missing source {source}")
    command = shlex.split(args.simulator) + [*args.sources, bench, "--top", "reset_x_tb", "--seed", str(args.seed)]
    log_path = os.path.join(args.out, "simulation.log")
    with open(os.path.join(args.out, "command.txt"), "w") as handle:
        handle.write(" ".join(command) + "\n")
    with open(log_path, "w") as log:
        status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
    with open(log_path) as handle:
        log_text = handle.read()

    # RESULTS
    results = re.findall(r"^output (\S+) (\w+) from (\w+): (\d+) unknown samples, first at (\S+) ns$",
                         log_text, re.M)
    report = os.path.join(args.out, "report.txt")
    with open(report, "w") as handle:
        handle.write(f"{'output':<20} {'clock':<6} {'checked from':>12} {'unknown':>8} {'first (ns)':>11}\n")
        for name, domain, edge, unknown, first in results:
            start = "release" if edge == "release" else f"edge {edge}"
            handle.write(f"{name:<20} {domain:<6} {start:>12} {unknown:>8} {first if unknown != '0' else '-':>11}\n")
    with open(report) as handle:
        print(handle.read(), end="")
    bad = [name for name, _, _, unknown, _ in results if unknown != "0"]
    if status != 0 or len(results) != len(control) or bad:
        print(f"FAIL reset check of {args.level}: {len(bad)} outputs unknown, {len(results)} of {len(control)} "
              f"reported, simulator exit {status} (see {log_path})")
        sys.exit(1)
    print(f"PASS reset check of {args.level}: {len(control)} control outputs defined")


if __name__ == "__main__":
    try:
        main()
    except (CheckError, OSError) as error:
        print(f"FAIL reset check: {error}")
        sys.exit(1)
