scratchpad sign-off 8
=====================

The top's eighth whole sign-off is of the layout of the ring node mend
(RTL 5becc0d, review row R-21) in the fresh clone of ``bank_pair_signoff_11``:
both levels laid out from synthesis at 49e7fe2, then the clone brought
forward to 506f922, whose ECO stage splits the spine row nets against each
partition pin's own slew limit (``runs/scratchpad_route_9.rst``), so the
top's ECO stage and what follows it ran again, and to 1faa445, which took
the spine slew row out of the pending list. One ``signoff run
signoff/scratchpad.toml -j 8 --record``, 3 h 02 min. A first start of the
same run on 506f922 was stopped after 68 minutes, when its electrical check
had failed only on that row (no slew miss left under it).

::

   PASS  size         2 of 2 items passed, 85 s
   PASS  design       14 of 14 items passed, 88 s
   PASS  structure    6 of 6 items passed, 158 s
   PASS  bench        16 of 16 items passed, 910 s
   PASS  equiv        6 of 6 items passed, 916 s
   PASS  coverage     3 of 3 items passed, 954 s
   PASS  crossings    13 of 13 items passed, 995 s
   PASS  placement    4 of 4 items passed, 1000 s
   PASS  rtl          6 of 6 items passed, 2209 s
   PASS  grid         7 of 7 items passed, 2381 s
   PASS  macros       7 of 7 items passed, 3015 s
   PASS  electrical   13 of 13 items passed, 3297 s
   PASS  parasitics   3 of 3 items passed, 3310 s
   OPEN  slack        41 of 42 items passed, 3315 s
           fail setup/func/SS: -0.11454 ns (at least 0), gen_port[7].u_port_stage.held_data[99]$_DFF_P_/QN to u_part_0/req_data[995]; 308 of 29112 endpoints miss, by 8.821 ns in all
   PASS  corners      11 of 11 items passed, 3334 s
   PASS  lvs          7 of 7 items passed, 3338 s
   PASS  gatesim      24 of 24 items passed, 3362 s
   PASS  power        4 of 4 items passed, 4144 s
   PASS  mutants      2 of 2 items passed, 5751 s
   PASS  ir           2 of 2 items passed, 6372 s
   ERROR sdc          0 of 1 items passed, 7056 s
           error run: openroad had not finished after 60 minutes (patience = 3 triples every time-out); see build/signoff/scratchpad/timing/func/SS/audit.log
   ERROR exceptions   0 of 1 items passed, 7056 s
   ERROR clocks       0 of 1 items passed, 7056 s
   ERROR constrained  0 of 1 items passed, 7056 s
   PASS  routing      6 of 6 items passed, 9003 s
   PASS  drc          3 of 3 items passed, 10916 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL scratchpad (not signed off): 23 passed; failed: clocks, sdc, constrained, exceptions; open: slack; not applicable: lock, frozen, antenna, rebuilt, faults, record

The verdict is FAIL because the timing audit at SS in func, from which the
sdc, exceptions, clocks and constrained checks read, did not end within
the default time-out of 60 minutes: it was still writing its table when it
was stopped (4.9 MB after 62 minutes). Those four checks therefore have no
result from this run, and ``runs/signoff.csv`` lost the four figures that
they give (excepted and timed ends, exceptions, the longest max delay).
The top's configuration now sets ``patience = 3`` (fc58ffd), and the four
checks were run again alone on the same clone with it (below).

Apart from those four, the only miss is setup at SS in func, on its pending
row. Electrical passes with no slew miss at any corner or mode: the
partition pins that the partial sign-off of the ECO before 506f922 read
over their limits (151 at SS) are all under them, the worst
``u_part_0/req_data[69]`` at 302.3 ps against 319.9 ps at SS. That pin's
net is one that the ECO did not split, read at 262.1 ps by our timing, so
sign-off read it 15% slower than the flow's extraction, against the 12%
that the ECO's share allows for.

.. list-table::
   :header-rows: 1

   * - Figure
     - Sign-off 7 (cc03eb3)
     - Sign-off 8 (layout of 506f922)
   * - setup at SS, func
     - -58.37 ps, 36 of 29,112 ends, -0.61 ns
     - -114.54 ps, 308 of 29,112 ends, -8.82 ns
   * - worst end at SS
     - port 8's address check, ``dma_req_addr[6]`` into ``new_good_q``
     - port 7's ``held_data[99]`` into ``u_part_0/req_data[995]``
   * - output setup at SS
     - +15.5 ps
     - +29.3 ps (``dma_rsp_error``)
   * - setup at TT / FF, func
     - +98.0 / +186.8 ps
     - +106.3 / +198.0 ps (port 8's address check at both)
   * - hold, worst
     - +4.0 ps (func FF)
     - +5.7 ps (func and shift FF), +25.5 ps at SS
   * - slew, worst against its limit
     - 0.3036 ns against 0.3199 ns
     - 0.3023 ns against 0.3199 ns
   * - IR drop, VDD / VSS
     - 1.219% / 1.049%
     - 1.300% / 1.237% (9.1 mV at ``clkbuf_leaf_43_clk``, 8.66 mV at
       ``clkbuf_16_8__f_clk``)
   * - power
     - 380.9 mW
     - 388.0 mW
   * - mutants
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20
   * - gate-level simulation, synthesized and final netlists
     - 22 of 22
     - 24 of 24, with ``test=ring_reset_write``
   * - synthesized / placed cells
     - 37,125 / 108,428
     - 37,142 in sign-off's count (37,161 synthesized) / 112,170 without
       fill, decap and tap cells (6_final.def)

The setup classes are those of ``runs/scratchpad_route_8.rst``: the spine
into the partitions, the credit returns and the merge, which moved with
the partition's boundary timing of 49e7fe2's layout; the ECO's change gained
about 3 ps by our timing (-114.3 to -111.7 ps) and 18 ps at sign-off against
the partial run of the layout before it (-132.37 ps).

The timing audit alone
----------------------

``signoff run signoff/scratchpad.toml -j 4 --only
sdc,exceptions,clocks,constrained --out build/signoff/scratchpad_audit`` on
the same clone at fc58ffd, started while the whole run's routing and DRC
checks were still going:

::

   PASS  exceptions   3 of 3 items passed, 6532 s
   PASS  clocks       13 of 13 items passed, 6533 s
   PASS  constrained  19 of 19 items passed, 6533 s
   PASS  sdc          21 of 21 items passed, 6538 s
   figures: timed_endpoints=59732 exceptions=17 excepted_endpoints=584 max_delays_ns=16.111
   SIGNOFF PARTIAL scratchpad (not signed off): 4 passed; not run: (every other check)

It took 1 h 49 min, the audit at SS in func about 80 minutes of it. The
four figures are those of ``scratchpad_signoff_7``. Port register skew on
``clk`` is 49.4 ps at SS in func against 55.55 ps (port 1's
``held_error``; 39.6 and 37.0 ps at TT and FF), and clock-path slew at most
53.6 ps against 60 ps. This run was not recorded (no ``--record``), so
``runs/signoff.csv`` still lacks those four figures. Every check of the
top's sign-off thus has a result on this layout, but from two runs: one
whole run in which these four failed on the time-out, and this one.

Project checks
--------------

Run by hand in the same clone after the sign-off, each target of ``make
checks`` alone (``make checks`` was not run as one command):

::

   PASS scan shift of bank_pair: 4 chains, 12 s
   PASS scan shift of scratchpad: 40 chains, 43 s
   PASS reset check of bank_pair: 4 control outputs defined
   PASS reset check of scratchpad: 11 control outputs defined
   PASS every channel within 12.0 um (widest 11.610 um)
   PASS no SDC sets a clock-path slew limit, so there is none to measure
   PASS no SLVT or SRAM-Vt instance
   FAIL flat timing at SS: negative slack (setup -104.6 ps, -12.14 ns; hold +25.5 ps)
   FAIL flat timing at FF: negative slack (setup +172.2 ps; hold -16.1 ps, -1.69 ns)
   PASS every rail within 3.0% of static IR drop (VDD 1.300 + 0.182 = 1.482%, VSS 1.237 + 0.221 = 1.458%)

Flat timing reads every loaded net annotated (0 unannotated, 13,845
partition pin loads joined). Its setup miss at SS is the top's own, worst
the same path into ``u_part_0`` (there into ``data_q[105]`` of port 7's
queue entry 0). Hold at SS now meets. Hold at FF misses at
``core_req_data[202]`` into port 1's ``held_data[74]``, an input path timed
from the flat session's port reference, which counts the partitions'
registers in its mean (*Project checks*, section "Results"); the figure
with the top's own mean was not read on this layout.
