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

The routed top of commit cc03eb3, built by `make signoff` (run
`scratchpad_signoff_7`). The eight partitions stand in two rows of four; the
port stages, landing buffers and merge fill the west strip.

**Status: not signed off.** The last `make signoff` ran end to end from a
clean clone of commit cc03eb3. The partition ended in SIGNOFF PASS
(`bank_pair_signoff_10`). The top ended in SIGNOFF OPEN
(`scratchpad_signoff_7`): 27 checks pass, among them routing (0 router
violations), DRC, LVS, equivalence, crossings, clocks, electrical, power, IR
(1.219% and 1.049% against the top's 2%), gatesim, bench, coverage and
mutants (30 of 30, 20 of 20), and hold and every output bound meet in both
modes at every corner. Setup at SS in func misses by 58.37 ps on 36 ends
(-115.55 ps on 174 ends in the sign-off before), the one check left, which
stays on the pending list. Of the project's own checks only flat timing
fails. Release 1.0 is commit b264755 and is not signed off: the partition's
release run passes, the top's fails (below). The RTL and flow changed after
cc03eb3: the allocator's freed-slot select became trees of two and four
terms (0b393db, review row R-20) and the top's ECO stage takes stacked
buffers off failing paths (f535716). The top flow of f535716 from a clean
clone reads -35.2 ps by our timing at its routed ECO stage (trial `t28e`)
and has not been through sign-off. Each open item is listed below with its
figure, and the flow, tools and their versions are in
[tools/README.rst](tools/README.rst).

## Targets and results

Figures come from `make signoff` of commit cc03eb3 (`bank_pair_signoff_10`,
`scratchpad_signoff_7`) unless the row names another run. The runs are
recorded in `runs/`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock | 900 MHz (1.111 ns) at SS with 5% OCV, hold also at FF | partition: setup +37.3 ps, hold +3.9 ps, every mode and corner | `bank_pair_signoff_10` |
| | | top: setup -58.37 ps at SS in func (36 of 29,112 ends, -0.61 ns in all), met at TT (+98.0 ps) and FF (+186.8 ps); every output bound met (worst +15.5 ps); hold met in both modes at every corner (worst +4.0 ps, FF) | `scratchpad_signoff_7` |
| | | flat across both levels: setup -63.1 ps and hold -15.0 ps at SS, setup +174.1 ps and hold -27.4 ps at FF, every loaded net annotated (the hold misses are input paths timed from the flat session's port reference: with the top's registers' mean the same sessions read hold +5.4 ps at SS and +4.0 ps at FF; see *Project checks*) | `make checks` of the same run |
| No SLVT instance | 0 | 0 at each level and in the whole block (Vt report) | `make check-vt` of the same run |
| Partition cells | about 25,000 | 27,682 synthesized, 36,512 placed without fill, decap and tap cells | `bank_pair_signoff_10` |
| Top cells | 35,000 (corrected from 17,000, see the specification, section "Synthesized size") | 37,125 synthesized (without the eight partition instances; the corrected copies of R-19 added about 1,700), 108,428 placed without fill, decap and tap cells | `scratchpad_signoff_7` |
| Whole block | | 8 x 27,682 + 37,125 = 258,581 synthesized (sign-off counts 258,524 logic cells); 8 x 36,512 + 108,428 = 400,524 placed, all without fill, decap and tap cells (`make cell-classes` splits them by the step that added them) | the same runs |
| Outline | partition at most 18,700 um2, top at most 286,000 um2 | 18,657 um2 (59.724 x 312.39 um), 285,768 um2 (378.0 x 756.0 um) | both runs |
| Partition starting utilization | 52% | 52.0% | `bank_pair_place_5` |
| Top channels | at most 12 um | 11.988 um between columns, 11.61 um between rows | `make checks` of the same run |
| Load latency | at most 6 cycles | 6 | bench `test=latency` |
| Sustained rate | at least 6 accesses per cycle | 8.12 | bench `test=workload` |
| Static IR drop | 3% per rail (1.0% partition, 2.0% top) | partition 0.230% on VDD and 0.262% on VSS at 40.3 mW; top 1.219% and 1.049% at 380.9 mW; sum 1.449% and 1.311%, passing | `bank_pair_signoff_10`, `scratchpad_signoff_7`, `make checks` |
| Coverage | 90% lines and branches | 100% and 100% | sign-off `--only coverage` |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30 and 20 of 20, with the snapshot age check in `test=ring` that catches survivor 106 (*Verification notes*) | `scratchpad_signoff_7` |
| Port register skew | 5% of the period (55.6 ps) | partition 122.6 ps by sign-off's figure, passing its check; top 39.8 ps, passing | both runs |

## What is closed and what is open

Closed: the partition's sign-off, the specification and its review table
(the changes after the RTL freeze are rows R-17, the credit return register,
R-18, the port stages' own handshake registers, and R-19 and R-20, the
decoded slot selects), the two protocol
models, the RTL of both levels, the bench with its reference model (eleven
runs, passing on RTL and netlists), coverage and mutants, the technology
set-up without SLVT, both levels' floorplans, scan, placement, clock trees,
routing with no router violation, the top's hold ECO in both modes and the
spine slew repeaters, the top's IR drop and the IR sum of both levels, every
check of the top's sign-off but setup, the merged GDS, the hand-off views
(`make views`), the pin file, the Vt report and the integration notes.

Open (figures in `signoff/pending` and `runs/`):

- **Top setup at SS in func**, -58.37 ps on 36 ends (-0.61 ns in all), half
  the miss and an eighth of the failing total of the sign-off before.
  Sign-off's worst end is port 8's address check. What has moved and what is
  left (`runs/scratchpad_route_7.rst`):
  - Synthesis had built the slot check's and the next offer's selects as
    chains with the late input at their head. Each port stage now corrects
    its copy of the slot table in every bit from its own flops, and both
    selects are decoded and two AND-OR levels deep (RTL 74363f9, review row
    R-19). Placement locks each port's copies at the middle of its address
    pins (cc03eb3). Our timing of the routed ECO stage went from -112.7 ps
    (`t20`) to -60.8 ps (`t23`, this sign-off's layout); the core ports'
    checks read -6.7 ps.
  - Port 8's check flop stays at mid-height for the spine, 255 um from its
    pins, and its inputs arrive 110 ps later than a core's. Holding its
    check flops at the pins (`t27`) took the check off the list but the
    merge came up to -57.3 ps, so it was not kept. Every input path also
    pays about 80 ps of derate on the 800 ps clock paths of the input
    reference and the capture flop, which the reconvergence credit does not
    remove.
  - After this sign-off (not signed off): the allocator's select trees
    (0b393db, R-20) and the ECO stage's removal of stacked buffers on
    failing paths (f535716), which took a scan input from -230.6 to met in
    `t28e`. With both, our timing reads -35.2 ps on 160 ends, worst the
    spine into the partitions, then the merge (-31.0 ps on 114 ends).
  - Which classes miss moves by up to 70 ps between layouts that differ by
    one small change, so each change is judged on its own classes, and
    trials that moved the DMA pins, split the merge by row or changed
    synthesis's estimate were stopped at the clock stage.
- **Flat timing** fails with the top's setup at SS (-63.1 ps) and on hold
  (-15.0 ps at SS, `sched_free_slot[4]` into `offer_slot[4]`; -27.4 ps at
  FF, `dma_req_addr[7]` into port 8's `held_row[3]`). These are input paths
  timed from the flat session's port reference, whose mean clock arrival
  counts the partitions' registers too, 18.7 ps (SS) and 32.4 ps (FF) ahead
  of the top's own mean. With the top's mean the same sessions read hold
  +5.4 ps at SS and +4.0 ps at FF (*Project checks*, section "Results").
- **Size**: the top places 108,428 cells for 37,125 synthesized
  (`scratchpad_signoff_7`); in `make cell-classes` of the fourth sign-off
  about 58,500 were repair buffers and 7,670 hold delay cells. None were
  recovered yet.
- **Clock structure**: a shorter partition tree and an own trunk were
  weighed but not tried (`runs/scratchpad_clock_5.rst`). The top's port
  register skew passes with 15.8 ps in hand.
- **Weaknesses seen and not mended**: the port stage's slot table copy
  assertions fail at the first `clk` edge when the design starts unknown
  (the four-state simulator, and Verilator's random start at seeds 3, 4 and
  7), since their `disable iff` sees an unknown reset; the credit register's
  bound assertion fails on a reset shorter than the specification allows;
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
`build/signoff_tree/build/views/`; the clone there now is that of the later
`make signoff` of cc03eb3, whose views are of its own layout).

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
