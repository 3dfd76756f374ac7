scratchpad sign-off 4
=====================

The top's fourth whole sign-off is its part of ``make signoff`` on commit
b264755: a fresh clone in the build folder, both levels rebuilt from
synthesis to GDS and views, the partition signed off first
(``bank_pair_signoff_7``, SIGNOFF PASS), then one whole ``signoff run`` of
the top with four jobs. It took 2 hours 8 minutes, DRC most of it (578
windows). Against the third sign-off the layout has the registered credit
returns (RTL f80337c, review row R-17), the LVT clock tree with the port
stage skew capped at the port registers' mean, the reset port branches,
the request valid gates beside their check flops, and the routed ECO stage
(508 hold delay cells in func and shift at SS and FF, 242 spine row nets
given a second repeater).

::

   FAIL  electrical   12 of 13 items passed, 1752 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: core_req_valid[2]
   OPEN  slack        40 of 42 items passed, 1757 s
           fail output_setup/func/SS: -0.054683 ns (at least 0), gen_merge[8].u_port_merge.rsp_error$_SDFF_PP0_/QN to dma_rsp_error
           fail setup/func/SS: -0.11725 ns (at least 0), dma_req_addr[8] to gen_port[8].u_port_stage.new_good_q$_SDFF_PP1_/D; 349 of 28888 endpoints miss, by 13.82 ns in all
   OPEN  ir           0 of 2 items passed, 3411 s
           fail drop/VDD: 3.6893 % (at most 2), 25.8 mV at u_part_1 (265.308, 538.515)
   PASS  clocks       13 of 13 items passed, 3712 s
   PASS  routing      6 of 6 items passed, 4591 s
   PASS  drc          3 of 3 items passed, 7700 s
   FAIL  record       17 of 20 items passed, 0 s
           fail listed: 1 figures are not in runs/signoff.csv (--record writes them): power_mw
           fail excepted_endpoints: 584, recorded as 600 (within 0.02)
           fail hold_slack_ns: 0.001084, recorded as -0.024448 (within 0.0222)
   SIGNOFF FAIL scratchpad (not signed off): 25 passed; failed: electrical, record; open: ir, slack; not applicable: lock, frozen, antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - Sign-off 3 (0386661)
     - Sign-off 4 (b264755)
   * - setup at SS, func
     - -106.3 ps, 160 ends, -6.0 ns
     - -117.2 ps, 349 ends, -13.8 ns
   * - setup at TT / FF, func
     - +108.4 / +198.2 ps
     - +53.0 / +144.4 ps
   * - ``rst_n`` output bounds
     - -15.7 ps
     - met, +56.8 ps worst
   * - hold, func FF / shift FF
     - -4.7 / -24.4 ps
     - +1.1 / +1.4 ps, met in every mode and corner
   * - slew pins over the limit at SS
     - 94
     - 0 (worst spine pin 0.3036 against 0.3199 ns)
   * - port register skew
     - 67.4 ps, failing
     - 39.8 ps, passing
   * - clock latency / skew (sign-off's figures)
     - 785.6 / 107.9 ps
     - 656.0 / 66.0 ps
   * - IR drop, VDD / VSS
     - not run
     - 3.69% / 3.57%
   * - power
     - not run
     - 382.5 mW
   * - synthesized / placed cells
     - 35,383 / 104,528
     - 35,226 / 104,450

What moved
----------

- The credit returns left the failing paths. The worst ends are now port
  8's address check (``dma_req_addr`` to ``new_good_q``, -117.2 ps), the
  other ports' address checks and plain data inputs into ``held_data``
  (-96 to -99 ps), the spine data into ``u_part_7`` (-97.8 ps) and the
  response merge. The input class into ``held_data`` carries up to five
  delay cells from the clock stage's hold repair, which times SS and FF in
  one session and read those ends' hold up to 155 ps short at FF (trial
  ``t3`` in ``scratchpad_route_5``). A later check there found that the two
  corners do not cause it: the stage read that hold on the incremental
  global routes of setup repair, and fresh global routes read it 60 to
  80 ps short (trial ``tfresh``).
- Hold now meets in both modes and at every corner, from the ECO stage.
- The slew ECO cleared every slew pin, and the rst_n branches every output
  bound.
- The electrical check found ``core_req_valid[2]`` wired straight to an AND
  gate: setup repair at the clock stage took its buffer out. The ECO stage
  gives such a port its buffer again from commit 75c22a1 (checked on this
  layout: one port buffered, no router violation, timing unchanged); that
  commit was not signed off.
- The record failed on three figures that moved (hold slack, excepted ends,
  and power, which was not recorded). ``make signoff`` runs with
  ``--record`` from commit a80439e.

The project's checks of the same run: scan shift (4 and 40 chains), reset
from unknown, channels (widest 11.988 um), clock-path slew and the Vt report
pass. The IR sum fails (3.919% on VDD and 3.837% on VSS against 3%, after
its reader was mended for the check's item names), and flat timing is given
in *Project checks*.
