run,design,rtl,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,utilization_pct,cells,note
bank_pair_place_1,bank_pair,154f720,3_place,-22.0,-46.0,33.8,,,9979,55,28409,first placement; scan_en setup timed at 1111 ps in the flow
bank_pair_place_2,bank_pair,154f720,3_place,29.1,0.0,37.7,0,,9742,55,28409,scan_en setup left to shift mode; synchronizer stages kept together on chains
bank_pair_place_3,bank_pair,ce15ce6,3_place,-14.8,-36.7,35.6,0,,9756,55,27229,new RTL; worst path queue head to SRAM write data
bank_pair_place_4,bank_pair,ce15ce6,3_place,-20.4,-39.5,35.5,0,,9737,55,27368,port budgets from the stage table; clock ports driven
scratchpad_place_1,scratchpad,uncommitted,3_place,-1020.5,-724891,16.4,,,16608,,123168,first top placement on the placed partition abstract; scan chain 7 on clk ports
scratchpad_place_2,scratchpad,uncommitted,3_place,-4359.5,-6856109,29.1,,,27977,,,west strip region holding the flops of port stages and merges; legalization tore the logic away
scratchpad_place_3,scratchpad,uncommitted,3_place,-778.4,-208766,8.4,,,15828,,118120,region dropped; reset synchronizer held beside rst_n; ring chain ports on ring_clk
scratchpad_groute_3,scratchpad,uncommitted,4_groute,-748.2,-425899,15.2,109028,,15828,,118120,global route of place 3; row channel over column 0 at 512%
bank_pair_place_5,bank_pair,ce15ce6,3_place,-23.9,-54.7,34.3,0,,9737,55,27368,DC clock gates barred
bank_pair_clock_1,bank_pair,ce15ce6,4_clock,-54.0,-364.9,-2.0,,,10777,61,27368,first tree; hold repair stopped at 7307 buffers
bank_pair_clock_2,bank_pair,ce15ce6,4_clock,-46.0,-178.4,5.1,,,11103,62,27368,leaf slew aim 60 ps; 12006 hold buffers
bank_pair_clock_3,bank_pair,ce15ce6,4_clock,-38.4,-232.3,7.2,,,10114,57,27368,chains regrouped by clock leaf; 342 hold buffers
bank_pair_clock_4,bank_pair,ce15ce6,4_clock,5.7,0.0,5.2,,,10046,56,27368,clock gates copied and DC gates barred; 292 hold buffers
bank_pair_clock_5,bank_pair,4d9db90,4_clock,12.0,0.0,5.8,0,,10037,56,27368,arbiter RTL; all 556 SRAM pins off the M4 tracks
bank_pair_clock_6,bank_pair,4d9db90,4_clock,4.5,0.0,6.6,0,,10022,56,27368,SRAMs on rows that put their pins on M4 tracks
bank_pair_route_1,bank_pair,4d9db90,5_route,42.2,0.0,11.5,0,0,10114,57,27368,first route; M2 cut 0.15 at global route
bank_pair_route_2,bank_pair,4d9db90,5_route,28.6,0.0,8.8,0,0,10097,57,27368,as route 1 with no layer cut; router clean two iterations later
bank_pair_route_3,bank_pair,4d9db90,6_final,33.6,0.0,9.7,0,0,,,27368,pin groups from port widths; sign-off shift hold -66.5 ps and 2 unbuffered ports
bank_pair_route_4,bank_pair,4d9db90,6_final,39.9,0.0,8.9,0,0,10148,57,27368,shift mode timed in routing; 23 ports buffered again; sign-off slack +53.7 ps and +2.9 ps
bank_pair_route_5,bank_pair,85f1d6e,6_final,43.1,0.0,6.8,0,0,10326,58,27686,freed-entry credit mask RTL; 28% of the die above detailed-route capacity
scratchpad_place_4,scratchpad,uncommitted,4_groute,-619.9,-786441,16.6,25544,,14367,,120714,west strip 50 um; row channel rows cut; partition nets on M6-M7; old netlist
scratchpad_place_5,scratchpad,uncommitted,4_groute,-523.5,-408901,16.7,16189,,14402,,115789,partition supply stacks of four cut rows; partition nets on M4-M7
scratchpad_place_6,scratchpad,uncommitted,4_groute,-811.9,-990964,17.4,8,,16435,,132128,placement density 0.30; merge spread over the whole strip
scratchpad_place_7,scratchpad,d72aa77,4_groute,-774.3,-532539,17.0,2,,12815,,99837,new RTL on the committed floorplan; request check and landing pending paths fail
scratchpad_place_8,scratchpad,d72aa77,3_place,,,,,,,,,region for port stage flops in the west strip; global placement diverged and the nested reset region failed legalization
scratchpad_place_9,scratchpad,d72aa77,4_groute,-749.7,-561651,16.8,3,,13145,,101392,port stage flops moved back into the strip after global placement
scratchpad_place_10,scratchpad,d72aa77,4_groute,-605.4,-791288,-207.7,3,,13390,,104765,routed partition views; partition clock pins at -345.7 ps before the tree; landing flops in the strip; setup repair on global routes
scratchpad_clock_1,scratchpad,d72aa77,5_clock,-709.3,-784824,-106.1,16,,13806,,103875,tree with partition insertion delays as sinks; hold repaired on placement estimates only
scratchpad_clock_2,scratchpad,d72aa77,5_clock,-623.0,-400400,6.9,16,,15562,,111342,setup and hold repaired again on global routes; about 15300 hold buffers for the FF imbalance
scratchpad_route_1,scratchpad,d72aa77,6_route,-659.9,,-5.8,18,582935,15562,,111342,first detailed route; shorts on M5 and M7 in the west strip and first channel; router stopped after its first pass
bank_pair_signoff_1,bank_pair,85f1d6e,signoff,44.2,0.0,1.1,0,0,,58,27682,whole sign-off of route 5: FAIL on crossings (no entries); clock slew 73.2 ps at TT on one leaf; no record row
bank_pair_route_6,bank_pair,85f1d6e,6_final,13.9,0.0,7.5,0,0,,,27686,BUFx4 in front of each SRAM clock pin; SRAM pins at 59.9 ps of slew at TT
bank_pair_route_7,bank_pair,85f1d6e,6_final,22.2,0.0,4.2,0,0,,,27686,BUFx8 in front of each SRAM clock pin; worst clock pin slew 51 ps at TT
bank_pair_route_8,bank_pair,85f1d6e,6_final,24.4,0.0,10.1,0,0,10362,58,27686,hold repair on global routes aimed at 12 ps; 1431 hold buffers
bank_pair_signoff_2,bank_pair,85f1d6e,signoff,37.3,0.0,3.9,0,0,,58,27682,whole sign-off of route 8 with --record: only the crossings row open; clock slew 49.0 ps at TT
scratchpad_place_11,scratchpad,aadad7f,4_groute,-487.4,-899449,-9.8,2,,14658,,105532,new RTL on the flow of place 10; partition clock pins counted twice before the tree (-671 and -786 ps)
scratchpad_place_12,scratchpad,aadad7f,4_groute,-335.0,-437100,0.2,0,,16010,,112849,density 0.45
scratchpad_place_13,scratchpad,aadad7f,4_groute,-234.8,-88663,16.5,1,,14257,,102965,partition clock pins at exactly -399.6 ps; the timer's own ideal offset is read back
scratchpad_place_14,scratchpad,aadad7f,4_groute,-219.9,-24604,16.3,6,,14772,,100670,logic placed again with the strip flops locked; 118569 tracks over 115% at the strip's east edge
scratchpad_place_15,scratchpad,aadad7f,4_groute,-310.2,-76423,16.2,3,,14058,,100337,slot table flops kept in the strip; dropped
scratchpad_place_16,scratchpad,aadad7f,4_groute,-548.8,-28550,15.6,295,,14122,,98226,place 15 at density 0.55; strip's east face overflowed; dropped
scratchpad_clock_3,scratchpad,aadad7f,5_clock,-319.4,-158101,-5.1,23,,16420,,114652,tree on place 14; top registers at 452 to 851 ps and partition registers at 874 to 880 ps; part_scan_in to scan_in -298 ps
bank_pair_signoff_3,bank_pair,85f1d6e,signoff,37.3,0.0,3.9,0,0,,58,27682,whole sign-off of route 8 with the ring node's crossings listed: SIGNOFF PASS
scratchpad_place_17,scratchpad,aadad7f,4_groute,-232.1,-84522,13.1,,,165163,69,117804,nine data ports packed into the middle of the west edge; merge moved away from the landing buffers; dropped
scratchpad_place_18,scratchpad,aadad7f,4_groute,-279.2,-67264,17.3,,,165439,69,115229,scheduler port at mid-height of the east edge; setup repair may spend area on speed; placed -165.8 ps
scratchpad_place_19,scratchpad,aadad7f,4_groute,-199.6,-1548,16.5,3,,164378,58,116790,west strip 80 um (die 378 x 756 um); strip mid-height cut 58%; placed -254.2 ps
scratchpad_clock_4,scratchpad,aadad7f,5_clock,-450.2,-580410,-78.6,,,,,,partition clock pins balanced on global routes (28 hold ends); hold then repaired on placement estimates (10681 buffers); fixed
scratchpad_clock_5,scratchpad,aadad7f,5_clock,-331.4,-7171,3.4,,,165322,58,125711,place 19; balance and repairs on global routes; delay cells for hold (7571 against 12608 buffers)
scratchpad_clock_6,scratchpad,aadad7f,5_clock,-310.0,-8193,6.7,,,165265,58,,clock 5 with the tree evened out on global routes; timer skew 200.8 to 146.7 ps
scratchpad_clock_7,scratchpad,aadad7f,5_clock,-436.5,-39429,3.8,,,165865,59,,partition insertion delays ignored by the tree builder; partitions 250 ps late; dropped
scratchpad_place_20,scratchpad,926a89e,4_groute,-41.5,-425,13.6,,,164650,58,118593,port stages' own slot table copies on place 19's flow; placed -30.5 ps
scratchpad_place_21,scratchpad,926a89e,4_groute,-58.1,-701,15.6,,,163383,58,104894,one repeater a row for each spine field; placed -16.1 ps (TNS -18.7 ps)
scratchpad_clock_8,scratchpad,926a89e,5_clock,-249.3,,3.9,,,164639,58,113886,tree on place 21; port registers 60 to 110 ps ahead of the mean arrival
scratchpad_route_2,scratchpad,926a89e,6_route,,,,,461533,,,,detailed route of clock 8 and eight other trials: none closes; router rests after up to two rounds
bank_pair_signoff_4,bank_pair,72953cd,signoff,37.3,0.0,3.9,0,0,,58,27682,whole sign-off on route 8 with the hooked flow and the top RTL of 926a89e: SIGNOFF PASS
scratchpad_signoff_1,scratchpad,23bcd1c,signoff,-204.6,-6715,-18.7,,461533,,,,whole sign-off on route trial e: SIGNOFF FAIL (routing power ir drc lvs slack clocks electrical record)
bank_pair_signoff_5,bank_pair,dc86891,signoff,37.3,0.0,3.9,0,0,,58,27682,whole sign-off on route 8 with the split merge in the top's bench: SIGNOFF PASS
scratchpad_route_3,scratchpad,dc86891,6_route,,,,,0,,,,route trials on the split merge: row repeaters in 12 columns and routability-driven placement route clean (m9 and m12)
scratchpad_signoff_2,scratchpad,b1b2e13,signoff,-226.0,-30510,-25.5,,982,14265,58,106072,whole sign-off with --record on the clean route: SIGNOFF FAIL (stale pending rows for routing lvs clocks record; open slack electrical drc power ir)
scratchpad_route_4,scratchpad,dc86891,6_route,-92.8,-6345,3.1,,0,163739,58,,trials on the flow after sign-off 2: core grid stacks of four rows; reset port buffers; ring-chain scan inputs on ring_clk; port stage check flops clocked later (s6 kept)
bank_pair_signoff_6,bank_pair,0386661,signoff,37.3,0.0,3.9,0,0,,58,36512,partition part of make signoff from a clean clone: SIGNOFF PASS
scratchpad_signoff_3,scratchpad,0386661,signoff,-106.3,-6006,-24.4,,0,14014,58,104528,top part of make signoff from a clean clone: SIGNOFF FAIL (drc for its stale pending row; clocks port skew 67.4 ps; record); open slack electrical power ir
scratchpad_eco_1,scratchpad,dc86891,6_eco,-92.8,-6300,5.7,,0,163751,58,,hold ECO on the routed top in func and shift at SS and FF: 165 delay cells; sign-off slack check alone after finish: hold +4.4 ps (func FF) and +4.6 ps (shift FF) against -4.7 and -24.4; setup -106.3 ps unchanged
scratchpad_clock_5,scratchpad,0386661,6_route,-74.5,-6828,4.7,,0,163497,58,,clock structure read on the third sign-off's layout; LVT clock buffers (trial c2): latency 954 to 788 ps on global routes
scratchpad_route_5,scratchpad,f80337c,6_route,-205.5,-4340,3.3,,0,163420,58,,registered credit returns (trial t1): credit class gone; placement of the new netlist worse; port skew 55.5 ps
scratchpad_place_21,scratchpad,f80337c,3_place,-70.5,-371,,,,160975,57,,request valid gates beside their check flops and rst_n branches (trial p3); -74.4 ps at global route
bank_pair_signoff_7,bank_pair,b264755,signoff,37.3,0.0,3.9,0,0,,58,36512,partition part of make signoff from a clean clone with the renewed limits (outline goal met): SIGNOFF PASS
scratchpad_signoff_4,scratchpad,b264755,signoff,-117.2,-13820,1.1,,0,14205,58,104450,top part of make signoff from a clean clone: SIGNOFF FAIL (electrical one port buffer; record); open slack ir; hold slew clocks drc routing lvs pass
bank_pair_release_1,bank_pair,b264755,signoff,37.3,0.0,3.9,0,0,,58,36512,release run (--release) on the layout of make signoff b264755: SIGNOFF PASS
scratchpad_release_1,scratchpad,b264755,signoff,-117.2,-13820,1.1,,0,14205,58,104450,release run (--release) on the layout of make signoff b264755: SIGNOFF FAIL on electrical slack ir record; 25 pass
scratchpad_ir_2_i1,scratchpad,c6d95db,6_route,-342.4,,-48.8,,,,,,M8 pairs and mid-height stacks with the partition's straps at 2.7 um: global route setup; detailed route stalled at 440 to 900 violations and was stopped
scratchpad_ir_2_i2,scratchpad,c6d95db,6_route,-331.9,,0.5,,,,,,M8 pairs and mid-height stacks: detailed route stalled at 310 to 430 violations; 704 Rect Only marks on M6 at the copies (no fill rectangle)
scratchpad_ir_2_i3,scratchpad,c6d95db,6_route,-318.3,,-12.2,,,,,,as i2 with the fill rectangles: clock stage -330.3 ps (merge); detailed route stalled at 640 to 800 violations in the west strip and was stopped
scratchpad_ir_2_i4,scratchpad,c6d95db,6_eco,-181.2,,3.5,,0,,,,partition straps at 2.7 um only: routed clean; setup 58 ps worse than b264755 at the ECO stage; IR not judged (partitions counted no power)
scratchpad_clock_tsdc,scratchpad,c6d95db,5_clock,,,,,,,,,SDC read again before the clock stage's hold repair (trial tsdc): input hold still read -237.6 ps and 6129 delay cells went in; stopped in route
scratchpad_clock_tfresh,scratchpad,c6d95db,6_eco,-149.7,-7976,6.4,,0,,,,fresh global route before the clock stage's hold repair (trial tfresh): input padding class gone and failing total halved; port 8 address check 32.5 ps worse
scratchpad_ir_2_i5,scratchpad,70b1ee0,6_route,-306.6,,-2.2,,,,,,pairs and mid-height stacks on the clock stage of tfresh: clock stage -324.7 ps; detailed route stalled at 760 to 860 violations and was stopped
scratchpad_route_tp8,scratchpad,70b1ee0,6_route,-204.7,,6.0,,0,,,,each port's slot table copies held beside its address pins (trial tp8): slot allocator pulled west; port 8 address check -186.1 ps; not kept
bank_pair_signoff_8,bank_pair,c6d95db,signoff,37.3,0.0,3.9,0,0,,58,36512,partition part of make signoff from a clean clone of c6d95db with --record: SIGNOFF PASS (record written; not compared)
scratchpad_signoff_5,scratchpad,c6d95db,signoff,-117.2,-13820,1.1,,0,14205,58,104451,top part of make signoff from a clean clone of c6d95db with --record: SIGNOFF FAIL (electrical and record only on stale pending rows); open slack ir; port buffer restored; mutants 20 of 20
scratchpad_route_t18,scratchpad,6d328d3,6_eco,-120.9,-6790,5.2,,0,,,,port stages register the last edge's slot handshakes (R-18) with the ECO padding every port stage register up its path (trial t18): port 8 address check -143.5 to -107.0 ps; merge now worst
scratchpad_ir_3_pieces,scratchpad,c6d95db,signoff-ir,,,,,,,,,partition supply straps as 2.16 um pieces in the abstract on the layout of scratchpad_signoff_5: IR 3.69/3.57% to 1.15/1.30%; worst nodes the top's own cells
scratchpad_route_t20,scratchpad,6d328d3,6_eco,-112.7,-4100,5.9,,0,,,,clock stage takes out runs of four or more buffers within 100 um on failing paths and repairs again (trial t20): merge worst -120.9 to -49.0 ps; scheduler input into the offer search -30.0 to -85.8 ps; landed in the clock stage after sign-off 6
scratchpad_route_t21,scratchpad,6d328d3,5_clock,-245.7,,-13.3,,,,,,clock stage takes out whole buffer trees four or more deep within 100 um (trial t21): clock stage 83 ps worse than t20; stopped
bank_pair_signoff_9,bank_pair,9b1d4ad,signoff,37.3,0.0,3.9,0,0,,58,36512,partition part of make signoff from a clean clone of 9b1d4ad with --record: SIGNOFF PASS; abstract supply straps in pieces
scratchpad_signoff_6,scratchpad,9b1d4ad,signoff,-115.6,-4850,4.2,,0,13825,58,102449,top part of make signoff from a clean clone of 9b1d4ad with --record: SIGNOFF OPEN (slack only); IR 1.201/1.163%; output bounds met; IR sum 1.431% passes; flat timing fails
scratchpad_clock_t19,scratchpad,6d328d3,5_clock,-215.1,,-111.7,,,,,,each port's slot copies and handshake flops held beside its address pins and the allocator by the scheduler port (trial t19): clock tree mean 826 to 881 ps; stopped at the clock stage
scratchpad_route_t22,scratchpad,74363f9,6_eco,-70.6,-618,6.8,,0,,,,R-19 RTL: slot table copy corrected in every bit and decoded slot selects on kept nets (trial t22): clock stage -166.7 to -87.0 ps; routed worst the offer
scratchpad_route_t22b,scratchpad,74363f9,5_clock,-323.9,,,,,,,,t22 with each merge row selecting its own winner and the row chosen at the register (trial t22b): clock stage far behind t22; stopped
scratchpad_route_t22c,scratchpad,74363f9,5_clock,-167.9,,,,,,,,t22 with synthesis's estimate giving the ports no clock tree depth (trial t22c): spine and landing buffers worse at the clock stage; stopped
scratchpad_route_t23,scratchpad,74363f9,6_eco,-60.8,-876,5.4,,0,,,,t22 with each port's slot table copies locked at the middle of its address pins (trial t23; flow of cc03eb3): core checks -62.8 to -6.7 ps; port 8's check worst
scratchpad_route_t24,scratchpad,0b393db,6_eco,-59.5,-3697,5.8,,0,,,,allocator's freed-slot select as trees of two and four terms (trial t24): offer -70.6 to -51.2 ps; merge and handshake copies worse than t22
scratchpad_route_t25,scratchpad,0b393db,5_clock,-273.2,,,,,,,,t24 with the DMA pins between the clock group and core 4 and copies at the pins (trial t25): merge crowded at mid-height; stopped
scratchpad_route_t26,scratchpad,0b393db,5_clock,-304.8,,,,,,,,t25 with the copies at each port's check flop (trial t26): merge -305 ps at the clock stage; stopped
scratchpad_route_t27,scratchpad,74363f9,6_eco,-61.3,-8875,5.1,,0,,,,t23 with port 8's check flops locked at its address pins (trial t27): port 8's check off the list; merge -57.3 ps on 183 ends; not kept
scratchpad_route_t28,scratchpad,0b393db,6_eco,-230.6,-2685,5.2,,0,,,,t24's RTL with t23's flow (trial t28): every functional class within -35.2 ps; part_scan_in[15] -230.6 ps through 40 stacked buffers
scratchpad_route_t28e,scratchpad,0b393db,6_eco,-35.2,-2293,5.2,,0,,,,t28's routed database through the ECO of f535716 that takes stacked buffers off failing paths (trial t28e): 20 buffers out; hold unchanged
bank_pair_signoff_10,bank_pair,cc03eb3,signoff,37.3,0.0,3.9,0,0,,,36512,partition part of make signoff from a clean clone of cc03eb3 with --record: SIGNOFF PASS; figures of sign-off 9
scratchpad_signoff_7,scratchpad,cc03eb3,signoff,-58.4,-614,4.0,,0,14297,,108428,top part of make signoff from a clean clone of cc03eb3 with --record: SIGNOFF OPEN (slack only); worst port 8's address check; IR 1.219/1.049%; port skew 39.8 ps
scratchpad_route_t29,scratchpad,004420c,6_eco,-35.2,-2293,5.2,,0,,,,the top flow of 004420c again from a clean clone on this machine (trial t29): t28e's figures to the picosecond
scratchpad_route_m1,scratchpad,5becc0d,5_clock,-3636.7,,,,,,,,first layout of the ring node mend (trial m1): chain 0 of the partition started at a clk flop; part_scan_in[16] at -3660.5 ps; stopped
scratchpad_route_m2,scratchpad,49e7fe2,6_eco,-114.3,-13215,6.8,,0,,,,layout of the mend with each partition's chain 0 headed by its ring node (trial m2) and of bank_pair_signoff_11: spine -114.3 ps; credit returns -110.9 ps; merge -104.3 ps; 485 ends
scratchpad_route_t30,scratchpad,49e7fe2,6_route,,,,4538,606,,,,m2 with the partition's credit output delay at 825 ps and responses at 550 ps (trial t30): credit clock-to-output worst 594.4 ps; top clock stage -319.9 ps; 606 faults after detailed routing; stopped
bank_pair_signoff_11,bank_pair,e869771,signoff,42.7,0.0,7.0,0,0,,,35397,partition part of make signoff-levels in a fresh clone laid out at 49e7fe2 (ring node mend) with --record: SIGNOFF PASS; mutants 29 of 30 (the survivor decodes unused op code 14 as OR and cannot be seen at the ports)
scratchpad_partial_m2,scratchpad,e869771,signoff,-132.4,-9610,,,,,,,partial sign-off (slack clocks electrical power ir) of the layout of m2: setup -132.37 ps on 313 ends; slew 151 pins over at SS on the near columns' spine inputs; hold met
scratchpad_route_e1,scratchpad,49e7fe2,6_eco,-111.3,,25.6,,0,,,,ECO of m2's routed database with each spine pin flagged at 0.81 of its own slew limit and the near pair split too (trial e1): 1080 nets split (741 near); 5 partition pins over their limit by our timing
scratchpad_route_e2,scratchpad,506f922,6_eco,-111.7,,25.6,,0,,,,e1 with a repeater to itself for a pin limited under 210 ps (trial e2; the layout of 506f922): 1873 repeaters; no partition pin over its limit by our timing; hold +6.8 ps at FF
bank_pair_route_t31,bank_pair,4311035,5_route,28.2,,11.8,0,,,,,input port buffers kept dont_touch from placement (trial t31): no input over 5 fF in the views (least limit 318.6 ps); not kept
scratchpad_route_t31,scratchpad,4311035,6_route,-301.9,,4.1,,,,,,top on t31's partition (trial t31): clock stage -278.6 ps; global route -301.9 ps (m2 -272.3 ps); stopped in detailed routing at 3046 violations
scratchpad_signoff_8,scratchpad,1faa445,signoff,-114.5,-8821,5.7,0,0,,,112170,whole sign-off of the layout of 506f922 (ring node mend; ECO slew repeaters at each pin's own limit) in the clone of bank_pair_signoff_11 with --record: SIGNOFF FAIL; setup open (308 ends); sdc exceptions clocks constrained failed on the timing audit's 60-minute time-out; electrical passes (worst slew 302.3 of 319.9 ps); IR 1.300/1.237%; 388.0 mW
scratchpad_audit_1,scratchpad,fc58ffd,signoff,,,,,,,,,sdc exceptions clocks constrained alone (--only) with patience 3 on the clone of scratchpad_signoff_8: SIGNOFF PARTIAL, 4 passed; port register skew 49.4 ps at SS; not recorded
scratchpad_signoff_9,scratchpad,fc58ffd,signoff,-114.5,-8821,5.7,0,0,,,112170,whole sign-off of the layout of scratchpad_signoff_8 (506f922) with patience 3 and --record: SIGNOFF OPEN; 27 checks pass and every check has a result; setup at SS in func open on its pending row; timing audit ended inside the run (port register skew 49.4 ps)
bank_pair_route_A,bank_pair,98a5fc7,5_route,36.0,,8.7,0,,,,,core fixed at 1066 sites (trial A): the partition before the mend's width
scratchpad_route_A,scratchpad,98a5fc7,6_eco,-177.7,-14203,7.2,,0,,,,top on A's partition (die 378.0 x 756.0 um as before the mend): clock stage -283.2 ps; global route -279.3 ps; merge 256 ends at -142.7 ps; not kept
bank_pair_route_B,bank_pair,98a5fc7,5_route,-6.3,,6.5,0,,,,,A with spine field inputs at 650 ps and credit returns at 825 ps (trial B): misses its own setup
scratchpad_route_B,scratchpad,98a5fc7,6_route,-382.7,,7.0,,,,,,top on B's partition: global route -401.5 ps; 620 faults after routing so no parasitics; not kept
scratchpad_route_C,scratchpad,98a5fc7,6_eco,-302.1,-104903,5.3,,0,,,,core fixed at 1065 sites (partition of m2 byte for byte) and LVT spine row buffers (trial C): merge 546 ends at -302.1 ps; not kept
scratchpad_place_E,scratchpad,60b6c98,5_clock,-1131.7,,,,,,,,landing and merge flops in a region 110 um tall at mid-height (trial E): the region kept all other cells out of its box; stopped at the clock stage
scratchpad_route_F,scratchpad,60b6c98,6_route,-408.4,,-8.3,,,,,,landing and merge flops drawn to half their distance from mid-height and held during incremental placement (trial F): 3448 nets cross mid-height (58%); clock stage -411.7 ps; global route -408.4 ps on the spine; stopped in detailed routing
scratchpad_place_G,scratchpad,59c818f,5_clock,-539.3,,-80.1,,,,,,both banks response and credit pins at the partition west edge south end and the south row mirrored (trial G): partition +52.1/+7.2 ps; landing buffers within 360 to 421 um; 4160 nets cross mid-height (71%); clock stage -539.3 ps; stopped
scratchpad_eco_e2,scratchpad,350b24c,6_eco,-80.6,,7.0,,,,,,the layout tool's repair on extracted wires for any gain on m2's ECO result (trial e2): -69.9 ps after two rounds then a round on slew and load limits; not kept
scratchpad_eco_e4,scratchpad,350b24c,6_eco,-82.0,-3718,7.0,,0,,,,m2's ECO result with one-load repeater runs on failing paths thinned to one BUFx12f every 80 um (trial e4); credit spine and landing classes gone
scratchpad_eco_e7,scratchpad,350b24c,6_eco,-77.1,-2173,7.0,,0,,,,e4 with select trees of four or more buffers in series rebuilt in clusters of 8 (trial e7)
scratchpad_eco_e11,scratchpad,3a7de68,6_eco,-56.3,-3151,6.9,,0,,,,ECO stage of 3a7de68 on m2's routed layout: chains thinned then setup repair on extracted wires then hold and slew steps (trial e11); same result from the floorplan in a fresh clone
scratchpad_eco_e12,scratchpad,3a7de68,6_eco,-56.3,-1610,7.0,,0,,,,e11's result with e7's select trees (trial e12): failing total halved and the worst end unchanged; not kept
scratchpad_eco_e13,scratchpad,3a7de68,6_eco,-77.7,,5.2,,,,,,ECO with e7's select trees between the thinning and the repair (trial e13): the repair gained nothing on the worst end; stopped
scratchpad_place_B3,scratchpad,3a7de68,6_eco,-72.2,,5.3,,,,,,port check flops at their address pins and offer flops clocked to the port registers' mean with e11's ECO and select trees (trial B3): clock stage -205.5 ps; routed -160.7 ps; ECO -72.2 ps after its repair; stopped
scratchpad_signoff_10,scratchpad,3a7de68,signoff,-46.9,-1606,5.8,0,0,,,111711,whole sign-off of the layout of 3a7de68 (e11) in a fresh clone: SIGNOFF FAIL on levels (the partition GDS rebuilt in the clone differs in its dates from the one bank_pair_signoff_11 judged) with setup at SS in func open at -46.88 ps on 93 ends; flat timing -65.1 ps setup at SS and -18.9 ps hold at FF; IR sum 1.481/1.459%
scratchpad_eco_e14,scratchpad,4f357fe,6_eco,-56.2,-2986,6.9,,0,,,,e11 with the slot allocator's offer flops clocked one BUFx4 later each (trial e14): offer class -54.4 to -25.2 ps
scratchpad_signoff_11,scratchpad,77b0469,signoff,-44.4,-1430,5.8,0,0,,,111718,whole sign-off of the layout of 4f357fe (e14) in a fresh clone with the partition GDS that bank_pair_signoff_11 judged and --record: SIGNOFF OPEN; 28 checks pass; setup at SS in func open on its pending row (99 ends); flat timing -57.9 ps setup at SS and -17.9 ps hold at FF; IR sum 1.481/1.459%; 388.1 mW
