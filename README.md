# limburger-spm

The handler scratchpad of one handler cluster of a 200G HPC NIC: 64 KB shared by
eight RV32 handler cores and the packet DMA, in 16 banks of 512 x 64 bits with
near-memory 64-bit atomics and a 64-slot message allocator. It is written in
SystemVerilog and implemented on ASAP7 at 900 MHz (SS, 0.63 V, 100 C) with RVT
and LVT cells only, since the product drops the SLVT mask. The design has two
levels: the partition `bank_pair` (two banks, four `fakeram_256x64` SRAMs),
hardened once and placed eight times, and the top `scratchpad` with the port
stages, request spine, landing buffers, response merge, slot allocator and the
head of the control ring.

<img src="doc/img/scratchpad_route.png" width="180" alt="scratchpad top routed">
<img src="doc/img/bank_pair.png" width="40" alt="bank_pair routed">

The routed top (left, the layout of `scratchpad_signoff_2`, commit b1b2e13)
and the routed partition (right, run `bank_pair_route_8`).

**Status.** The design as a whole is not signed off. The partition
`bank_pair` is: its fifth whole sign-off (`runs/bank_pair_signoff_5.rst`,
commit dc86891, on the frozen RTL) ended in SIGNOFF PASS with no pending row.
The top now routes clean with no router violation, on its 378 x 756 um
floorplan, and its LVS passes. Its second whole sign-off
(`runs/scratchpad_signoff_2.rst`, commit b1b2e13) ended in SIGNOFF FAIL:
routing, LVS, clocks and the record passed but were failed for stale rows
of the pending list, which are taken out (a partial run of routing, LVS and
clocks with the new list passed all three), and slack, electrical, DRC,
power and IR stay open in `signoff/pending`. The RTL is frozen at dc86891, which forms the
response merge as two partial ORs, one per row of partitions, the change
that the top's route called for. Figures below come from the runs named,
on the commits that `runs/runs.csv` gives.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock | 900 MHz (1.111 ns) at SS | partition met after routing, WNS +24.4 ps, hold +10.1 ps (flow's figures) | `bank_pair_route_8` |
| | | partition sign-off slack +37.3 ps setup, +3.9 ps hold in every mode and corner, SIGNOFF PASS | `bank_pair_signoff_5` |
| | | top -61.7 ps placed, -46.1 ps at global route (flow's figures, which also time the partitions' scan inputs in func mode) | trial m12, `scratchpad_route_3` |
| | | top sign-off on its clean route: setup -226.0 ps at SS (812 ends), -20.1 ps at TT, +91.3 ps at FF; hold -3.1 ps in func at FF (one end), -25.5 ps in shift at TT | `scratchpad_signoff_2` |
| | | flat across both levels: setup -237.6 ps and hold -19.0 ps at SS, setup +104.8 ps and hold -14.2 ps at FF | `make checks` on `scratchpad_signoff_2` |
| No SLVT instance | 0 | 0 at both levels (Vt report) | `make check-vt` |
| Partition cells | about 25,000 (limit setting 50,000) | 27,686 synthesized at `REQ_DEPTH` 4 | `bank_pair-synth` |
| Top cells | about 17,000 (limit setting 34,000) | 35,383 synthesized (partitions as black boxes), 106,072 placed, most of the difference repair buffers; 256,789 at both levels | `scratchpad_signoff_2` |
| Partition starting utilization | 52% | 52.0% (57.56 x 310.23 um core) | `bank_pair_place_5` |
| Top channels | at most 12 um | 11.988 um between columns, 11.61 um between rows | `make checks` on `scratchpad_signoff_2` |
| Load latency | at most 6 cycles | 6 (`FIGURE load_latency_cycles`) | bench `test=latency` |
| Sustained rate | at least 6 accesses per cycle | 8.09 (`FIGURE accesses_per_cycle`) | bench `test=workload` |
| Static IR drop | 3% per rail (1.0% partition, 2.0% top) | partition 0.26% on VDD and VSS at 40.3 mW (typical SRAM model, so an estimate); top not run (sign-off stops on the locked SRAM power entry) | `bank_pair_signoff_5`, `scratchpad_signoff_2` |
| Coverage | 90% lines and branches | 100% and 100% | sign-off `--only coverage` |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30 and 19 of 20 (top's draw, RTL dc86891); survivor 106 at rtl/ring_node.sv:213 has no better test (*Verification notes*, section "Latest draw") | sign-off `--only mutants` |
| Port register skew | 5% of the period (55.6 ps) | partition 122.6 ps by sign-off's figure, passing its check; top 47.6 ps, passing | `bank_pair_signoff_4`, `scratchpad_signoff_2` |

## What is closed and what is open

Done: the partition's sign-off, the specification and its review table, the
two protocol models, the RTL of both levels (frozen), the bench with its
reference model (eleven runs, all passing on RTL and on the partition's
netlists), coverage and mutants at their bars, the technology set-up without
SLVT, synthesis, the partition's floorplan, scan, placement, clock tree,
routing, GDS and timing views, its equivalence proofs, the top's floorplan,
scan, placement, clock tree and a detailed route with no violation, its
finish stage with the merged GDS, its hand-off LEF and Liberty for each
corner, and, on the top's final netlists, LVS, equivalence, crossings, the
scan shift through all 40 chains, the reset check, channel widths and the
Vt report.

Open (see `runs/` and `signoff/pending`):

- The top misses setup by 226 ps at SS in func mode (812 ends, by sign-off).
  The worst paths are the port stages' address checks from the west edge
  (DMA and cores), the partitions' credit returns into the port stages, and
  the spine's far bits into the south row. Hold misses by 3.1 ps at one end
  in func at FF and by up to 25.5 ps on the partitions' scan inputs in
  shift mode.
- 219 pins are over their slew limit at SS, nearly all of them the far
  partitions' spine pins, whose row nets the flow keeps from further
  buffering (one BUFx12f over about 300 um of M6); sign-off also wants a
  buffer on `rst_n`.
- Power and IR stop because the locked limits give the SRAM a macro power
  at the top, where it lies inside the partitions; the IR sum of both
  levels therefore has no top figure.
- Flat timing fails (above), and our own port-skew check fails at the port
  stages' clock gates (up to 212.8 ps ahead of the mean at SS).
- The top places 106,072 cells against the plan's 17,000:
  repair buffers on the landing entries' fanout and on the partitions'
  responses make up most of them.
- The surviving control mutant at `rtl/ring_node.sv:213` (the enable of
  `status_hold`) has no better test; it is analysed in *Verification notes*,
  section "Latest draw".
- DRC: two rules fail on the clean route, M6.W.2 (864 markers) and
  V7.M7.EN.1 (118). The first marker of each lies at a crossing of the core
  grid's M5 and M8 straps, whose stacks follow the 1.6 um M8 strap, while
  the partition's macro grid holds its stacks to four rows of cuts.
- `make signoff` was not run from a clean checkout end to end. The layouts
  were built by the make targets in the build cache from committed files,
  and each sign-off ran on a clean clone with those files copied in.
- The release.

## Building and testing

The project needs the machine's tools: the `signoff` command (the project's
sign-off), synthesis, place and route, simulation and equivalence tools (named
with their versions in [tools/README.rst](tools/README.rst)), OpenROAD,
KLayout, Verilator, Tcl and Python 3, and `rumur` (Debian package) for the
protocol models. The ASAP7 kit is read from `$FLOW_HOME/platforms/asap7`.

The landing test is `bash .ci/run`. It runs sign-off's lock, design, bench,
coverage and mutant checks, the partition's flow through global placement with
its equivalence proof, the floorplan, scan and reset checks, and the early
sign-off of both levels, and ends with a line `N passed, N failed`.

Other targets:

| Target | What it does |
|---|---|
| `make bank_pair-place` | synthesis, floorplan, scan swap and placement of the partition |
| `make bank_pair-views` | clock tree, routing, GDS and the partition's LEF and Liberty for each corner |
| `make scratchpad-groute` | the top from synthesis to global route on the partition's views |
| `make scratchpad-final` | the top's clock tree, routing, fillers, merged GDS and parasitics |
| `make scratchpad-views` | the top's hand-off LEF and Liberty for each corner |
| `make checks` | the project's own checks (scan shift, reset from unknown, flat timing, port skew, IR sum, channels, Vt) |
| `make signoff` | every level from a clean clone to GDS, a whole sign-off of each, then `make checks` |
| `make model` | the two protocol models (outside the landing test) |

Build products go under `build/`, which a developer may make a link to a
cache folder. Every stage records a hash of its inputs and is redone only when
one of them changes in content.

## Documents

- `doc/plan.rst`: the specification, with its floorplan, clocking and budgets.
- `doc/interface.rst`: ports, registers and the outcome wherever requests meet.
- `doc/design_review.rst`: the review table and what covers each case.
- `doc/model_check.rst`, `doc/verification.rst`, `doc/project_checks.rst`:
  the models, the bench's coverage and mutants, and the project's own checks.
- `doc/partition_budgets.rst`, `doc/floorplan_top.rst`: the floorplans and port budgets.
- `doc/integration.rst`: hand-off notes for the cluster owner.
- `runs/`: the run table and a record of each run that decided something.
