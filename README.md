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

The routed top of the layout of 4f357fe (both levels laid out from
synthesis, the top's ECO stage of 4f357fe), judged in
`scratchpad_signoff_11`. The eight partitions stand in two rows of four; the
port stages, landing buffers and merge fill the west strip. The picture is
drawn from the final DEF by `flow/scratchpad/picture.tcl`
(`PICTURE_RESOLUTION=0.85 make build/scratchpad/6_final.png`).

**Status: not signed off.** The ring node now applies a CTRL write that it
takes at the first ring edge of a ring reset, whose frame can return taken
(RTL 5becc0d, review row R-21, bench test `test=ring_reset_write`). The
ring node is in both levels, so both were laid out again from synthesis.
The top's ECO stage thins the chains of small repeaters that repair had
strung along the top's long wires, clocks the slot allocator's offer flops
later for their input paths, and repairs setup on the extracted wires
(3a7de68 and 4f357fe, `runs/scratchpad_eco_2.rst`). In a fresh clone the
flow gave the partition's layout of 49e7fe2 (DEF, netlist, parasitics and
views) and the top's routed layout of 49e7fe2 byte for byte; the partition's
GDS in the top is the one that its own sign-off judged. On that layout:

- The partition's whole sign-off ended in SIGNOFF PASS
  (`bank_pair_signoff_11`).
- The top's whole sign-off (`scratchpad_signoff_11`, 1 h 44 min) ended in
  SIGNOFF OPEN. 28 checks passed, among them levels, electrical (worst slew
  303.0 ps against 320 ps), routing, DRC, LVS, equivalence, crossings, the timing
  audit's four checks (port register skew 49.0 ps against 55.55 ps at SS),
  gate-level simulation, power, IR drop and mutants. Setup at SS in func is
  open on its pending row: -44.37 ps on 99 of 29,112 ends (-1.43 ns), worst
  bank 13's landing buffer into port 0's response register.
- The project's checks on this layout: scan shift, reset, channels, clock
  slew, Vt and the IR sum (1.481% and 1.459% against 3%) pass; flat timing fails on setup at SS
  (-57.9 ps, -1.82 ns, port 8's address check from `dma_req_addr[8]`,
  an input path whose budget the flat session counts from the mean over
  every register) and on hold at FF (-17.9 ps,
  an input path timed from the same reference); hold at SS meets.
- The commits after 4f357fe change only documents, run records and one
  comment of the ECO script.

The flow, tools and their versions are in [tools/README.rst](tools/README.rst).
Release 1.0 is commit b264755 and is not signed off (below). Each open item
is listed below with its figure.

## Targets and results

Partition figures come from `bank_pair_signoff_11` (layout of 49e7fe2,
sign-off at e869771) and top figures from `scratchpad_signoff_11` (the same
partition layout built again at 4f357fe with the partition GDS that its
sign-off judged, the top's routed layout of 49e7fe2 and its ECO stage of
4f357fe, sign-off at 77b0469), unless the row names another run. The runs
are recorded in `runs/`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock | 900 MHz (1.111 ns) at SS with 5% OCV, hold also at FF | partition: setup +42.7 ps, hold +7.0 ps, every mode and corner | `bank_pair_signoff_11` |
| | | top: setup -44.37 ps at SS in func (99 of 29,112 ends, -1.43 ns in all), met at TT (+111.7 ps) and FF (+199.2 ps); every output bound met (worst +32.7 ps, `rst_n` to `dma_req_ready`); hold met in both modes at every corner (worst +5.8 ps, FF) | `scratchpad_signoff_11` |
| | | flat across both levels: setup -57.9 ps (-1.82 ns) and hold +25.5 ps at SS, setup +186.3 ps and hold -17.9 ps at FF (-1.41 ns), every loaded net annotated; both misses are input paths timed from the flat session's port reference, which counts the partitions' registers in its mean (see *Project checks*) | flat timing check on the layouts of `scratchpad_signoff_11` and `bank_pair_signoff_11` |
| Slew and load | Liberty limits, every corner | worst `eco_slew161530/A` 303.0 ps against 320 ps at SS; no slew or load miss in either mode at any corner | `scratchpad_signoff_11` |
| No SLVT instance | 0 | 0 at each level and in the whole block (Vt report) | Vt check on the layout of 4f357fe |
| Partition cells | about 25,000 | 27,653 synthesized, 35,397 placed without fill, decap and tap cells | `bank_pair_signoff_11` |
| Top cells | 35,000 (corrected from 17,000, see the specification, section "Synthesized size") | 37,161 synthesized (37,142 in sign-off's count; without the eight partition instances), 111,718 placed without fill, decap and tap cells | `scratchpad_signoff_11` |
| Whole block | | 8 x 27,653 + 37,161 = 258,385 synthesized; 8 x 35,397 + 111,718 = 394,894 placed, all without fill, decap and tap cells | `bank_pair_signoff_11`, `scratchpad_signoff_11` |
| Outline | partition at most 18,700 um2, top at most 286,000 um2 | 18,640 um2 (59.670 x 312.39 um), 282,511 um2 (375.84 x 751.68 um) | `bank_pair_signoff_11`, `scratchpad_signoff_11` |
| Partition starting utilization | 52% | 52.0% | `bank_pair_place_5` |
| Top channels | at most 12 um | 11.610 um between columns and between rows | channel check on the layout of 4f357fe |
| Load latency | at most 6 cycles | 6 | bench `test=latency` |
| Sustained rate | at least 6 accesses per cycle | 8.12 | bench `test=workload` |
| Static IR drop | 3% per rail (1.0% partition, 2.0% top) | partition 0.182% on VDD and 0.221% on VSS at 39.8 mW; top 1.299% and 1.238% at 388.1 mW; sum 1.481% and 1.459%, passing | `bank_pair_signoff_11`, `scratchpad_signoff_11`, IR sum check |
| Coverage | 90% lines and branches | 100% and 100% | `scratchpad_signoff_11` |
| Mutants | 26 of 30, 14 of 20 in control | top 30 of 30 and 20 of 20, with the snapshot age check in `test=ring` that catches survivor 106 (*Verification notes*); partition 29 of 30 and 20 of 20 | `scratchpad_signoff_11`, `bank_pair_signoff_11` |
| Port register skew | 5% of the period (55.6 ps) | partition 22.4 ps at SS in func (136.6 ps in shift against its 250 ps); top 49.0 ps at SS in func (39.8 ps TT, 37.2 ps FF) | `bank_pair_signoff_11`, `scratchpad_signoff_11` |

## What is closed and what is open

Closed: the partition's sign-off on the current RTL, the specification and
its review table (the changes after the RTL freeze are rows R-17, the credit
return register, R-18, the port stages' own handshake registers, R-19 and
R-20, the decoded slot selects, and R-21, the ring node's CTRL write
acknowledge), the two protocol models, the RTL of both levels, the bench
with its reference model (twelve runs, passing on RTL and, in sign-off's
gate-level simulation, on both levels' synthesized and final netlists),
coverage, the technology set-up without SLVT, both levels' floorplans
(the partition's outline now fixed, so that the top's floorplan does not
follow its cell area), scan, placement, clock trees, routing with no router violation, the top's
hold ECO in both modes and the spine slew repeaters, the merged GDS, the
hand-off views (`make views`), the pin file, the Vt report and the
integration notes. On the current layout every check of the top's
sign-off passed but setup at SS, in one whole run (`scratchpad_signoff_11`),
and the IR sum of both levels passes.

Open (figures in `signoff/pending` and `runs/`):

- **Top setup at SS in func**: -44.37 ps on 99 ends (-1.43 ns) in
  `scratchpad_signoff_11`, worst bank 13's landing buffer into port 0's
  response register. The ECO stage thins the repeater chains that repair
  strings along the top's long wires, clocks the offer flops later and
  repairs setup on extracted wires (`runs/scratchpad_eco_2.rst`). The
  misses left by our timing are the
  merge's response data and tags (-54.6 and -50.0 ps), port 8's address
  check (-50.6 ps) and port 7's error check (-47.3 ps). The merge's paths
  still cross the gap between the two rows' landing buffers up to three
  times (`runs/scratchpad_route_10.rst`, with seven placement and
  partition trials that did not help; `runs/scratchpad_eco_2.rst`, with a
  trial that placed the port check flops at their pins).
- **Partition GDS**: the partition's flow writes dates into its GDS, so a
  build in a fresh clone gives another file than the one that
  `bank_pair_signoff_11` judged, and the top's levels check then fails
  (`scratchpad_signoff_10`). The top of `scratchpad_signoff_11` was merged
  with the judged file, copied into the clone's build.
- **Spine pins' slew limits.** The partition's layout of 49e7fe2 leaves up
  to 30 fF of wire behind 462 of its inputs, and its views limit 274 of
  them to 160 to 300 ps. The top meets those limits only with 1,877 ECO
  repeaters on the spine row nets, placed in the column channels
  (`runs/scratchpad_route_9.rst`).
- **Flat timing** fails on the current layouts on setup at SS (-57.9 ps,
  -1.82 ns, `dma_req_addr[8]` into port 8's `new_good_q`) and on hold at
  FF (-17.9 ps, -1.41 ns, `core_req_addr[65]` into port 5's
  `spine_valid_q[7]`), both input paths timed from the flat session's port
  reference, whose mean clock arrival counts the partitions' registers too;
  the top's own sign-off meets hold. On the layouts of cc03eb3 a miss of
  this kind read +4.0 ps with the top's mean (*Project
  checks*, section "Results"); that session was not run on the current
  layout. Hold at SS meets (+25.5 ps).
- **Size**: the top places 111,718 cells for 37,161 synthesized
  (`scratchpad_signoff_11`); in `make cell-classes` of the fourth sign-off
  about 58,500 were repair buffers and 7,670 hold delay cells. None were
  recovered yet.
- **Clock structure**: a shorter partition tree and an own trunk were
  weighed but not tried (`runs/scratchpad_clock_5.rst`).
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
  `check-liberty` and `check-pins` are not in the landing test; the ECO's slew share of 0.81 allows for sign-off reading the spine nets 12% slower than the flow's extraction, and on the worst pin that the ECO left unsplit it read 15% slower (302.3 against 262.1 ps), so a pin read near its flag by the flow can pass its limit at sign-off. The top's IR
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
`build/signoff_tree/build/views/`; the clone there now is the one of
`scratchpad_signoff_8` and `scratchpad_signoff_9`, whose views are of its own layout).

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
| `make scratchpad-eco` | the top's ECO on the routed layout, timed in func and shift at SS and FF: repeater chains thinned, the offer flops' clocks, setup repair on extracted wires, hold delay cells, and repeaters on spine row nets whose partition pins near their own slew limits |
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
