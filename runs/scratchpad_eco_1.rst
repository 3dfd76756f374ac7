Hold ECO on the routed top
==========================

The top's third sign-off (``scratchpad_signoff_3``) missed hold in two
places. In func mode at FF, 17 port inputs into port 0's held registers
(``gen_port[0].u_port_stage.held_*``) missed by up to 4.7 ps. In shift mode
the ring node's synchronizer first stages and snapshot flops missed by up
to 24.4 ps at FF, on 57 to 113 ends a corner. Setup at SS in func missed by
106.3 ps on other paths, which this run does not address.

Cause
-----

The layout flow times func mode only. In func the ring node's registers
run on ``ring_clk``, and their paths from ``clk`` are asynchronous crossings
with no hold check. In shift the test clock mux puts them on ``clk`` through
the ring tree, which reaches them about 60 ps after the ``clk`` tree reaches
the flops that launch into them (``status_req``, ``write_ack``,
``status_hold``). No step of the flow saw that hold path.

Port 0's held registers were repaired by the flow to its 5 ps margin, but
sign-off's extraction reads their gated clock later against the input
delay's reference pin. At the ends that fail, the flow's figure is 9.8 to
12.9 ps above sign-off's in func at FF, 5.7 to 8.8 ps in shift at SS and
4.8 to 10.0 ps in shift at FF.

An earlier trial (``scratchpad_route_4``, s10) repaired the routed layout
in shift mode alone. It mended shift hold but lost 400 ps of func setup,
since it was free to change paths that func also uses.

Fix
---

A new stage, ``6_eco``, runs between routing and finish. It reads
``6_route.odb`` and times four scenes in one session (func and shift, each
at SS and FF), each with the mode's own case analysis on ``scan_en`` and
``test_mode`` and the routed extraction. Its settings are in the ECO part
of the top's setup file:

- Ends: the data pins (``D``) of ``gen_port*.u_port_stage.held_*`` and
  ``u_ring_node.*`` registers whose hold is under 15 ps in any scene.
  The 15 ps target covers the largest gap to sign-off found above (12.9 ps).
  Scan inputs are left alone.
- Each round steps every open end up by one delay cell (HB1 to HB4, then a
  second cell in series, at most three) with ``insert_buffer -load_pins``
  and ``replace_cell``, then times the touched ends in every scene.
- A step that leaves an end under 20 ps of setup at SS in func or shift is
  taken back, and the end stays at the size before it. An end with less
  than 20 ps of setup to begin with is not touched.
- The new cells are legalized with every other cell locked, the wires of
  each changed net are destroyed, and the nets are routed within
  ``global_route -start_incremental`` and ``-end_incremental`` and a
  ``detailed_route``. The stage stops if the router leaves a violation.

The per-mode figures below come from a new make target
(``build/scratchpad/STAGE_modes.txt``), which times a routed stage in each
mode and corner in a session of its own, on the stage's extraction.

Results
-------

The ECO inserted 165 delay cells (66 HB1, 45 HB2, 53 HB3, 1 HB4), one on
each of 165 ends: 97 snapshot flops and the four synchronizer first stages
of the ring node, and 64 held registers of the port stages. No step was
taken back. The touched ends lost at most 90.8 ps of setup at SS and kept
at least 172.8 ps. The router finished with 0 violations and 0 antenna
violations. The stage took 1 min 20 s at four threads and 5.2 GB.

Flow's figures on the routed extraction, one session per mode and corner:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup before
     - Setup after
     - Hold before
     - Hold after
   * - func SS
     - -92.8 ps (189 ends, TNS -6,297.6)
     - -92.8 ps (189 ends, TNS -6,299.8)
     - +6.4 ps
     - +6.4 ps
   * - func FF
     - +204.2 ps
     - +204.2 ps
     - +3.1 ps
     - +6.0 ps
   * - shift SS
     - +1,665.8 ps
     - +1,665.8 ps
     - -14.9 ps (6 ends)
     - +5.7 ps
   * - shift FF
     - +2,318.4 ps
     - +2,318.4 ps
     - -18.7 ps (98 ends)
     - +6.0 ps

The finish stage then ran on ``6_eco.odb`` (fillers, merged GDS,
parasitics), and sign-off's slack check alone ran on its result
(``signoff run signoff/scratchpad.toml -j 4 --only slack``, 655 s):

.. code-block:: text

   OPEN  slack        40 of 42 items passed, 655 s
   figures: period_ns=1.111 setup_slack_ns=-0.10633 hold_slack_ns=0.004418

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup, ``scratchpad_signoff_3``
     - Setup, after
     - Hold, ``scratchpad_signoff_3``
     - Hold, after
   * - func SS
     - -106.3 ps
     - -106.3 ps
     - +7.4 ps
     - +8.4 ps
   * - func TT
     - +108.4 ps
     - +107.9 ps
     - +5.5 ps
     - +11.8 ps
   * - func FF
     - +198.2 ps
     - +198.2 ps
     - -4.7 ps (17 ends)
     - +4.4 ps
   * - shift SS
     - +1,678.3 ps
     - +1,678.1 ps
     - -23.1 ps (57 ends)
     - +9.7 ps
   * - shift TT
     - +2,092.9 ps
     - +2,092.9 ps
     - -22.7 ps (96 ends)
     - +9.7 ps
   * - shift FF
     - +2,324.6 ps
     - +2,323.6 ps
     - -24.4 ps (113 ends)
     - +4.6 ps

The two items that still fail are the setup miss at SS in func (160 ends,
-6.0 ns in all, as before) and the output setup from ``rst_n`` to
``dma_req_ready`` (-15.7 ps, as before). The worst hold after the ECO is on
port 0's held registers that the flow read above 15 ps and left alone
(``held_data[39]``, +4.4 ps at FF).

What was not checked
--------------------

- Only the slack check of sign-off ran. Routing, LVS, DRC, equivalence,
  crossings, clocks, electrical and the record were not run on the ECO's
  layout.
- The ECO times SS and FF. TT was seen only in sign-off's slack check.
- The ECO's layout was not timed flat across both levels.
