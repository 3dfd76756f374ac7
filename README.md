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

<img src="doc/img/scratchpad_place.png" width="180" alt="scratchpad top after global route">
<img src="doc/img/bank_pair.png" width="40" alt="bank_pair routed">

The top after global route (left, run `scratchpad_place_21`) and the routed
partition (right, run `bank_pair_route_8`).

**Status.** The design as a whole is not signed off. The partition
`bank_pair` is: its fourth whole sign-off (`runs/bank_pair_signoff_4.rst`,
commit 72953cd, on the frozen RTL) ended in SIGNOFF PASS with no pending row.
The top is placed within 5% of the period (-16.1 ps at SS,
`scratchpad_place_21`) on its 378 x 756 um floorplan, but its detailed route
does not close. Its first whole sign-off (`runs/scratchpad_signoff_1.rst`,
commit 23bcd1c) ran on a layout whose route stopped with 461,533 violations,
and ended in SIGNOFF FAIL; every miss stands in `signoff/pending`. The RTL is
frozen at 926a89e, short of the change to the response merge that the top's
route calls for. Figures below come from the runs named, on the commits that
`runs/runs.csv` gives.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock | 900 MHz (1.111 ns) at SS | partition met after routing, WNS +24.4 ps, hold +10.1 ps (flow's figures) | `bank_pair_route_8` |
| | | partition sign-off slack +37.3 ps setup, +3.9 ps hold in every mode and corner, SIGNOFF PASS | `bank_pair_signoff_4` |
| | | top WNS -16.1 ps, TNS -18.7 ps placed; -58.1 ps, TNS -0.70 ns at global route | `scratchpad_place_21` |
| | | top -249 ps after the clock tree, on global routes | `scratchpad_clock_8` |
| | | top sign-off on the unfinished route: setup -204.6 ps, hold -18.7 ps; flat across both levels -295.2 ps at SS | `scratchpad_signoff_1` |
| No SLVT instance | 0 | 0 at both levels (Vt report) | `make check-vt` |
| Partition cells | about 25,000 (limit setting 50,000) | 27,686 synthesized at `REQ_DEPTH` 4 | `bank_pair-synth` |
| Top cells | about 17,000 (limit setting 34,000) | 34,674 synthesized (partitions as black boxes), 104,894 placed | `scratchpad_place_21` |
| Partition starting utilization | 52% | 52.0% (57.56 x 310.23 um core) | `bank_pair_place_5` |
| Top channels | at most 12 um | 11.988 um between columns, 11.61 um between rows | `scratchpad_place_21` |
| Load latency | at most 6 cycles | 6 (`FIGURE load_latency_cycles`) | bench `test=latency` |
| Sustained rate | at least 6 accesses per cycle | 8.09 (`FIGURE accesses_per_cycle`) | bench `test=workload` |
| Static IR drop | 3% per rail (1.0% partition, 2.0% top) | partition 0.26% on VDD and VSS at 40.3 mW (typical SRAM model, so an estimate); top not run (sign-off stops on the locked SRAM power entry) | `bank_pair_signoff_4`, `scratchpad_signoff_1` |
| Coverage | 90% lines and branches | 100% and 100% | sign-off `--only coverage` |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30 and 19 of 20 (top's draw, RTL 926a89e); survivor rtl/ring_node.sv:213 not analysed | sign-off `--only mutants` |
| Port register skew | 5% of the period (55.6 ps) | partition 122.6 ps by sign-off's figure, passing its check; top 57.2 ps, one register over | `bank_pair_signoff_4`, `scratchpad_signoff_1` |

## What is closed and what is open

Done: the partition's sign-off, the specification and its review table, the
two protocol models, the RTL of both levels (frozen), the bench with its
reference model (eleven runs, all passing on RTL and on the partition's
netlists), coverage and mutants at their bars, the technology set-up without
SLVT, synthesis, the partition's floorplan, scan, placement, clock tree,
routing, GDS and timing views, its equivalence proofs, the top's placement
within 5% of the period, the top's finish stage with its GDS merge, and on
the top's final netlist the scan shift through all 40 chains, the reset
check, channel widths and the Vt report.

Open (see `runs/` and `signoff/pending`):

- The top's detailed route does not close (`runs/scratchpad_route_2.rst`):
  every trial left 120,000 to 460,000 violations, mostly shorts on M5 to M7
  in the west strip's east part and the first channel at mid-height, where
  the landing buffers and response merges stand together. The layout picture
  below shows the M7 wiring spread over the strip's middle. A merge split by
  halves of the strip, a change to the RTL, is the next step.
- The top's first whole sign-off failed on that layout: routing, LVS shorts,
  electrical, DRC, setup (-204.6 ps) and hold (-18.7 ps), and one port
  register 1.6 ps over its skew limit (`runs/scratchpad_signoff_1.rst`). Its power and IR checks
  stop because the locked limits give the SRAM a macro power at the top,
  where it lies inside the partitions. Flat timing fails (-295.2 ps at SS),
  our own port-skew check fails at the port stages' clock gates, and the IR
  sum has no top figure.
- After the tree the top's port registers come 60 to 110 ps ahead of the
  clock's mean arrival, which costs the input paths their setup and their
  hold about 7,700 delay cells.
- The surviving control mutant at `rtl/ring_node.sv:213` (the enable of
  `status_hold`) has no better test yet.
- The top's hand-off views and the release.

<img src="doc/img/scratchpad_route.png" width="240" alt="scratchpad top after its unfinished detailed route">

The top after its unfinished detailed route (route trial e, the layout of
`scratchpad_signoff_1`): M6 runs of the spine over the columns, and M7
spread over the west strip's middle.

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
| `make scratchpad-final` | the top's clock tree, routing, fillers, merged GDS and parasitics (stops at extraction while the route has faults) |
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
