Top IR drop: the supply grid at the partitions' mid-height
==========================================================

Diagnosis
---------

``scratchpad_signoff_4`` read 3.69% (25.8 mV) on VDD and 3.57% on VSS
against the top's 2%. The segment currents that sign-off wrote for that run
(its ``ir/VDD.current.csv``) give the cause at ``u_part_1``'s strap at
x = 265.308 um, the worst node:

.. list-table::
   :header-rows: 1

   * - Segment
     - Current
     - Drop, by the layer resistances that sign-off uses
   * - M5, injection point (y = 538.515) to the VDD M8 crossing 0.835 um below
     - 2.643 mA
     - 3.2 ohm, 8.5 mV
   * - stack M5 to M8 there (four cuts each of V5, V6, V7)
     - 2.284 mA
     - 7.05 ohm, 16.1 mV
   * - M5 up to the next VDD crossing, 9.97 um above
     - 0.574 mA
     -
   * - M8 and M9 to the supply pins
     -
     - about 1.2 mV

Sign-off gives each partition one node on each of its supply straps, at the
strap's mid-height, and injects the partition's current there (about
3.2 mA a strap); the partition's own cells, which draw it along the whole
strap, are not seen at the top. The drop is therefore set by the few ohms
between that point and M8: the M5 segment to the nearest crossing of the
strap's own net, and the resistance of the stack there. On VSS the nearest
crossings were 4.6 and 6.2 um away, so M5 carried most of it.

Fix
---

Two changes to the top's grid (``flow/scratchpad/pdn.tcl``), described in
*Top floorplan*, section "Supply grid":

- The M8 straps run in pairs, each VSS strap with its VDD strap 1.02 um above
  it (the deck's M8.S.8 spacing beside edges of 1 um and more), and one pair
  is centred on the partitions' mid-height in each partition row. Both nets
  now cross every partition strap 1.31 um from its mid-height.
- At those crossings two more copies of the grid's four-row stack stand
  0.65 um either side of its own, inside the M8 strap, with pads 0.36 um
  apart (the deck's M6 height limit is 0.64 um) and the M6 fill rectangle
  that the grid generator gives its own stacks.

By the resistances above, the three stacks at 0.66, 1.31 and 1.96 um from
the injection point give about 3.4 ohm with the far crossings in parallel,
about 11 mV at 3.2 mA, and some 12 mV, 1.7%, with the mesh. That estimate is
ours; the sign-off figure follows below.

Trials
------

All at four threads, from the partition of ``bank_pair_signoff_7``, unless
noted.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Result
   * - ``i1``
     - Pairs and copies as above, and the partition's straps at 2.7 um instead
       of 5.4 um, to halve each strap's current
     - The partition routed clean, but its views moved: SS setup of its
       request inputs 35 to 55 ps later (``req_data`` 217.5 to 260.7 ps),
       clock insertion 441.7 to 416.0 ps. The top's detailed route stalled at
       440 to 900 violations from the 8th pass to the 43rd, and was stopped.
   * - ``i2``
     - Pairs and copies, the partition unchanged
     - The detailed route stalled at 310 to 430 violations from the 8th pass.
       A seven-pass route of the same database listed 1,357 marks, 704 of
       them "Rect Only" on M6 at the copies' pads: the pad of the lowest via
       and the M6 enclosure of the next one form a cross, which the grid
       generator mends for its own stacks with an M6 fill rectangle that the
       copies lacked.
   * - ``i3``
     - As ``i2``, with the fill rectangles
     - Global route setup -318.3 ps (``make signoff`` of b264755: -247.7 ps);
       at the clock stage the worst path was the response merge, -330.3 ps
       (b264755: -251.4 ps, spine into ``u_part_1``). The detailed route
       stalled at 640 to 800 violations from the 8th pass to the 17th, and
       was stopped. A six-pass route of the same database listed 1,835 marks,
       all on signal nets and none on the supply: 1,018 in the west strip's
       east part (x 40 to 80 um, y 440 to 480 um), where b264755 routed
       clean, mostly end-of-line keep-outs on M2 and M4 and shorts on M6.
       The copies stand over the partitions, 12 um or more east of those
       marks. The cause was not found in this session.
   * - ``i4``
     - The partition's straps at 2.7 um (the partition of ``i1``), the top's
       grid unchanged
     - Routed clean (0 violations after the first detailed route), hold met
       (SS +21.0 ps, FF +3.5 ps), but setup at SS -181.2 ps after the ECO
       stage, against -123.0 ps for the same stage of b264755: the
       partition's request inputs ask 35 to 55 ps more setup in its new
       views. Sign-off's power and IR checks (``--only power,ir``) then read
       64.3 mW and 1.18% on VDD, 1.13% on VSS, but these figures do not judge
       the change: the partition had only a ``--only power`` run, not a whole
       sign-off, so its instances counted no power of their own, and the
       worst nodes were the top's clock buffers, not a partition.
   * - ``i5``
     - As ``i3``, on the clock stage of trial ``tfresh`` (hold repaired on
       fresh global routes), after that change landed
     - Clock stage setup -324.7 ps (``tfresh`` on the unchanged grid:
       -201.0 ps), global route setup -306.6 ps; the
       detailed route stood at 760 to 860 violations from the 8th pass to
       the 12th and was stopped.

Three runs with the pairs and copies (``i2``, ``i3``, ``i5``) read the clock
stage 65 to 125 ps worse than the same flow on the unchanged grid, and none
routed, so the grid change itself, not the placement's spread, is what to
look into.

Where this leaves the top
-------------------------

Neither change landed. The three top grid trials did not route, and the
partition's denser straps cost 58 ps of top setup and were not judged with
the partitions' power, which needs the partition's whole sign-off first. The
``make signoff`` that followed (commit c6d95db) ran on the unchanged grid.
The estimate above for the pairs and copies (about 1.7%) was not put to
sign-off's IR check on any layout. What is left to find: why ``i3``'s route
stalled in the west strip, and whether the copies' 50 or so extra blocked M6
tracks at each partition row's mid-height, where the spine's M6 runs feed
the partitions' pin bands, cost the spine and merge paths their slack at the
clock stage.
