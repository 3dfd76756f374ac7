scratchpad sign-off 5
=====================

The top's fifth whole sign-off is its part of ``make signoff`` on commit
c6d95db: a fresh clone in the build folder, both levels rebuilt from
synthesis to GDS and views, the partition signed off first
(``bank_pair_signoff_8``, SIGNOFF PASS), then one whole ``signoff run`` of
the top with four jobs and ``--record``. Against the fourth sign-off
(b264755) the layout differs only in the ECO stage, which gives an input
port that setup repair left without a buffer its buffer again (commit
75c22a1: ``core_req_valid[2]``, one buffer); the bench has the snapshot age
check of ``test=ring`` (mutant 106). The rebuilt layout gave the same flow
figures up to the ECO (routed func SS setup -123.0 ps, func FF hold
+6.2 ps, shift FF hold +4.4 ps).

::

   FAIL  electrical   13 of 14 items passed, 1647 s
   OPEN  slack        40 of 42 items passed, 1654 s
   OPEN  ir           0 of 2 items passed, 3035 s
   PASS  clocks       13 of 13 items passed, 3511 s
   PASS  routing      6 of 6 items passed, 4436 s
   PASS  mutants      2 of 2 items passed, 4883 s
   PASS  drc          3 of 3 items passed, 7254 s
   PASS  goals        3 of 3 items passed, 0 s
   FAIL  record       0 of 1 items passed, 0 s
           fail pending/*: nothing fails under the pending row scratchpad:electrical: remove the row
           fail pending/*: nothing fails under the pending row scratchpad:record: remove the row
   SIGNOFF FAIL scratchpad (not signed off): 25 passed; failed: electrical, record; open: ir, slack; not applicable: lock, frozen, antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - Sign-off 4 (b264755)
     - Sign-off 5 (c6d95db)
   * - setup at SS, func
     - -117.2 ps, 349 ends, -13.8 ns
     - -117.25 ps, 349 of 28,888 ends, -13.82 ns
   * - output setup at SS (``dma_rsp_error``)
     - -54.7 ps
     - -54.7 ps
   * - input ports without a buffer
     - 1 (``core_req_valid[2]``)
     - 0
   * - IR drop, VDD / VSS
     - 3.69% / 3.57%
     - 3.69% / 3.57% (25.8 mV at ``u_part_1``)
   * - setup at TT / FF, func
     - +53.0 / +144.4 ps
     - +53.0 / +144.4 ps
   * - hold, func FF / shift FF
     - +1.1 / +1.4 ps
     - +1.1 / +1.4 ps, met in every mode and corner
   * - port register skew, clock latency / skew
     - 39.8 ps, 656.0 / 66.0 ps
     - 39.8 ps, 656.0 / 66.0 ps
   * - power
     - 382.5 mW
     - 382.5 mW
   * - mutants
     - 30 of 30, 19 of 20 (106 alive, bench of b264755)
     - 30 of 30, 20 of 20
   * - synthesized / placed cells
     - 35,226 / 104,450
     - 35,226 / 104,451

What the failures are
---------------------

- Slack and IR are the top's open classes, unchanged from sign-off 4 (the
  pending rows ``scratchpad:slack`` and ``scratchpad:ir``).
- Electrical failed only on its pending row: the port buffer item passes
  now, so nothing failed under the row ``scratchpad:electrical``, and
  sign-off asks for the row to go. The clone held the pending list of
  c6d95db; the row was taken out in commit c1a92ed, after the clone.
- Record failed only on its pending row in the same way: with ``--record``
  the run wrote its 19 figures instead of comparing them, so nothing failed
  under ``scratchpad:record``; that row went in the same commit. The
  renewed record is ``runs/signoff.csv`` from this run.

The run took 2 hours 1 minute, DRC most of it (7,254 s). The project's
checks of the same run: scan shift (4 and 40 chains), reset from unknown,
channels (widest 11.988 um), clock-path slew and the Vt report pass; flat
timing fails on slack (SS setup -116.8 ps, hold +0.7 ps; FF setup
+117.0 ps, hold -21.6 ps, every loaded net annotated), and the IR sum fails
(3.919% on VDD, 3.837% on VSS), the figures of the fourth sign-off's checks.

