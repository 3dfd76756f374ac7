Top power and IR drop on the renewed limits
===========================================

The limits no longer give the SRAM a macro power at the top: each partition
counts with the power of its own sign-off (40.3 mW in
``bank_pair_signoff_6``). We ran sign-off's power and IR checks alone
(``--only power,ir``) on the layout of ``scratchpad_signoff_3``.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - power
     - 380.59 mW at TT, all items pass (the run failed only because the
       pending row for power was still in place; it is now taken out)
   * - ir, VDD
     - 3.69% (25.8 mV) against 2% for the top, worst at ``u_part_1``
   * - ir, VSS
     - 3.57% (25.0 mV) against 2%, worst at ``u_part_1``

.. code-block:: text

   fail drop/VDD: 3.6861 % (at most 2), 25.8 mV at u_part_1 (265.308, 538.515)
   fail drop/VSS: 3.5717 % (at most 2), 25 mV at u_part_1 (265.116, 538.515)
   note: static, with ideal supplies: VDD over its 35 pin shapes on M9; VSS over its 35 pin shapes on M9

Every partition reads the same drop (0.6742 to 0.6745 V), wherever it
stands, and the top's own cells at most 7.5 mV. The segment currents that
sign-off writes show why: each partition's current enters the grid at its
supply straps' mid-height (y = 214.515 and 538.515 um), split over its
eleven 0.12 um M5 straps, about 5.4 mA a strap. On VDD the nearest M8 strap
crosses 0.835 um below that point, and one stack of four cut rows from M5 to
M8 carries 2.4 mA of each strap. On VSS the nearest straps cross 6.2 and
4.6 um away, and the M5 between carries the current. With the kit's via
resistance (V5 11.8, V6 and V7 8.2 ohm a cut) and 3.9 ohm/um for the 0.12 um
M5 strap, that gives about 8.7 mV of M5 and 16.6 mV of stack on VDD, and
about 18 mV of M5 and 6 mV of stack on VSS, which is the drop read.

The partition's own run spreads its current over its cells, so its 0.26% is
not repeated here. The top's figure therefore rests on the partition's power
placed at one height, and is an estimate of the same kind as the SRAM's
typical-only power.

Next
----

- Stacks from M5 to M8 over the partitions with more cut rows (held to four
  since a full-height stack took the M6 tracks at the first column's west
  edge), and M8 straps of both nets close to the partitions' mid-height.
  Each needs a new top layout and an IR run of about 25 minutes. Not tried.
- The sum of both levels' drop is not checked while the top fails.
