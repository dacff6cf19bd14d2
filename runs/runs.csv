run,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,note
place-1,mfib_way,3_place,0.029,0.000,0.010,0.099,,28994,ideal clocks; scan flops swapped; SLVT 11.4%
place-1,mfib,3_place,-0.145,-0.522,-0.410,0.098,,224042,ideal clocks; trie memory-to-memory path built as a ripple adder
place-2,mfib,3_place,0.136,0.000,-0.405,0.098,,224042,synthesis margin of 120 ps on clk; hold miss is the sensor's 0.5 ns input hold
