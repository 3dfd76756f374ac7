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

The routed top (left, the layout of `scratchpad_signoff_3`, commit 0386661,
built by `make signoff`) and the routed partition (right, run
`bank_pair_route_8`).

**Status.** The design as a whole is not signed off. `make signoff` ran
end to end from a fresh clone of commit 0386661: it rebuilt both levels from
synthesis to GDS, signed off each, ran the project's checks, and exited with
an error because the top does not pass. The partition's part
(`runs/bank_pair_signoff_6.rst`) ended in SIGNOFF PASS. The top's third
whole sign-off (`runs/scratchpad_signoff_3.rst`) ended in SIGNOFF FAIL:
routing, LVS, equivalence, crossings and now DRC pass (DRC was failed only
for its stale pending row, since taken out), clocks fails on a new port skew
miss (67.4 ps against 55.5 ps at four port stage flops), the record failed
on two figures that moved (setup slack was renewed by a partial `--record`
run of slack and constrained on the same layout; the excepted ends, 584
against the recorded 600, were not, since the check that writes them was
not in that run), and slack,
electrical, power and IR stay open in `signoff/pending`. The RTL is frozen
at dc86891. Figures below come from the runs named, on the commits that
`runs/runs.csv` gives.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock | 900 MHz (1.111 ns) at SS | partition met after routing, WNS +24.4 ps, hold +10.1 ps (flow's figures) | `bank_pair_route_8` |
| | | partition sign-off slack +37.3 ps setup, +3.9 ps hold in every mode and corner, SIGNOFF PASS | `bank_pair_signoff_6` |
| | | top -15.5 ps placed, -9.0 ps at global route, -122.4 ps after the tree, -92.8 ps routed (flow's figures; the same in `make signoff`'s build) | trials s3 and s6, `scratchpad_route_4` |
| | | top sign-off: setup -106.3 ps at SS (160 ends), +108.4 ps at TT, +198.2 ps at FF; output setup -15.7 ps (`rst_n` to `dma_req_ready`); hold -4.7 ps in func at FF (17 ends), -24.4 ps in shift (ring node) | `scratchpad_signoff_3` |
| | | top after the hold ECO: hold +4.4 ps in func and +4.6 ps in shift (worst at FF), setup as before (sign-off's slack check alone) | `scratchpad_eco_1` |
| | | flat across both levels: setup -101.4 ps and hold +4.7 ps at SS, setup +202.9 ps and hold -10.5 ps at FF | `make signoff` checks, `scratchpad_signoff_3` |
| No SLVT instance | 0 | 0 at both levels (Vt report) | `make check-vt` |
| Partition cells | about 25,000 (limit setting 50,000) | 27,686 synthesized at `REQ_DEPTH` 4 | `bank_pair-synth` |
| Top cells | about 17,000 (limit setting 34,000) | 35,383 synthesized (partitions as black boxes), 104,528 placed, most of the difference repair buffers; 256,789 at both levels | `scratchpad_signoff_3` |
| Partition starting utilization | 52% | 52.0% (57.56 x 310.23 um core) | `bank_pair_place_5` |
| Top channels | at most 12 um | 11.988 um between columns, 11.61 um between rows | `make signoff` checks, `scratchpad_signoff_3` |
| Load latency | at most 6 cycles | 6 (`FIGURE load_latency_cycles`) | bench `test=latency` |
| Sustained rate | at least 6 accesses per cycle | 8.09 (`FIGURE accesses_per_cycle`) | bench `test=workload` |
| Static IR drop | 3% per rail (1.0% partition, 2.0% top) | partition 0.26% on VDD and VSS at 40.3 mW (typical SRAM model, so an estimate); top not run (sign-off stops on the locked SRAM power entry) | `bank_pair_signoff_6`, `scratchpad_signoff_3` |
| Coverage | 90% lines and branches | 100% and 100% | sign-off `--only coverage` |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30 and 19 of 20 (top's draw, RTL dc86891); survivor 106 at rtl/ring_node.sv:213 has no better test (*Verification notes*, section "Latest draw") | sign-off `--only mutants` |
| Port register skew | 5% of the period (55.6 ps) | partition 122.6 ps by sign-off's figure, passing its check; top 67.4 ps, failing (four port stage flops clocked late on purpose, capped against the wrong mean) | `bank_pair_signoff_6`, `scratchpad_signoff_3` |

## What is closed and what is open

Done: the partition's sign-off, the specification and its review table, the
two protocol models, the RTL of both levels (frozen), the bench with its
reference model (eleven runs, all passing on RTL and on the partition's
netlists), coverage and mutants at their bars, the technology set-up without
SLVT, synthesis, the partition's floorplan, scan, placement, clock tree,
routing, GDS and timing views, its equivalence proofs, the top's floorplan,
scan, placement, clock tree and a detailed route with no violation, its
finish stage with the merged GDS, its hand-off LEF and Liberty for each
corner, and, on the top's final layout, LVS, DRC, equivalence, crossings,
the scan shift through all 40 chains, the reset check, channel widths and
the Vt report. `make signoff` runs from a clean checkout end to end.

Open (see `runs/` and `signoff/pending`):

- The top misses setup by 106.3 ps at SS in func mode (160 ends, by
  sign-off); TT and FF meet. The worst paths are the partitions' credit
  returns into the port stages' spine valids, the port stages' address
  checks and the response merge. `rst_n` to `dma_req_ready` misses its
  bound by 15.7 ps since `rst_n` has its port buffer. Hold missed by 4.7 ps
  on 17 port inputs in func at FF, and by up to 24.4 ps in shift at the
  ring node's synchronizer first stages and snapshot flops, which the
  layout stages do not time in shift. The hold ECO stage after routing
  mends both with 165 delay cells, timed in func and shift at SS and FF;
  sign-off's slack check then read hold +4.4 ps at worst, but the whole
  sign-off has not run on that layout yet.
- 94 pins are over their slew limit at SS, all far partitions' spine pins
  on row nets that the flow keeps from buffering (one BUFx12f over about
  300 um of M6). Estimates before routing read half their slew, and
  releasing them to repair made timing worse in three trials.
- Clocks: the flow's delay buffers on the port stages' check flops are
  capped 40 ps after the mean of all top registers, but the limit counts
  from the mean of the port registers, so four of them end 67.4 ps out.
- Power and IR stop because the locked limits give the SRAM a macro power
  at the top, where it lies inside the partitions; the IR sum of both
  levels therefore has no top figure.
- Flat timing fails (above), and our own port-skew check fails at the port
  stages' clock gates (up to 185.1 ps ahead of the mean at SS).
- The top places 104,528 cells against the plan's 17,000:
  repair buffers on the landing entries' fanout and on the partitions'
  responses make up most of them.
- The surviving control mutant at `rtl/ring_node.sv:213` (the enable of
  `status_hold`) has no better test; it is analysed in *Verification notes*,
  section "Latest draw".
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
| `make scratchpad-eco` | the top's hold ECO on the routed layout, timed in func and shift at SS and FF |
| `make scratchpad-final` | the top's clock tree, routing, hold ECO, fillers, merged GDS and parasitics |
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
