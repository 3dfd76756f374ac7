run,design,rtl,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,utilization_pct,cells,note
bank_pair_place_1,bank_pair,154f720,3_place,-22.0,-46.0,33.8,,,9979,55,28409,first placement; scan_en setup timed at 1111 ps in the flow
bank_pair_place_2,bank_pair,154f720,3_place,29.1,0.0,37.7,0,,9742,55,28409,scan_en setup left to shift mode; synchronizer stages kept together on chains
bank_pair_place_3,bank_pair,ce15ce6,3_place,-14.8,-36.7,35.6,0,,9756,55,27229,new RTL; worst path queue head to SRAM write data
bank_pair_place_4,bank_pair,ce15ce6,3_place,-20.4,-39.5,35.5,0,,9737,55,27368,port budgets from the stage table; clock ports driven
