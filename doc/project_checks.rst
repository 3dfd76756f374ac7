Project checks
==============

Sign-off judges both levels of the scratchpad. The scripts in ``scripts/``
cover what it leaves out: the scan chains, unknown values after reset, flat
timing across the partitions, the IR drop of both levels together and the
channels between the partitions.
``make checks`` runs them all in order, and ``make signoff`` builds a fresh
clone of the committed tree to GDS at both levels, runs one whole sign-off per
level and then the checks. A missing input fails its check.

Checks
------

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Target
     - What is checked
     - Limit
   * - ``check-scan-bank_pair``, ``check-scan-scratchpad``
     - Each chain is traced in the stitched netlist from its scan input
       through the SI and QN pins and any buffers and inverters, at the top
       also through the partition's own chain. The netlist is then simulated
       in shift mode (``test_mode`` and ``scan_en`` at 1, ``clk`` at 5 ns) from
       an unknown state, with a random pattern on every chain.
     - every output becomes known exactly after the traced length, and every
       bit after it equals the bit sent, inverted where the chain inverts
   * - ``check-reset-bank_pair``, ``check-reset-scratchpad``
     - RTL and synthesized netlist, at the top with the partitions as their
       synthesized netlist, start unknown. Both resets fall with both clocks
       running and are held for 4 ``ring_clk`` cycles. Handshake inputs are
       held low and data inputs stay unknown.
     - every control output of the port tables in *Scratchpad interface* is
       0 or 1 from release on, and ready, valid and credit outputs also from
       the edge in reset after which the document defines them
   * - ``check-flat-timing``
     - Both levels' final netlists and parasitics from their sign-off runs,
       linked flat, with the top's func SDC, one session at SS and one at FF.
       The parasitics of every driver and of every net on a partition pin
       are checked first (see below).
     - setup and hold WNS and TNS not negative, no loaded driver without
       parasitics, every load on a partition pin net joined to its driver
   * - ``check-ir-drop``
     - Static IR drop of each rail from both levels' sign-off reports, added.
     - 3% per rail (shared as 2.0% top and 1.0% partition)
   * - ``check-channels``
     - Gap from each partition instance to its nearest neighbour to the east
       and to the north, from the top's DEF and the partition abstract that
       the top's layout read.
     - 12 um
   * - ``check-clock-slew``
     - Whether an SDC sets ``set_max_transition -clock_path``.
     - see below
   * - ``check-vt``
     - The Vt report of each level's final DEF.
     - no SLVT or SRAM-Vt instance

Sign-off writes the same extraction for SS, TT and FF (the three files are
identical), so the flat corners differ in their cells only.

Flat timing reads the timer's own annotation report. A driver without
parasitics fails the check when its net has any other pin. A driver whose
net has no other pin has no wire, and the extraction leaves its net out, so
such drivers are listed in the report and pass. The timer counts the driver
of a net on a partition pin as annotated when either the top's part or the
partition's part of the net was read. For these nets the check therefore
also asks for a nonzero Elmore delay from the driver to every load, which
needs both parts. The report holds three driver lists (unannotated with a
load, partly annotated, without a load), the list of unjoined loads and the
five worst paths of each group for setup and hold.

No SDC sets a clock-path slew limit, so there is no clock-path slew of our
own to measure, and sign-off's clock check is the only one on clock slew.
``check-clock-slew`` fails once an SDC sets such a limit, because the
measurement is not written yet.

The netlists simulate with the kit's cell models. The kit ships RVT models
only, so a run-time copy under ``build/checks/cells`` adds an LVT twin of
every cell, which differs in timing alone. The kit's clock gate model
simulates as it is.

Bad inputs
----------

``make test-project-checks`` builds a bad input for each check under
``build/checks/bad`` and expects its failure.

.. list-table::
   :header-rows: 1
   :widths: 24 48 28

   * - Check
     - Bad input
     - Seen
   * - scan shift
     - placed partition netlist with one scan flop's SE tied to 0
     - chain 0 never known, 64 of 64 bits wrong
   * - reset
     - ring node RTL without the reset of ``ring_out_valid``
     - 4 unknown samples, the first at 10 ns
   * - channels
     - top DEF with ``u_part_0`` moved 2 um east
     - 13.718 um between ``u_part_1`` and ``u_part_0``
   * - IR drop
     - reports with 2.2% and 1.0% on VDD
     - 3.2% on VDD
   * - flat timing
     - top placed without its clock tree, with the clock port's net as its
       only parasitics, partition routed
     - negative slack at SS, 86,062 loaded drivers without parasitics
   * - flat timing
     - a missing parasitics file
     - the missing file named
   * - flat timing
     - both levels routed, the partition's SPEF without its first net that
       has a driver and a load and no port (``_00001_``)
     - 8 loaded drivers without parasitics, one in each instance
   * - flat timing
     - both levels routed, the partition's SPEF without its part of
       ``ring_out_valid``
     - 8 loads on partition pin nets without parasitics to their driver

Results
-------

The latest run is on the layout of 4f357fe: both levels laid out from
synthesis in a fresh clone (the partition's layout of 49e7fe2 and the top's
routed layout of 49e7fe2, byte for byte), the top's ECO stage of 4f357fe
and the partition GDS that its sign-off judged, after the top's whole
sign-off of that layout (``runs/scratchpad_signoff_11.rst``), with the
partition's sign-off files of ``runs/bank_pair_signoff_11.rst``. Each
target of ``make checks`` was run alone in that clone.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Result
   * - scan shift
     - ``bank_pair`` 4 chains, ``scratchpad`` 40 chains, all bits correct
   * - reset
     - 4 and 11 control outputs defined, RTL and netlist
   * - channels
     - 11.610 um between columns and between rows
   * - clock slew
     - no SDC sets a clock-path slew limit, so there is none to measure
   * - Vt
     - no SLVT instance at either level
   * - flat timing
     - fails on slack: setup -57.9 ps (-1.82 ns in all, ``dma_req_addr[8]``
       into port 8's ``new_good_q``) and hold +25.5 ps at SS, setup
       +186.3 ps and hold -17.9 ps (-1.41 ns in all, ``core_req_addr[65]``
       into port 5's ``spine_valid_q[7]``) at FF; every loaded net
       annotated, 321 drivers without a load, 13,847 partition pin loads
       joined
   * - IR drop sum
     - passes: 1.481% on VDD and 1.459% on VSS against 3% (top 1.299% and
       1.238%, partition 0.182% and 0.221%)

Both flat misses are input paths timed from the flat session's port
reference; the top's own sign-off misses setup at SS by -44.37 ps and meets
hold. The session with the top's own mean (below) was not run on this
layout.

The run before it, on the layout of 3a7de68 (``runs/scratchpad_signoff_10.rst``),
read flat setup -65.1 ps at SS (``sched_free_slot[0]`` into the slot
allocator's ``offer_slot[4]``) and hold -18.9 ps at FF, and the IR sum
1.481% and 1.459%; the other checks passed.

The run before it is on the first layout of the ring node mend: both levels laid
out at 49e7fe2 and the top's ECO stage of 506f922, after the whole sign-off
of each level (``runs/bank_pair_signoff_11.rst`` and
``runs/scratchpad_signoff_8.rst``), on those layouts and the parasitics of
those runs. Each target of ``make checks`` was run alone in the sign-off
clone, not as one ``make checks``, and ``make check-pins`` passed on the
layout of 49e7fe2.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Result
   * - scan shift
     - ``bank_pair`` 4 chains, ``scratchpad`` 40 chains, all bits correct
   * - reset
     - 4 and 11 control outputs defined, RTL and netlist
   * - channels
     - 11.610 um between columns and between rows
   * - clock slew
     - no SDC sets a clock-path slew limit, so there is none to measure
   * - Vt
     - no SLVT instance at either level
   * - flat timing
     - fails on slack: setup -104.6 ps (-12.14 ns in all, port 7's
       ``held_data[99]`` into ``u_part_0``) and hold +25.5 ps at SS, setup
       +172.2 ps and hold -16.1 ps (-1.69 ns in all, ``core_req_data[202]``
       into port 1's ``held_data[74]``) at FF; every loaded net annotated,
       321 drivers without a load, 13,845 partition pin loads joined
   * - IR drop sum
     - passes: 1.482% on VDD and 1.458% on VSS against 3% (top 1.300% and
       1.237%, partition 0.182% and 0.221%)

The FF hold miss is an input path timed from the flat session's port
reference, as on the layouts before; the session with the top's own mean
(below) was not run on this layout.

The run before it is the ``make signoff`` of commit cc03eb3, after the whole
sign-off of each level (``runs/bank_pair_signoff_10.rst`` and
``runs/scratchpad_signoff_7.rst``), on those layouts and the parasitics of
those runs.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Result
   * - scan shift
     - ``bank_pair`` 4 chains, ``scratchpad`` 40 chains, all bits correct
   * - reset
     - 4 and 11 control outputs defined, RTL and netlist
   * - channels
     - 11.988 um between columns
   * - clock slew
     - no SDC sets a clock-path slew limit, so there is none to measure
   * - Vt
     - no SLVT instance at either level
   * - flat timing
     - fails on slack: setup -63.1 ps (-0.97 ns in all) and hold -15.0 ps
       (``sched_free_slot[4]`` into ``offer_slot[4]``) at SS, setup
       +174.1 ps and hold -27.4 ps (-6.4 ns in all, ``dma_req_addr[7]``
       into port 8's ``held_row[3]``) at FF; every loaded net annotated,
       353 drivers without a load, 13,769 partition pin loads joined
   * - IR drop sum
     - passes: 1.449% on VDD and 1.311% on VSS against 3% (top 1.219% and
       1.049%, partition 0.230% and 0.262%)

Flat sessions on the same layouts and parasitics read the mean clock
arrival over all 113,442 registers as 667.9 ps at SS and 406.6 ps at FF,
and over the top's 8,506 as 686.6 ps and 438.9 ps, and hold at -15.0 ps and
-27.4 ps as the check constrains it. With the core, DMA and scheduler
inputs' hold delays counted from a top register at the top's mean instead,
the same sessions read hold at +5.4 ps (SS) and +4.0 ps (FF), the latter the
top's own sign-off figure. The flat hold misses therefore come from the
reference alone; the check still counts from the mean over every register,
and still fails on it.

On the layouts of the ``make signoff`` of commit 9b1d4ad
(``runs/bank_pair_signoff_9.rst`` and ``runs/scratchpad_signoff_6.rst``) the
check failed on slack as well: setup -105.5 ps at SS and hold -14.3 ps at
FF, +4.1 ps with the top's mean.

The run before, by ``make signoff`` on commit b264755 (``runs/bank_pair_signoff_7.rst``
and ``runs/scratchpad_signoff_4.rst``), stopped flat timing on two full
adder carry outputs that the annotation report lists but that sit on no
net, and the IR sum read no top figure, because the ir check now names its
items ``drop/VDD``. Both readers were mended (commit 3daf577) and the two
checks run again by hand: flat timing failed on slack (setup -116.8 ps at
SS, hold -21.6 ps at FF, ``sched_alloc_ready`` into the slot allocator), and
the IR sum on 3.919% and 3.837% (top 3.689% and 3.575%).

The flat run's port budgets count from the mean arrival of the registers
that the constraints' mean-arrival procedure sees, which in the flat netlist include the
partitions' 104,904 registers. The top's own sign-off meets hold at the
scheduler inputs. A flat session at FF on the top's layout and parasitics of
``scratchpad_release_1`` (the layout of ``scratchpad_signoff_4``), with the
partition's netlist and parasitics from its flow's own final stage instead of
its sign-off run, read the mean clock arrival over all 113,330 registers as
384.6 ps and over the top's 8,394 as 407.6 ps, and hold at -19.9 ps as the
check constrains it. With the core, DMA and scheduler inputs' hold delays
counted from a top register at the top's mean instead, the same session read
hold at +1.0 ps (the same end, ``last_alloc_valid``). The flat hold miss
therefore comes from the reference alone; the check still counts from the
mean over every register, and still fails on it.

An earlier run, by ``make signoff`` on a fresh clone of commit 0386661, after the
whole sign-off of each level (``runs/bank_pair_signoff_6.rst`` and
``runs/scratchpad_signoff_3.rst``), on those layouts and the parasitics of
those runs.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Result
   * - scan shift, ``bank_pair``
     - 4 chains, each inverting, all bits correct
   * - scan shift, ``scratchpad``
     - 40 chains: the 32 partition chains, top chains of 1,175 to 1,181
       flops and the ring chain of 152 flops; all bits correct
   * - reset, ``bank_pair``
     - 4 control outputs defined, RTL and netlist
   * - reset, ``scratchpad``
     - 11 control outputs defined, RTL and netlist
   * - channels
     - 11.988 um between columns and 11.610 um between rows
   * - clock slew
     - no SDC sets a clock-path slew limit, so there is none to measure
   * - Vt
     - ``bank_pair``: 76,615 RVT and 13,239 LVT instances, no SLVT.
       ``scratchpad``: 405,300 RVT and 153,304 LVT, fillers included, no SLVT
   * - flat timing
     - fails on slack alone, see "Flat timing after the annotation fix"
   * - IR drop
     - fails: the top's sign-off report has no drop figure

In an early reset run ``sched_alloc_slot`` was unknown for one cycle in
reset, after the second ``clk`` edge. The interface document says nothing of
the slot before the first offer, so it is checked from release only.

Flat timing after the annotation fix
------------------------------------

The flat run of ``make signoff`` above reported 349 drivers without
parasitics. We listed them with ``report_parasitic_annotation
-report_unannotated`` and traced each net in the same flat session. Every
one of the 349 nets has its driver as its only pin, with no load, no port
and no partition pin behind it.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Driver
     - Top
     - Each partition
   * - full adder ``CON``, the inverted carry, unused
     - 143
     - 4
   * - repair buffer output (``load_slew``, ``max_length``, ``rebuffer``)
     - 117
     - 6
   * - tie-low cell
     - 1
     - 1

With eight partitions that makes 261 + 8 x 11 = 349. The extraction writes
no net without a wire, so these drivers have nothing to time and the flat
figures did not depend on them. Every other driver is annotated, both
SPEFs read without a warning, and the layout flow's own netlists and SPEFs
give the same 349 drivers. Escaped names, bus brackets and the hierarchy
divider in the SPEF all resolved: the partition pin net ``ring_out_valid``
of ``u_part_0``, for example, carries 0.26 fF from the partition's SPEF and
1.32 fF from the top's, and the timer sees the 1.58 fF sum.

The buffers and tie cells without loads are left by the layout flow at
both levels. They cost area and leakage and nothing else. The flow should
remove logic without loads (``eliminate_dead_logic``) after its last repair
and before detailed placement. Tried on a copy of the partition's final
database, that command removed 10 instances, which were not written back. The unused adder outputs belong to
synthesis and stay.

The check now fails on what matters, as described under "Checks". It was
run on the inputs of the sign-off run above (``make check-flat-timing``,
sign-off SPEFs of commit 0386661), and the bad inputs were run with
``make test-check-flat-timing`` on the flow's routed netlists and SPEFs of
the same layout.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - SS before
     - SS after
     - FF before
     - FF after
   * - setup WNS
     - -101.4 ps
     - -101.4 ps
     - +202.9 ps
     - +202.9 ps
   * - setup TNS
     - -6,142.7 ps
     - -6,142.7 ps
     - 0
     - 0
   * - hold WNS
     - +4.7 ps
     - +4.7 ps
     - -10.5 ps
     - -10.5 ps
   * - hold TNS
     - 0
     - 0
     - -220.8 ps
     - -220.8 ps
   * - drivers without parasitics
     - 349, not judged
     - 0 loaded, 349 listed
     - 349, not judged
     - 0 loaded, 349 listed
   * - loads on partition pin nets not joined
     - not checked
     - 0 of 13,506
     - not checked
     - 0 of 13,506

The figures do not move, as expected for drivers without loads. The check
still fails at both corners on slack. The worst paths are these.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Corner
     - Startpoint
     - Endpoint
   * - SS setup
     - ``u_part_0/u_bank_0.req_credit[8]$_SDFF_PP0_/QN``
     - ``gen_port[8].u_port_stage.spine_valid_q[0]$_SDFF_PP0_/D``
   * - SS hold
     - ``sched_free_slot[2]`` (input)
     - ``u_slot_allocator.offer_slot[2]$_DFFE_PP_/D``
   * - FF setup
     - ``dma_req_addr[6]`` (input)
     - ``gen_port[8].u_port_stage.new_good_q$_SDFF_PP1_/D``
   * - FF hold
     - ``core_req_data[43]`` (input)
     - ``gen_port[0].u_port_stage.held_data[43]$_DFF_P_/D``

Timed on the layout flow's own netlists and extraction instead of the
sign-off's, the same layout gives -91.6 ps setup and +3.5 ps hold at SS.

Port register skew
------------------

Our own port-skew check was taken out of ``make checks`` with its bad-input
test. It repeated the port register skew that sign-off measures at the
top, and it counted the port stages' clock gates as port registers, so its
worst figures (-185.1 ps at SS) stood at clock gates that sign-off rightly
leaves out. Sign-off's clocks check is the only one on port register skew.

Clock insertion and skew
------------------------

``make clock-insertion`` writes the clock insertion delays of both levels to
``build/clock_insertion/insertion.txt``. It has no limit to judge, so it is
not part of ``make checks``, and it fails only when an input is missing or
a clock pin has no arrival. Each corner gets two sessions of its own. The
partition is timed alone from its routed database with its SDC in func
mode, and both levels are linked flat as for flat timing. Both read the
sign-off parasitics. The figures are late rising arrivals with the SDC's
derates, from the clock port of the level timed. Registers are the
edge-triggered flops, so clock gates are not counted, and the SRAM clock
pins form a group of their own. The last row of each corner's flat group
gives the partitions' registers minus the top's registers, for the minimum,
mean and maximum arrival.

Run on the layout of commit 0386661 (partition ``6_final``, sign-off
SPEFs), all figures in ps:

.. list-table::
   :header-rows: 1
   :widths: 8 12 12 30 10 9 9 10

   * - Corner
     - Level
     - Clock
     - Pins
     - Count
     - Min
     - Mean
     - Max
   * - SS
     - partition
     - clk
     - registers
     - 13,113
     - 327.7
     - 347.5
     - 369.1
   * - SS
     - partition
     - clk
     - SRAM clock pins
     - 4
     - 405.9
     - 414.7
     - 428.2
   * - SS
     - flat
     - clk
     - top registers
     - 8,250
     - 792.6
     - 837.3
     - 909.4
   * - SS
     - flat
     - clk
     - partition registers
     - 104,904
     - 803.5
     - 836.4
     - 874.5
   * - SS
     - flat
     - clk
     - partition SRAM clock pins
     - 32
     - 881.7
     - 903.7
     - 933.7
   * - SS
     - flat
     - clk
     - partitions minus top
     -
     - +11.0
     - -0.9
     - -34.9
   * - SS
     - flat
     - ring_clk
     - top registers
     - 154
     - 594.6
     - 613.1
     - 617.9
   * - TT
     - partition
     - clk
     - registers
     - 13,113
     - 231.4
     - 244.7
     - 266.4
   * - TT
     - partition
     - clk
     - SRAM clock pins
     - 4
     - 284.2
     - 290.2
     - 297.8
   * - TT
     - flat
     - clk
     - top registers
     - 8,250
     - 576.2
     - 600.5
     - 649.6
   * - TT
     - flat
     - clk
     - partition registers
     - 104,904
     - 574.1
     - 596.5
     - 629.9
   * - TT
     - flat
     - clk
     - partition SRAM clock pins
     - 32
     - 626.8
     - 642.0
     - 661.3
   * - TT
     - flat
     - clk
     - partitions minus top
     -
     - -2.1
     - -3.9
     - -19.7
   * - TT
     - flat
     - ring_clk
     - top registers
     - 154
     - 421.7
     - 435.2
     - 439.1
   * - FF
     - partition
     - clk
     - registers
     - 13,113
     - 176.5
     - 187.8
     - 210.0
   * - FF
     - partition
     - clk
     - SRAM clock pins
     - 4
     - 216.3
     - 221.1
     - 225.7
   * - FF
     - flat
     - clk
     - top registers
     - 8,250
     - 450.4
     - 465.2
     - 508.3
   * - FF
     - flat
     - clk
     - partition registers
     - 104,904
     - 440.3
     - 459.7
     - 490.6
   * - FF
     - flat
     - clk
     - partition SRAM clock pins
     - 32
     - 480.2
     - 493.0
     - 506.3
   * - FF
     - flat
     - clk
     - partitions minus top
     -
     - -10.0
     - -5.4
     - -17.7
   * - FF
     - flat
     - ring_clk
     - top registers
     - 154
     - 322.0
     - 332.7
     - 336.1

At every corner the mean arrival at the partitions' registers lies within
6 ps of the top's, and the spread over both groups together is 116.8 ps at
SS (792.6 to 909.4 ps). The top's tree reaches the partition's clock pin
about 489 ps after the clk port at SS, against a partition insertion of
347.5 ps on average.

Not run in this pass: the other project checks (scan, reset, IR drop,
channels, Vt) and their bad inputs, which these changes do not touch.
