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

The routed top of commit 49e7fe2, laid out in a fresh clone for the
partition's eleventh sign-off (`runs/scratchpad_route_8.rst`). The eight
partitions stand in two rows of four; the port stages, landing buffers and
merge fill the west strip.

**Status: not signed off.** The ring node now applies a CTRL write that it
takes at the first ring edge of a ring reset, whose frame can return taken
(RTL 5becc0d, review row R-21, bench test `test=ring_reset_write`). The
ring node is in both levels, so both were laid out again from synthesis in
a fresh clone (layout of 49e7fe2; the clone was then brought forward to
e869771, which changes only the bench, its lists and documents, so no
stage ran again). In that clone:

- The partition's whole sign-off ended in SIGNOFF PASS
  (`bank_pair_signoff_11`).
- The top's whole sign-off of this layout is still to run. The
  partition's took 2 h 41 min on this machine, against 51 min before, and
  the top's took 1 h 58 min before, more than twice the partition's. A
  partial sign-off of the top (`--only slack,clocks,electrical,power,ir`)
  reads setup at SS in func -132.37 ps on 313 of 29,112 ends (-9.61 ns),
  every other slack item met, and a new electrical miss: slew on 151
  partition input pins at SS (worst `u_part_2/req_be[22]`, 357.8 ps
  against 170.5 ps), which the layout of cc03eb3 did not have. The new
  partition views limit those spine input pins to 166 to 270 ps, where the
  old ones gave about 320 ps. Power passed, and the run was stopped before
  its clocks and IR checks ended.
- By our timing the top's routed ECO stage reads -114.3 ps of setup at SS
  in func on 485 ends (-13.2 ns), against -35.2 ps for the same flow on the
  RTL before the mend, which this machine repeats to the picosecond. The
  new partition layout's boundary moved: its credit returns leave 68 ps
  later on average, and the spine inputs' setup moved by up to 280 ps from
  pin to pin. Hold meets in both modes at SS and FF (+6.8 ps) in the flow.

The last whole sign-off of the top is `scratchpad_signoff_7`, of commit
cc03eb3, whose ring node is the one before the mend: SIGNOFF OPEN with only
setup at SS in func open (-58.37 ps on 36 ends), and every other check
passing. Release 1.0 is commit b264755 and is not signed off (below). Each
open item is listed below with its figure, and the flow, tools and their
versions are in [tools/README.rst](tools/README.rst).

## Targets and results

Partition figures come from `bank_pair_signoff_11` (layout of 49e7fe2,
sign-off at e869771) and top figures from `make signoff` of commit cc03eb3
(`scratchpad_signoff_7`, before the ring node mend), unless the row names
another run. The runs are recorded in `runs/`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock | 900 MHz (1.111 ns) at SS with 5% OCV, hold also at FF | partition: setup +42.7 ps, hold +7.0 ps, every mode and corner | `bank_pair_signoff_11` |
| | | top: setup -58.37 ps at SS in func (36 of 29,112 ends, -0.61 ns in all), met at TT (+98.0 ps) and FF (+186.8 ps); every output bound met (worst +15.5 ps); hold met in both modes at every corner (worst +4.0 ps, FF) | `scratchpad_signoff_7` (cc03eb3) |
| | | top layout of 49e7fe2, by our timing (not signed off): setup -114.3 ps at SS in func (485 ends, -13.2 ns); the flow reads hold +25.6 ps at SS and +6.8 ps at FF in both modes; partial sign-off: setup -132.37 ps at SS in func on 313 ends (-9.61 ns), every other slack item met, 151 partition input pins over their slew limit at SS | trial `m2`, partial sign-off of the same layout |
| | | flat across both levels: setup -63.1 ps and hold -15.0 ps at SS, setup +174.1 ps and hold -27.4 ps at FF, every loaded net annotated (the hold misses are input paths timed from the flat session's port reference: with the top's registers' mean the same sessions read hold +5.4 ps at SS and +4.0 ps at FF; see *Project checks*) | `make checks` of cc03eb3 |
| | | flat on the layout of 49e7fe2, with the flow's own netlists and extraction in place of sign-off's (which need the top's sign-off): setup -111.3 ps and hold +21.2 ps at SS, setup +185.4 ps and hold -7.6 ps at FF | `scripts/flat_timing.tcl` by hand |
| No SLVT instance | 0 | 0 at each level and in the whole block (Vt report) | `make check-vt` on the layout of 49e7fe2 |
| Partition cells | about 25,000 | 27,653 synthesized, 35,397 placed without fill, decap and tap cells | `bank_pair_signoff_11` |
| Top cells | 35,000 (corrected from 17,000, see the specification, section "Synthesized size") | 37,125 synthesized (without the eight partition instances; the corrected copies of R-19 added about 1,700), 108,428 placed without fill, decap and tap cells | `scratchpad_signoff_7` |
| Whole block | | 8 x 27,682 + 37,125 = 258,581 synthesized (sign-off counts 258,524 logic cells); 8 x 36,512 + 108,428 = 400,524 placed, all without fill, decap and tap cells (`make cell-classes` splits them by the step that added them) | `bank_pair_signoff_10`, `scratchpad_signoff_7` |
| Outline | partition at most 18,700 um2, top at most 286,000 um2 | 18,640 um2 (59.670 x 312.39 um), 282,511 um2 (375.84 x 751.68 um) | `bank_pair_signoff_11`, layout of 49e7fe2 |
| Partition starting utilization | 52% | 52.0% | `bank_pair_place_5` |
| Top channels | at most 12 um | 11.610 um between columns and between rows | `make checks` on the layout of 49e7fe2 |
| Load latency | at most 6 cycles | 6 | bench `test=latency` |
| Sustained rate | at least 6 accesses per cycle | 8.12 | bench `test=workload` |
| Static IR drop | 3% per rail (1.0% partition, 2.0% top) | partition 0.182% on VDD and 0.221% on VSS at 39.8 mW (`bank_pair_signoff_11`); top 1.219% and 1.049% at 380.9 mW; sum with the partition of its run 1.449% and 1.311%, passing | `scratchpad_signoff_7`, `make checks` of cc03eb3 |
| Coverage | 90% lines and branches | 100% and 100% | sign-off `--only coverage` |
| Mutants | 26 of 30, 14 of 20 in control | top 30 of 30 and 20 of 20, with the snapshot age check in `test=ring` that catches survivor 106 (*Verification notes*); partition 29 of 30 and 20 of 20 | `scratchpad_signoff_7`, `bank_pair_signoff_11` |
| Port register skew | 5% of the period (55.6 ps) | partition 22.4 ps at SS in func (136.6 ps in shift against its 250 ps); top 39.8 ps, passing | `bank_pair_signoff_11`, `scratchpad_signoff_7` |

## What is closed and what is open

Closed: the partition's sign-off on the current RTL, the specification and
its review table (the changes after the RTL freeze are rows R-17, the credit
return register, R-18, the port stages' own handshake registers, R-19 and
R-20, the decoded slot selects, and R-21, the ring node's CTRL write
acknowledge), the two protocol models, the RTL of both levels, the bench
with its reference model (twelve runs, passing on RTL and on the
partition's netlists; the top's netlists of the current layout have not
been simulated), coverage, the technology set-up without SLVT, both levels'
floorplans, scan, placement, clock trees, routing with no router violation,
the top's hold ECO in both modes and the spine slew repeaters, the merged
GDS, the hand-off views (`make views`), the pin file, the Vt report and the
integration notes. On the layout of cc03eb3 every check of the top's
sign-off but setup passed, and so did the IR sum of both levels.

Open (figures in `signoff/pending` and `runs/`):

- **The top's sign-off of the current layout** (49e7fe2) has not been run
  whole. The project's checks that need its files, flat timing and the IR
  sum, have not run on it either. Scan shift, reset from unknown, channels,
  clock-path slew, Vt and pins pass on it.
- **Slew at the partitions' spine inputs** on the current layout: 151 pins
  over at SS, 104 at TT and 85 at FF in the partial sign-off, worst
  `u_part_2/req_be[22]` at 357.8 ps against 170.5 ps, all on the two
  columns nearest the west strip and at the inputs of the ECO's own slew
  buffers. The partition views of `bank_pair_signoff_11` give these pins
  limits of 166 to 270 ps, where those of sign-off 10 gave about 320 ps, and
  the top's ECO splits only the far partitions' row nets. It stands in
  `signoff/pending` with its figures.
- **Top setup at SS in func.** Signed off: -58.37 ps on 36 ends
  (`scratchpad_signoff_7`, cc03eb3, worst port 8's address check). On the
  current layout the partial sign-off reads -132.37 ps on 313 ends
  (-9.61 ns) and our timing -114.3 ps on 485 ends (-13.2 ns), worst
  the spine into the partitions, the credit returns and the merge, each
  at -104 to -114 ps (`runs/scratchpad_route_8.rst`). The same flow on the
  RTL before the mend reads -35.2 ps on this machine, as before, so the
  loss comes with the new partition layout: its credit returns leave 68 ps
  later on average, its spine inputs' setup moved by up to 280 ps from pin
  to pin, and its one site of lost width moved the whole top floorplan. A
  tighter output budget for the credit returns (`t30`) brought them back in
  the partition but the top on it did not route, so it was not kept. The
  classes that miss move by tens of picoseconds between layouts that
  differ by one small change (`runs/scratchpad_route_7.rst`), so the
  partition's boundary budgets need to hold the pins where the top wants
  them. The earlier steps on this item (decoded slot selects, copies at the
  pins, stacked buffers) are in the run records.
- **Flat timing** fails on the layouts of cc03eb3 with the top's setup at SS
  (-63.1 ps) and on hold (-15.0 ps at SS, -27.4 ps at FF), input paths
  timed from the flat session's port reference, whose mean clock arrival
  counts the partitions' registers too. With the top's mean the same
  sessions read hold +5.4 ps at SS and +4.0 ps at FF (*Project checks*,
  section "Results"). On the current layout, with the flow's own netlists
  and extraction, it reads setup -111.3 ps and hold +21.2 ps at SS, and hold
  -7.6 ps at FF.
- **Size**: the top places 108,428 cells for 37,125 synthesized
  (`scratchpad_signoff_7`); in `make cell-classes` of the fourth sign-off
  about 58,500 were repair buffers and 7,670 hold delay cells. None were
  recovered yet.
- **Clock structure**: a shorter partition tree and an own trunk were
  weighed but not tried (`runs/scratchpad_clock_5.rst`).
- **The outline follows the partition.** The partition's width is its
  synthesized cell area at 52% in whole sites, so the mend's 2 um2 of cells
  took one site off it and 2.16 um of width and 4.32 um of height off the
  top's die, which moves
  every pin. An outline fixed for integration would need the partition's
  width fixed too.
- **Weaknesses seen and not mended**: one of the partition's thirty mutants
  in `bank_pair_signoff_11` survived (`rtl/bank.sv` line 234, bit 2 of
  `s1_op` stuck at 0 in the op decode's compare with `OP_OR`), which makes
  the bank decode op code 14 as OR; the port stage answers op codes 12 to 15
  with an error, so no test at the ports can catch it
  (`runs/bank_pair_signoff_11.rst`); the port stage's slot table copy
  assertions fail at the first `clk` edge when the design starts unknown
  (the four-state simulator, and Verilator's random start at seeds 3, 4 and
  7), since their `disable iff` sees an unknown reset; the credit register's
  bound assertion fails on a reset shorter than the specification allows;
  a `rst_n` reset while `ring_clk` is stopped, which the specification does
  not allow, can apply a held CTRL write again after it (review row R-21);
  `check-liberty` and `check-pins` are not in the landing test. The top's IR
  figure rests on the partition's abstract giving its supply straps in
  pieces, so that sign-off feeds the partition's current along each strap
  as its rails do; with whole straps it read 3.69% (`runs/scratchpad_ir_3.rst`,
  which also gives the strap's own drop that neither level counts, about
  0.13%).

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
`build/signoff_tree/build/views/`; the clone there now is the one laid out
at 49e7fe2, whose views are of its own layout).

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
