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

The routed top of commit b264755, built by `make signoff` (run
`scratchpad_signoff_4`). The eight partitions stand in two rows of four; the
port stages, landing buffers and merge fill the west strip.

**Status: not signed off.** The last `make signoff` ran end to end from a
clean clone of commit c6d95db. The partition ended in SIGNOFF PASS
(`bank_pair_signoff_8`). The top ended in SIGNOFF FAIL
(`scratchpad_signoff_5`): 25 checks pass, among them routing (0 router violations), DRC, LVS, equivalence, crossings, clocks, power, gatesim, bench, coverage and mutants (30 of 30, 20 of 20), and hold meets in both modes at every corner. Setup at SS misses by 117.25 ps and
the IR drop is over the top's share. Electrical failed only on its pending
row, which the port buffer restored in the ECO stage left with nothing
under it; the row was taken out after the clone. Record failed the same way: with `--record` it wrote its figures instead of comparing them, so its row had nothing under it either; the renewed record is `runs/signoff.csv`. Release 1.0 is
commit b264755 and is not signed off: the partition's release run passes,
the top's fails (below). The flow changed after c6d95db: the top's clock
stage now repairs hold on fresh global routes (commit 70b1ee0, trial
`tfresh`), which has not been through sign-off. Each open item is listed
below with its figure, and the flow, tools and their versions are in
[tools/README.rst](tools/README.rst).

## Targets and results

Figures come from `make signoff` of commit c6d95db (`bank_pair_signoff_8`,
`scratchpad_signoff_5`) unless the row names another run; that run rebuilt
the layout of b264755 (`scratchpad_signoff_4`) with one more port buffer and
read the same figures where both were read. The runs are recorded in
`runs/`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock | 900 MHz (1.111 ns) at SS with 5% OCV, hold also at FF | partition: setup +37.3 ps, hold +3.9 ps, every mode and corner | `bank_pair_signoff_8` |
| | | top: setup -117.2 ps at SS in func (349 ends, -13.8 ns in all), output setup -54.7 ps (`dma_rsp_error`), met at TT (+53.0 ps) and FF (+144.4 ps); hold met in both modes at every corner (worst +1.1 ps, func FF) | `scratchpad_signoff_5` |
| | | flat across both levels: setup -116.8 ps and hold +0.7 ps at SS, setup +117.0 ps and hold -21.6 ps at FF, every loaded net annotated (the hold miss is at the scheduler inputs, which the top's own sign-off meets; see *Project checks*) | `make checks` of the same run |
| No SLVT instance | 0 | 0 at each level and in the whole block (Vt report) | `make check-vt` of the same run |
| Partition cells | about 25,000 | 27,682 synthesized, 36,512 placed without fill, decap and tap cells | `bank_pair_signoff_8` |
| Top cells | 35,000 (corrected from 17,000, see the specification, section "Synthesized size") | 35,226 synthesized (without the eight partition instances), 104,451 placed without fill, decap and tap cells | `scratchpad_signoff_5` |
| Whole block | | 8 x 27,682 + 35,226 = 256,682 synthesized (sign-off counts 256,632 logic cells); 8 x 36,512 + 104,451 = 396,547 placed, all without fill, decap and tap cells (`make cell-classes` splits them by the step that added them) | the same runs |
| Outline | partition at most 18,700 um2, top at most 286,000 um2 | 18,657 um2 (59.724 x 312.39 um), 285,768 um2 (378.0 x 756.0 um) | both runs |
| Partition starting utilization | 52% | 52.0% | `bank_pair_place_5` |
| Top channels | at most 12 um | 11.988 um between columns, 11.61 um between rows | `make checks` of the same run |
| Load latency | at most 6 cycles | 6 | bench `test=latency` |
| Sustained rate | at least 6 accesses per cycle | 8.12 | bench `test=workload` |
| Static IR drop | 3% per rail (1.0% partition, 2.0% top) | partition 0.230% on VDD and 0.262% on VSS at 40.3 mW; top 3.69% and 3.57% at 382.5 mW, over its 2.0%; sum 3.919% and 3.837%, failing | `bank_pair_signoff_8`, `scratchpad_signoff_5` |
| Coverage | 90% lines and branches | 100% and 100% | sign-off `--only coverage` |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30 and 20 of 20, with the snapshot age check in `test=ring` that catches survivor 106 (*Verification notes*) | `scratchpad_signoff_5` |
| Port register skew | 5% of the period (55.6 ps) | partition 122.6 ps by sign-off's figure, passing its check; top 39.8 ps, passing | both runs |

## What is closed and what is open

Closed: the partition's sign-off, the specification and its review table
(the credit return register after the freeze is row R-17), the two protocol
models, the RTL of both levels, the bench with its reference model (eleven
runs, passing on RTL and netlists), coverage and mutants, the technology
set-up without SLVT, both levels' floorplans, scan, placement, clock trees,
routing with no router violation, the top's hold ECO in both modes and the
spine slew repeaters, the merged GDS, the hand-off views (`make views`), the
pin file, the Vt report and the integration notes.

Open (figures in `signoff/pending` and `runs/`):

- **Top setup at SS**, -117.2 ps on 349 ends (-13.8 ns in all), and one
  output bound, -54.7 ps (`dma_rsp_error`). The worst classes are port 8's
  address check, the other ports' address checks and plain data inputs into
  `held_data`, the spine into the far partition `u_part_7` and the response
  merge. The data inputs carry up to 510 ps of delay cells from the clock
  stage's hold repair, which read those ends' hold up to 235 ps short where
  the saved database, on the same estimates and both corners, meets hold
  everywhere; neither the two corners in one session, as first thought, nor
  the port reference explains it (`runs/scratchpad_route_5.rst`), and the
  stage's state at that point was not traced; leaving them to the ECO stage instead
  (trial `t3`) did not gain, because the address check flops then miss hold
  at FF (`runs/scratchpad_route_5.rst`). Repairing that hold on fresh
  global routes instead (trial `tfresh`, in the flow from commit 70b1ee0,
  not signed off) took the `held_data` class off the failing list and
  halved the failing total at the ECO stage (-8.0 ns on 367 ends against
  -15.4 ns on 453), but port 8's address check came out at -143.5 ps.
  That check's gates sit beside the port's slot table copies, 275 um north
  of its pins; holding the copies beside the pins (trial `tp8`) pulled the
  slot allocator away from its own pins and was not kept. The credit
  returns, the worst class of the third sign-off, are fixed in the RTL.
- **Top IR drop**, 3.69% and 3.57% against 2%: each partition's current
  enters at its straps' mid-height in sign-off and reaches the top's M8
  through one four-row via stack a strap (`runs/scratchpad_ir_1.rst`). The
  sum of both levels therefore fails too. Five trials
  (`runs/scratchpad_ir_2.rst`) put the M8 straps in pairs centred on the
  partitions' mid-height with two more stacks at each such crossing (four
  runs, none routed; the three on the signed-off partition read their clock
  stage 65 to 125 ps worse), or gave
  the partition straps at half the pitch (routed, 58 ps of top setup lost,
  IR not judged with the partitions' power). None landed.
- **Flat timing** fails with the top's setup at SS and on hold at FF
  (-21.6 ps, `sched_alloc_ready` into the slot allocator). The hold miss
  comes from the port reference: the flat session's mean clock arrival
  counts the partitions' registers too, 23 ps ahead of the top's own mean at
  FF, and with the top's mean the same end meets by 1.0 ps (*Project
  checks*, section "Results").
- **Size**: the top places 104,450 cells for 35,226 synthesized
  (`make cell-classes` of `scratchpad_signoff_4`; 104,451 in `scratchpad_signoff_5`). About 58,500
  are repair buffers (33,560 from setup repair, 19,034 for slew and load,
  4,160 for wire length) and 7,670 hold delay cells. None were recovered
  yet.
- **Clock structure**: a shorter partition tree and an own trunk were
  weighed but not tried (`runs/scratchpad_clock_5.rst`).
- **Weaknesses seen and not mended**: the port stage's slot table copy
  assertions fail at the first `clk` edge when the design starts unknown
  (the four-state simulator, and Verilator's random start at seeds 3, 4 and
  7), since their `disable iff` sees an unknown reset; the credit register's
  bound assertion fails on a reset shorter than the specification allows;
  `check-liberty` and `check-pins` are not in the landing test.

## Release 1.0

Release 1.0 is commit b264755. It was made by one `make signoff` from a
clean clone of that commit, then `signoff run --release` on each level in
the same clone:

| Run | Result |
|---|---|
| `bank_pair_signoff_7` (whole sign-off) | SIGNOFF PASS |
| `scratchpad_signoff_4` (whole sign-off) | SIGNOFF FAIL: electrical, slack, ir, record |
| `bank_pair_release_1` (`--release`) | SIGNOFF PASS (`runs/bank_pair_release_1.rst`) |
| `scratchpad_release_1` (`--release`) | SIGNOFF FAIL on the same four checks, 25 pass (`runs/scratchpad_release_1.rst`) |
| landing test (`bash .ci/run`) on a clean clone of b264755 | 10 passed, 0 failed |

**The design is not signed off.** Open in the release, with the figures of
`scratchpad_release_1`:

- setup at SS in func, -117.25 ps on 349 of 28,888 ends (-13.82 ns in all),
  and the output `dma_rsp_error`, -54.7 ps;
- one input port without a buffer, `core_req_valid[2]`;
- the top's static IR drop, 3.69% on VDD and 3.57% on VSS against 2%, so the
  sum of both levels (3.919% and 3.837%) is over 3%;
- three figures out of date in the record (hold slack, excepted ends, power).

The views of the release are built by `make views` on a checkout of
b264755 under `build/views/` (`make signoff` builds them in its clone,
`build/signoff_tree/build/views/`; the clone there now is that of the later
`make signoff` of c6d95db, whose views differ by the one port buffer).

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
| `make scratchpad-eco` | the top's ECO on the routed layout: hold delay cells timed in func and shift at SS and FF, and second repeaters on slow spine row nets |
| `make scratchpad-final` | the top's clock tree, routing, ECO, fillers, merged GDS and parasitics |
| `make views` | the hand-off views of both levels under `build/views/`: GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF for each corner and the SDC for each mode |
| `make checks` | the project's own checks (scan shift, reset from unknown, flat timing, IR sum, channels, clock-path slew, Vt) |
| `make check-liberty`, `make check-pins` | the top's Liberty view against the timer, and its placed pins against the pin file |
| `make clock-insertion`, `make cell-classes` | each level's clock insertion delay and skew at each corner, and its placed instances by the step that added them |
| `make signoff` | every level from a clean clone to GDS, a whole sign-off of each, the views, then `make checks` |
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
