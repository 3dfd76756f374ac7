Top trials after the second sign-off
====================================

The top's second whole sign-off (``scratchpad_signoff_2``) left setup at
-226.0 ps, hold at -3.1 ps in func and -25.5 ps in shift, 219 slew pins, an
unbuffered ``rst_n`` and two DRC rules open. The trials below ran on the
synthesized netlist of the frozen RTL and the partition views of route 8,
each stage at four threads, in trial folders beside the main build. Slacks
are the flow's own figures at SS (func mode with ``scan_en`` left free);
"STA" lines are a separate timing session on the trial's routed database
and its own extraction, one corner and mode at a time with ``scan_en`` held
as sign-off holds it. The reference is the flow of commit 97c129f, built by
``make signoff`` from a clean clone.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Placed
     - Global route (before the tree)
     - Clock stage
     - Routed
   * - 97c129f
     - reference
     - -61.7 ps
     - -46.1 ps (TNS -406), 2,529 nets across mid-strip (43%)
     - -293.5 ps (TNS -75,669)
     - -220.1 ps, hold +2.2 ps
   * - s1
     - each port's request and response control pins at its band's end
       nearest mid-height; partitions' first scan inputs on ``ring_clk``;
       core grid stacks held to four rows; reset port buffers; row nets
       released to repair at the clock stage
     - -41.8 ps
     - -109.2 ps (TNS -6,626), 2,907 nets (49%), overflow after the
       incremental route 26,444 (7,769 before)
     - -295.9 ps (TNS -128,953)
     - stopped
   * - s2
     - s1's global route; port stage skew inserted ahead of the repair's
       incremental route; no row net release
     -
     -
     - -275.1 ps (TNS -186,120)
     -
   * - s3
     - s1 without the pin order
     - -15.5 ps
     - -9.0 ps (TNS -14.4), 2,554 nets (43%)
     - -356.2 ps (TNS -207,927), skew as in s2
     -
   * - s4
     - s3's global route; skew as in s2 and row nets released
     -
     -
     - -402.8 ps (TNS -473,215)
     -
   * - s5
     - s3's global route; clock stage of 97c129f
     -
     -
     - -161.2 ps (TNS -65,731)
     -
   * - s6
     - s3's global route; skew inserted after the partition clock
       balance, inside its incremental route; 29 flops, 30 buffers
     -
     -
     - -122.4 ps (TNS -24,121)
     - -92.8 ps (TNS -6,345), hold +3.1 ps, no router violation
   * - s7
     - s6, and the 252 row nets over 256 ps on extracted wires released
       to the routed repair
     -
     -
     - as s6
     - -111.3 ps, hold -24.7 ps: every repair round was undone
   * - s9
     - s3's global route, s6's skew, hold margin 10 ps, and the crossings'
       hold checks kept in the flow's func mode
     -
     -
     - -162.1 ps (TNS -56,246)
     - -106.3 ps, hold -5.7 ps, no router violation

STA on s6: func SS setup -92.8 ps (TNS -6,298), 40 slew violations; func
FF hold +3.1 ps; shift TT hold -15.5 ps at
``u_ring_node.u_status_req_sync.stage1`` and four more ring node flops
(snapshot and synchronizer first stages), while every partition scan input
now holds with at least 87.5 ps at TT in shift. STA on s9: func SS -106.3 ps,
func FF hold +5.2 ps, shift hold -13.5 ps at TT and -17.3 ps at FF on the
same ring node flops.

Trial s10 took s6's routed database through a session in shift mode that
ran the routed repair once (hold, slew and load on extracted wires, the
changes routed again, no router violation). Shift hold went from -18.7 to
+6.0 ps in the flow's figures and to +3.5 ps at TT by STA, but func setup at
SS fell to -496.8 ps (TNS -112.3 ns), with the response merge of port 4
worst: a repair timed in shift alone is free to slow func paths. It is not
in the flow.

Findings
--------

- The pin order that brought each port's control pins to the middle (s1)
  put more nets across the strip's mid-height and tripled the global
  route's overflow; it was dropped.
- The core grid's four-row stacks, the reset buffers and the scan input
  clock together took the global route from -46.1 to -9.0 ps (s3 against
  the reference). They are not separated further.
- Delay buffers on the port stages' check flops help only when inserted
  inside the clock stage's incremental global route (s6 against s5,
  -122.4 against -161.2 ps at the clock stage); inserted between two
  incremental routes (s2 to s4) the whole repair ended far worse.
- The spine's row nets read about 180 ps of slew at their far pins on
  global routes and up to 441 ps in sign-off, so no repair before routing
  sees them. Released at the clock stage (s1, s4), repair rebuilt them and
  lost 50 to 250 ps elsewhere; released before the routed repair (s7), the
  repair undid every round. They stay held, and their slew stays open.
- Keeping the crossings' hold checks in the flow (s9) did not reach the
  ring node's shift-mode hold, which the ring clock's own tree sets in func,
  and with a 10 ps hold margin the routed repair ended with hold -5.7 ps;
  both were dropped.

Kept: s6's flow (commits da9b0b7 to 0386661). The whole build and sign-off
of that commit by ``make signoff`` is ``scratchpad_signoff_3``.
