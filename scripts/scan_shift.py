#!/usr/bin/env python3
"""Scan shift simulation through every chain of a stitched netlist."""
import argparse
import os
import re
import shlex
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist

PATTERN = 64                  # checked bits behind each chain's fill
HALF_PERIOD = 2.5             # ns, the 5 ns shift clock
RING_HALF_PERIOD = 3.7        # ns, runs apart from clk to show the test clock mux


class ChainError(Exception):
    pass


def index_loads(module):
    """Loads on each net that can carry a chain: {net: [(kind, instance, pin)]}."""
    loads = {}
    for cell, name, pins in module.instances:
        for pin, bits in pins.items():
            for bit, net in enumerate(bits):
                loads.setdefault(net, []).append((cell, name, pin, bit, pins))
    for left, right in module.assigns:
        loads.setdefault(right, []).append(("assign", left, "", 0, {}))
    return loads


def next_stops(module, loads, net, partition):
    """Scan inputs, partition chains and scan outputs that a net reaches
    through buffers and inverters, each with its inversion."""
    outputs = {bit for port, direction in module.directions.items()
               if direction == "output" and re.fullmatch(r"(part_)?scan_out", port)
               for bit in module.port_bits(port)}
    found = []
    seen = set()
    queue = [(net, 0)]
    while queue:
        net, parity = queue.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in outputs:
            found.append(("port", net, parity))
        for cell, name, pin, bit, pins in loads.get(net, []):
            if cell == "assign":
                queue.append((name, parity))
            elif cell.startswith("SDFH") and pin == "SI":
                found.append(("flop", pins["QN"][0], parity))
            elif re.match(r"(BUF|HB)", cell) and pin == "A":
                queue.append((pins["Y"][0], parity))
            elif re.match(r"(INV|CKINV)", cell) and pin == "A":
                queue.append((pins["Y"][0], parity ^ 1))
            elif partition and cell == partition.name and pin == "scan_in":
                chain = int(re.search(r"\[(\d+)\]$", partition.port_bits("scan_in")[bit]).group(1))
                out_bit = partition.port_bits("scan_out").index(f"scan_out[{chain}]")
                found.append(("partition", (name, chain, pins["scan_out"][out_bit]), parity))
    return found


def trace(module, loads, start_port, partition=None, partition_chains=None):
    """Length and inversion of the chain that starts at an input bit."""
    net = start_port
    length = 0
    parity = 0
    flops = 0
    while True:
        stops = next_stops(module, loads, net, partition)
        if len(stops) != 1:
            raise ChainError(f"{module.name}: chain from {start_port} has {len(stops)} successors "
                             f"after {length} flops")
        kind, target, inversion = stops[0]
        parity ^= inversion
        if kind == "port":
            return {"end": target, "length": length, "invert": parity, "flops": flops}
        if kind == "flop":
            length += 1
            flops += 1
            parity ^= 1
            net = target
        else:
            instance, chain, out_net = target
            inner = partition_chains[chain]
            length += inner["length"]
            parity ^= inner["invert"]
            net = out_net


def chain_ports(module):
    inputs = [port for port in module.ports
              if module.directions.get(port) == "input" and re.fullmatch(r"(part_)?scan_in", port)]
    chains = []
    for port in inputs:
        for bit in reversed(module.port_bits(port)):
            chains.append(bit)
    return chains


def testbench(module, chains, top_level):
    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;", ""]
    count = len(chains)
    longest = max(chain["length"] for chain in chains)
    lines += [
        f"  localparam int CHAINS = {count};",
        f"  localparam int CYCLES = {longest + PATTERN};",
        "  localparam int LENGTH [CHAINS] = '{" + ", ".join(str(c["length"]) for c in chains) + "};",
        "  localparam bit INVERT [CHAINS] = '{" + ", ".join(str(c["invert"]) for c in chains) + "};",
        "",
        "  // PORTS",
    ]
    held = {"scan_en": 1, "test_mode": 1, "rst_n": 1, "ring_rst_n": 1}
    for port in module.ports:
        direction = module.directions[port]
        width = ""
        if port in module.ranges:
            msb, lsb = module.ranges[port]
            width = f"[{msb}:{lsb}] "
        if direction == "output":
            lines.append(f"  wire {width}{port};")
        elif port == "clk":
            lines.append("  logic clk = 1'b0;")
        elif port == "ring_clk" and top_level:
            lines.append("  logic ring_clk = 1'b0;")
        elif port == "ring_clk":
            lines.append("  wire ring_clk;")
        elif re.fullmatch(r"(part_)?scan_in", port):
            lines.append(f"  logic {width}{port};")
        else:
            lines.append(f"  logic {width}{port} = '{held.get(port, 0)};")
    connections = ",\n    ".join(f".{port}({port})" for port in module.ports)
    lines += ["", f"  {module.name} dut (", f"    {connections}", "  );", ""]

    lines += ["  // CLOCKS", f"  always #{HALF_PERIOD} clk = ~clk;"]
    if top_level:
        lines.append(f"  always #{RING_HALF_PERIOD} ring_clk = ~ring_clk;")
    else:
        lines.append("  assign ring_clk = clk;  // the top's test clock mux in shift mode")
    lines += ["", "  // CHAIN ENDS", "  logic [CHAINS-1:0] chain_in = '0;", "  wire [CHAINS-1:0] chain_out;"]
    for index, chain in enumerate(chains):
        lines.append(f"  assign {chain['start']} = chain_in[{index}];")
        lines.append(f"  assign chain_out[{index}] = {chain['end']};")

    names = ", ".join(f'"{chain["start"]}"' for chain in chains)
    lines += [
        "",
        "  // SHIFT",
        "  // Every flop starts unknown, so a chain's output must become known",
        "  // exactly when its first bit arrives.",
        f"  string name [CHAINS] = '{{{names}}};",
        "  bit sent [CHAINS][CYCLES];",
        "  int first_known [CHAINS];",
        "  int wrong [CHAINS];",
        "  int failed = 0;",
        "",
        "  initial begin",
        "    for (int k = 0; k < CHAINS; k++) begin",
        "      first_known[k] = -1;",
        "      wrong[k] = 0;",
        "    end",
        "    for (int cycle = 0; cycle < CYCLES; cycle++) begin",
        "      for (int k = 0; k < CHAINS; k++) begin",
        "        if (first_known[k] < 0 && !$isunknown(chain_out[k]))",
        "          first_known[k] = cycle;",
        "        if (cycle >= LENGTH[k] && chain_out[k] !== (sent[k][cycle - LENGTH[k]] ^ INVERT[k]))",
        "          wrong[k]++;",
        "        sent[k][cycle] = $urandom_range(1);",
        "        chain_in[k] = sent[k][cycle];",
        "      end",
        "      @(negedge clk);",
        "    end",
        "",
        "    // RESULTS",
        "    for (int k = 0; k < CHAINS; k++) begin",
        "      $display(\"chain %s length %0d inverting %0d known after %0d shifts, %0d of %0d bits wrong\",",
        "        name[k], LENGTH[k], INVERT[k], first_known[k], wrong[k], CYCLES - LENGTH[k]);",
        "      if (first_known[k] != LENGTH[k] || wrong[k] != 0)",
        "        failed++;",
        "    end",
        "    if (failed)",
        "      $error(\"scan shift: %0d chains failed\", failed);",
        "    else",
        "      $display(\"scan shift: every chain passed\");",
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--partition-netlist")
    parser.add_argument("--partition", default="bank_pair")
    parser.add_argument("--cells", required=True, help="cell models")
    parser.add_argument("--models", nargs="*", default=[], help="macro models")
    parser.add_argument("--simulator", required=True, help="command that compiles and runs")
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    started = time.time()
    sources = [args.netlist]

    # CHAINS OF THE PARTITION
    partition = None
    partition_chains = None
    if args.partition_netlist:
        partition = netlist.parse(args.partition_netlist, keep={args.partition})[args.partition]
        partition_loads = index_loads(partition)
        partition_chains = {}
        for start in chain_ports(partition):
            chain = trace(partition, partition_loads, start)
            index = int(re.search(r"\[(\d+)\]$", start).group(1))
            if chain["end"] != f"scan_out[{index}]":
                raise ChainError(f"{args.partition}: chain from {start} ends at {chain['end']}")
            partition_chains[index] = chain
        sources.append(args.partition_netlist)

    # CHAINS OF THE DESIGN
    module = netlist.parse(args.netlist, keep={args.top})[args.top]
    loads = index_loads(module)
    chains = []
    for start in chain_ports(module):
        chain = trace(module, loads, start, partition, partition_chains)
        expected_end = start.replace("scan_in", "scan_out")
        if chain["end"] != expected_end:
            raise ChainError(f"{args.top}: chain from {start} ends at {chain['end']}, not {expected_end}")
        chain["start"] = start
        chains.append(chain)
    if not chains:
        raise ChainError(f"{args.top}: no scan input port")
    print(f"scan shift: {len(chains)} chains traced in {args.top}, "
          f"{min(c['length'] for c in chains)} to {max(c['length'] for c in chains)} flops")

    # SIMULATION
    bench = os.path.join(args.out, "scan_shift_tb.sv")
    with open(bench, "w") as handle:
        handle.write(testbench(module, chains, top_level=partition is not None))
    command = shlex.split(args.simulator) + [bench, args.cells, *args.models, *sources,
                                               "--top", "scan_shift_tb", "--seed", str(args.seed)]
    with open(os.path.join(args.out, "command.txt"), "w") as handle:
        handle.write(" ".join(command) + "\n")
    log_path = os.path.join(args.out, "simulation.log")
    with open(log_path, "w") as log:
        status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
    with open(log_path) as handle:
        log_text = handle.read()

    # RESULTS
    results = re.findall(r"^chain (\S+) length (\d+) inverting (\d) known after (-?\d+) shifts, "
                         r"(\d+) of (\d+) bits wrong$", log_text, re.M)
    report = os.path.join(args.out, "report.txt")
    failures = 0
    with open(report, "w") as handle:
        handle.write(f"{'chain':<20} {'flops':>6} {'inverts':>8} {'known after':>12} {'wrong':>6}\n")
        for name, length, invert, known, wrong, checked in results:
            good = int(known) == int(length) and int(wrong) == 0
            failures += not good
            handle.write(f"{name:<20} {length:>6} {invert:>8} {known:>12} {wrong:>6}"
                         f"{'' if good else '  FAIL'}\n")
    with open(report) as handle:
        print(handle.read(), end="")
    seconds = time.time() - started
    if status != 0 or len(results) != len(chains) or failures:
        print(f"FAIL scan shift of {args.top}: {failures} chains wrong, {len(results)} of {len(chains)} "
              f"reported, simulator exit {status} (see {log_path}), {seconds:.0f} s")
        sys.exit(1)
    print(f"PASS scan shift of {args.top}: {len(chains)} chains, {seconds:.0f} s")


if __name__ == "__main__":
    try:
        main()
    except (ChainError, OSError, KeyError) as error:
        print(f"FAIL scan shift: {error}")
        sys.exit(1)
