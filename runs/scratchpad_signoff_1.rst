scratchpad sign-off 1
=====================

The top's first whole sign-off ran on commit 23bcd1c from a clean clone
beside the lock folder, with four jobs, right after the partition's fourth
sign-off (SIGNOFF PASS) in the same clone. Its layout is route trial e
(``runs/scratchpad_route_2.rst``): place 21, clock 8, and a detailed route
that stopped with 461,533 violations. The finish stage ran on it in the trial
folder with router faults allowed for extraction, which the main build folder
refuses, and wrote the final DEF, netlist, parasitics and the GDS with the
partitions' GDS merged in. The files were copied into the clone's build
folder. The run is a first look at a layout that is known not to route, so
every result below rests on wires with shorts and opens. It ended in
SIGNOFF FAIL.

Results
-------

::

   PASS  structure    6 of 6 items passed, 55 s
   PASS  design       14 of 14 items passed, 66 s
   PASS  equiv        6 of 6 items passed, 272 s
   PASS  crossings    13 of 13 items passed, 373 s
   PASS  placement    4 of 4 items passed, 700 s
   PASS  grid         7 of 7 items passed, 810 s
   PASS  coverage     3 of 3 items passed, 1248 s
   FAIL  electrical   1 of 13 items passed, 1555 s
   FAIL  slack        34 of 42 items passed, 1556 s
           fail setup/func/SS: -0.20458 ns, u_part_0/req_credit[6] to gen_port[6].u_port_stage.spine_valid_q[7]; 185 of 28600 endpoints miss
           fail output_setup/func/SS: -0.11965 ns, rst_n to sched_free_ready
   PASS  bench        15 of 15 items passed, 1663 s
   FAIL  lvs          6 of 7 items passed, 1686 s
           fail shorts: 1969 shorts
   ERROR power        0 of 1 items passed, 1798 s
   ERROR ir           0 of 1 items passed, 1798 s
           error run: power.macro_mw: fakeram_256x64 must be a macro of the layout, with a power above zero
   PASS  gatesim      22 of 22 items passed, 2376 s
   FAIL  clocks       12 of 13 items passed, 3537 s
           fail port_skew/func/SS/clk: 0.057153 ns (at most 0.05555)
   FAIL  routing      4 of 44 items passed, 4406 s
   PASS  mutants      2 of 2 items passed, 5122 s
           survivor 106 (control): rtl/ring_node.sv:213, status_hold enable
   FAIL  drc          3 of 14 items passed, 7831 s
           fail rule/M5.S.2: 18644, rule/V6.S.1-2-3: 14709, rule/V4.S.1-2-3: 9274,
           rule/V5.S.1-2-3: 8976, rule/M4.S.2: 8906, rule/M6.S.2: 8386 and five more
           note: the deck ran on 578 of the die's 2888 windows
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for scratchpad
   SIGNOFF FAIL scratchpad (not signed off): 21 passed; failed: routing, power, ir,
   drc, lvs, slack, clocks, electrical, record

The run took 2 hours 12 minutes, most of it in DRC. The judged DRC markers
lie in the west strip's middle, around (52 to 58, 408 to 418) um, where the
router left its shorts. For V6 spacing the run also points at the supply
grid's via arrays; those were not separated from the router's markers. The
levels check found the partition's fourth sign-off (SIGNOFF PASS) on the
same GDS and RTL. The record check wants a run made with ``--record``, which
this one was not, since its layout does not route.

Slack on these parasitics, from sign-off: setup -204.6 ps at SS; hold
-15.7 ps at SS, -9.3 ps at TT and -11.3 ps at FF in func mode, and -18.7 ps
at SS in shift mode. The flow's own timing
of the same files read -191.6 ps and -21.0 ps at SS, +179.6 ps and -8.2 ps at
FF.

The power and IR checks stopped before they ran: the locked limits give
``fakeram_256x64`` a macro power for the top, while at the top the SRAMs lie
inside the partitions and are no macro of the layout. The locked file can't
be changed here, so both stand in ``signoff/pending`` with that reason.

Project checks
--------------

Run in the same clone on the sign-off's outputs and the final netlists.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan shift, 40 chains (8 top, 32 partition)
     - PASS, every flop known and right after the shift
   * - reset from unknown, RTL and synthesized netlist
     - PASS, 11 control outputs defined
   * - channel widths
     - PASS, widest 11.988 um
   * - Vt report, both levels
     - PASS, no SLVT instance
   * - flat timing, both levels' netlists and parasitics
     - FAIL: SS setup -295.2 ps (TNS -11.5 ns), hold -11.3 ps; FF setup
       +179.7 ps, hold -11.3 ps
   * - port register skew and insertion delay
     - FAIL: worst -168.8 ps at SS and -93.3 ps at FF, both at a port
       stage's clock gate, which sign-off's check does not count; mean
       insertion 835.4 ps at SS
   * - IR drop of both levels
     - FAIL: the top's sign-off report has no drop figure
