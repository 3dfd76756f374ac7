scratchpad release run 1
========================

``signoff run signoff/scratchpad.toml --release`` on the layout that the
``make signoff`` of commit b264755 built (``scratchpad_signoff_4``), in the
same clone, with four jobs, after the partition's release run
(``bank_pair_release_1``, SIGNOFF PASS). The release bars allow nothing
open. The run took 2 hours 7 minutes and ended in SIGNOFF FAIL, on the same
four checks as the whole sign-off of that layout, with the same figures:

.. code-block:: text

   FAIL  electrical   12 of 13 items passed, 1527 s
   FAIL  slack        40 of 42 items passed, 1530 s
   FAIL  ir           0 of 2 items passed, 2560 s
   PASS  drc          3 of 3 items passed, 7625 s
   PASS  goals        3 of 3 items passed, 0 s
   FAIL  record       17 of 20 items passed, 0 s
   SIGNOFF FAIL scratchpad (not signed off): 25 passed; failed: ir, slack,
   electrical, record; not applicable: lock, frozen, antenna, rebuilt, faults

   fail port_buffers: 1 ports meet logic with no buffer or pad between: core_req_valid[2]
   fail output_setup/func/SS: -0.054683 ns (at least 0), gen_merge[8].u_port_merge.rsp_error$_SDFF_PP0_/QN to dma_rsp_error
   fail setup/func/SS: -0.11725 ns (at least 0), dma_req_addr[8] to gen_port[8].u_port_stage.new_good_q$_SDFF_PP1_/D; 349 of 28888 endpoints miss, by 13.82 ns in all
   fail drop/VDD: 3.6893 % (at most 2), 25.8 mV at u_part_1 (265.308, 538.515)
   fail drop/VSS: 3.5749 % (at most 2), 25 mV at u_part_1 (265.116, 538.515)
   fail listed: 1 figures are not in runs/signoff.csv (--record writes them): power_mw
   fail excepted_endpoints: 584, recorded as 600 (within 0.02)
   fail hold_slack_ns: 0.001084, recorded as -0.024448 (within 0.0222)

The other 25 checks pass, DRC (578 windows) among them. The clone's
project-check readers had the two mends of commit 3daf577 in place (flat
timing and IR sum), which sign-off does not read.

Release 1.0 is therefore the commit b264755 with these runs, and it is not
signed off: the top misses setup at SS, one input port has no buffer, the
top's IR drop is over its share, and three recorded figures are out of date.
