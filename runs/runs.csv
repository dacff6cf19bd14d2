run,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,note
place-1,mfib_way,3_place,0.029,0.000,0.010,0.099,,28994,ideal clocks; scan flops swapped; SLVT 11.4%
place-1,mfib,3_place,-0.145,-0.522,-0.410,0.098,,224042,ideal clocks; trie memory-to-memory path built as a ripple adder
place-2,mfib,3_place,0.136,0.000,-0.405,0.098,,224042,synthesis margin of 120 ps on clk; hold miss is the sensor's 0.5 ns input hold
cts-1,mfib_way,4_cts,,,-0.246,,,28995,SRAM clock pins hung on band leaves after the tree; SRAMs 80 to 420 ps late; hold repair stopped at 2195 buffers
grt-1,mfib_way,5_1_grt,-0.054,-0.130,0.015,0,,28995,SRAMs on the tree builder's own tree; address nets to five SRAMs across three channels; -0.159 before repair
grt-2,mfib_way,5_1_grt,-0.179,-1.656,0.015,0,,28995,SRAM clock branch buffers at the channel mouths; repair strung address buffers along the far ends
grt-3,mfib_way,5_1_grt,0.040,0.000,0.016,0,,28995,one feed per channel at the channel centre; feeds formed the densest spot of the band
route-1,mfib_way,5_route,0.044,0.000,0.017,0,121,28995,feeds where the driver's path enters the channel; stalled at the column 2 read-pin corners
route-2,mfib_way,5_route,0.077,0.000,0.016,0,64,28995,3 um squares kept free at the read-pin corners; stalled
route-3,mfib_way,6_final,0.079,0.000,0.014,0,0,28995,feeds below their loads; placement before scan stitching; extracted
route-4,mfib_way,5_route,0.029,0.000,0.015,0,41,28995,same flow on the stitched placement; stalled at the column 2 read-pin corners
final-1,mfib_way,6_final,0.071,0.000,0.011,0,0,28995,6 x 8 um strips at the read-pin corners; sign-off missed shift hold at scan_in by 44 ps and found 6 bare input ports
final-2,mfib_way,6_final,0.055,0.000,0.013,0,0,28995,scan inputs timed for hold and a buffer at every input; sign-off slack and layout checks pass (SS +0.078; FF hold +0.013)
final-2-full,mfib_way,6_final,0.078,0.000,0.013,0,0,28995,whole sign-off run: 25 checks pass; drc V1.S.3 (31 in 60 of 300 windows) and IR drop (VDD 0.84% and VSS 0.59% against 0.5%) fail on the grid's M1 rails and via stacks
pdn-m2-trial,mfib_way,5_1_grt,,,,56,,28995,M2 follow-pin rails added to the grid in a trial copy; global route overflowed the band (M2 23 and M4 33)
cts-1,mfib,4_cts,,,,,,224042,views of the placed way (440 fF at clk); SRAM clocks joined to leaves after the tree 27 to 141 ps late; stopped at the balance check
cts-2,mfib,4_cts,0.058,0.000,0.020,,,224042,routed way's views; a branch buffer at each SRAM clock pin; 1601 hold buffers
route-1,mfib,6_final,0.110,0.000,0.012,0,0,224042,filler cells only (2.8 million); sign-off: VSS drop 1.53%; shift hold -0.022 at scan_in[20]; scan_en slew; 4 bare ports
route-2,mfib,6_final,0.088,0.000,0.013,0,0,224042,spine M5 straps every 1.35 um; decap fill before routing; scan inputs timed for hold; sign-off: 5 bare APB ports
route-3,mfib,6_final,0.090,0.000,0.012,0,0,224042,placement's port buffers kept; sign-off slack electrical clocks placement macros grid routing ir pass; ways draw no current yet
pdn-2,mfib_way,5_route,0.033,0.000,0.016,0,163,28995,M5 straps of each net every 2.208 um and M2 end caps on the grid's V1 arrays; estimated drop 2.5 mV; detailed route stalled at the mouth of channel B
pdn-3,mfib_way,5_route,0.029,0.000,0.016,0,60,28995,as pdn-2 with the stacks left out of the read-pin corners; stalled
pdn-4,mfib_way,5_route,0.028,0.000,0.015,0,70,28995,as pdn-2 with the straps shifted off the pin edge of channel B; stalled
pdn-5,mfib_way,5_route,0.054,0.000,0.015,0,1,28995,each net every 2.688 um; estimated drop 3.9 mV at the channel row ends; 1 violation left after 18 min
pdn-6,mfib_way,6_final,0.037,0.000,0.014,0,0,28995,the 5.4 um grid with M2 end caps routes clean; estimated drop 8.6 mV at the channel row ends
pdn-7,mfib_way,6_final,0.090,0.000,0.013,0,0,28995,each net every 3.648 um and straps at the channel row ends; estimated drop 2.5 mV
pdn-8,mfib_way,6_final,0.070,0.000,0.015,0,0,28995,each net every 3.264 um and straps at the channel row ends; estimated drop 2.3 mV; taken
final-3,mfib_way,6_final,0.070,0.000,0.015,0,0,28995,grid of pdn-8 built in the way's own folder; one input of a channel feed detoured 292 um through the die margin below the south SRAM row
final-3-full,mfib_way,6_final,0.088,0.000,0.013,0,0,28995,whole sign-off run: ir (VDD 0.28% and VSS 0.34%) and drc pass; electrical fails on that pin (0.355 ns against 0.32 at SS); no record row
pdn-9,mfib_way,6_final,0.056,0.000,0.014,0,0,28995,as final-3 with the regular straps 0.144 um further west; no detour and worst slew 0.306 ns in the flow's extraction; estimated drop 2.7 mV; not taken
ir-1,mfib,6_final,,,,,,224042,route-3 layout with the way's straps written as landing pieces and each way at 63.46 mW: sign-off drop VDD 0.88% and VSS 0.58%; ways' pins 0.14% and 0.19% (2.20% and 2.37% estimated with whole straps)
decks-1,mfib,6_final,,,,,83,224042,drc and lvs of route-3 with one copy of each cell in the GDS (237 cells for 355): lvs passes; V1.S.3 at 66 spine grid cuts and 17 in the old way GDS in 467 of 2332 windows
route-4,mfib,6_final,0.105,0.000,0.012,0,0,224042,rebuilt on the reworked way and its landing-piece abstract; spine V1 arrays capped like the way's
route-4-full,mfib,6_final,0.115,0.000,0.010,0,0,224042,whole sign-off run: 28 checks pass; drop VDD 0.54% VSS 0.48% VDD_SENS 0.24% with each way at 63.39 mW; levels (no passing run of the way) and record open
eco-1,mfib_way,5_eco,0.069,0.000,0.014,0,0,28995,load_slew4145 BUFx3 to BUFx8 and net4146 and net2106 routed again; no slew miss in the flow's extraction
signoff-1,mfib_way,6_final,0.088,0.000,0.013,0,0,28995,whole sign-off run with --record after eco-1: SIGNOFF PASS; worst slew 0.237 ns at SS; drop VDD 0.28% VSS 0.34%; 63.40 mW
route-5,mfib,6_final,0.089,0.000,0.015,0,0,224042,rebuilt on the way of eco-1 and its views; top hand-off abstract and timing views written
signoff-2,mfib,6_final,0.089,0.000,0.015,0,0,224042,whole sign-off run with --record: SIGNOFF PASS; drop VDD 0.84% VSS 0.50% VDD_SENS 0.24%; 288.5 mW
rebuild-1,mfib_way,6_final,0.088,0.000,0.013,0,0,28995,make signoff from an empty build folder at aec126c: SIGNOFF PASS with frozen and record compared; figures equal to signoff-1
rebuild-1,mfib,6_final,0.089,0.000,0.015,0,0,224042,make signoff from an empty build folder at aec126c: SIGNOFF PASS with levels and record compared; figures equal to signoff-2; scan shift and four-state simulations and make checks pass
sensor-place,mfib,3_place,0.113,0.000,-0.006,0.099,,224042,sensor inputs launched on the falling edge of sens_clk; chain 27 with its 8 falling-edge flip-flops first; way views as in rebuild-1
sensor-cts,mfib,4_cts,0.101,0.000,0.020,,,224042,no delay cell on the sensor inputs (12 or 13 each before); 1357 hold buffers against 1683; worst hold before repair -0.073 at a request input
hold-1,mfib_way,6_final,0.058,0.000,0.016,0,0,28995,scratch build from 2_pdn with the scan chains stitched by clock gate; figures from the flow's extraction; sign-off not run; 569 hold cells against 510; 17 on shift links against 202
hold-1,mfib,6_final,0.114,0.000,0.015,0,0,224042,the same build with the way views of signoff-1; 1292 hold cells against 3026; 228 on shift links against 1065
w1,mfib_way,5_route,,,,401,,29776,core sized from the routed cells (149.85 um) with the extra width shared 2:2:1; global route left 401 edges short of tracks along column 2 and over columns 1 and 2 (GRT-0116)
x1,mfib_way,5_1_grt,,,,14,,29776,as w1 with a 35% partial placement blockage over the band above columns 1 and 2; cells pushed east and 14 edges short near (106.0 110.6)
x2,mfib_way,5_1_grt,0.020,0.000,0.015,0,,29776,channels A and B kept at 24.894 um and C taking the rest (16.462 um); no overflow; taken
w2,mfib_way,5_eco,0.035,0.000,0.015,0,4,29776,x2 through detailed route (clean); two nets over the slew limit detoured round the south read-pin corner of column 2; the ECO's reroute left four shorts there
x3,mfib_way,5_eco,,,,0,,29776,as w2 with the regular straps 0.144 um further west as in pdn-9; one net detoured at the same corner; the ECO found no legal site for the resized flip-flop
x5,mfib_way,5_eco,0.027,0.000,0.013,0,0,29776,as w2 with no strap stacks within 0.5 um of a pin edge for 8 um into the band; one net detoured at the same corner; the ECO ended clean
x6,mfib_way,5_1_grt,,,,2825,,29776,as w2 with each channel's key copy registers moved onto their loads; global route left 2825 edges short of tracks; not taken
w3,mfib_way,6_final,0.043,0.000,0.015,0,0,29776,w2 with the ECO stage's room for a resized cell and second route: one flip-flop sized SDFHx1 to SDFHx4 and clean; utilization 53.95%
all-2,mfib_way,6_final,0.048,0.000,0.016,0,0,29778,scan chains by clock gate; the ECO stage found no slew miss; 577 hold cells; utilization 53.94%
all-2,mfib,6_final,0.115,0.000,0.015,0,0,224042,way of all-2 and sensor inputs on the falling edge; 1029 hold cells against 3026 in signoff-2
signoff-3,mfib_way,6_final,0.055,0.000,0.016,0,0,29778,make signoff from an empty build folder at 8b28065 with --record: SIGNOFF PASS; DEF and GDS equal to all-2; drop VDD 0.40% VSS 0.25%; 63.43 mW
signoff-4,mfib,6_final,0.113,0.000,0.014,0,0,224042,the same make signoff: SIGNOFF PASS with levels and the die-area goal; drop VDD 0.70% VSS 0.48% VDD_SENS 0.24%; 288.34 mW; make checks then stopped at a missing hand-off folder
release-1,mfib_way,6_final,0.055,0.000,0.016,0,0,29778,release 1.0 from a fresh clone of b80e48f and an empty build folder: whole run and --release run SIGNOFF PASS with record 19 of 19; DEF and GDS equal to signoff-3
release-1,mfib,6_final,0.113,0.000,0.014,0,0,224042,the same build: whole run and --release run SIGNOFF PASS with levels the die-area goal and record; make signoff exit 0 in 57 min; make handoff complete
budget-0,mfib,flat,,,,,,224042,make port-budgets on the release 1.0 layouts with each input's delay from its launching register: key 74.1 ps and result 55.4 ps at FF; outputs' own earliest 71.7 and 59.8 ps
v1,mfib_way,5_route,,,,,,29778,derived budgets (inputs 30 and 15 ps; outputs 60 and 45 ps; scan 5 ns): 610 hold cells with 340 at the outputs and 133 at the key inputs; the ECO left 16 violations in one spot and stopped
v1,mfib,6_final,0.118,0.000,0.018,,0,224042,on v1's way after the ECO reroutes a knot: 1279 hold cells; the flow's clock guard at 30 ps had failed the tree (u_way0 -40.0 ps at SS) and went back to 45 ps
v2,mfib_way,6_final,0.052,0.000,0.011,,0,29778,way hold repair 5 ps over the port budgets: 204 hold cells; the ECO found no slew miss; whole sign-off run SIGNOFF PASS
v2,mfib,6_final,,,,,0,224042,995 hold cells; make port-budgets missed 3 budgets (u_way2 key bits up to 16.7 ps late; func scan_out needed 56.0 ps early)
v3,mfib,6_final,0.115,0.000,0.012,,0,224042,the top's setup repair holds 35 way pins to their budgets: make port-budgets and make clock-report pass in both modes; 998 hold cells
signoff-5,mfib_way,6_final,0.074,0.000,0.011,0,0,29778,make signoff from an empty build folder at ae1c1c8 with --record: SIGNOFF PASS; DEF and GDS equal to v2 and v3; drop VDD 0.40% VSS 0.27%; 63.46 mW
signoff-6,mfib,6_final,0.117,0.000,0.012,0,0,224042,the same make signoff (exit 0 in 34 min): SIGNOFF PASS with levels and the die-area goal; drop VDD 1.06% VSS 0.48% VDD_SENS 0.24%; 288.29 mW; make checks with port budgets passed
release-2,mfib_way,6_final,0.074,0.000,0.011,0,0,29778,release 1.1 from a fresh clone of 60b0dbc and an empty build folder: whole run and --release run SIGNOFF PASS with record 19 of 19; DEF and GDS equal to signoff-5
release-2,mfib,6_final,0.117,0.000,0.012,0,0,224042,the same build: whole run and --release run SIGNOFF PASS with levels the die-area goal and record; make signoff exit 0 in 36 min; make handoff complete and equal to build v3's
eco-1,mfib,6_final,0.116,0.000,0.012,,0,224042,release 1.2 functional ECO on the routed top of release 1.1: 10 cells added and 15 fill cells removed; 26 nets routed again with no router violation; no path misses
signoff-7,mfib,6_final,0.116,0.000,0.012,0,0,224042,whole run of the ECO top (signoff/mfib_eco1.toml) with --record: SIGNOFF PASS; frozen with 3 registers excepted; cells added 10 removed 0 resized 0 moved 0; nets rerouted 26 of 78; drop VDD 1.065% VSS 0.481% VDD_SENS 0.244%; 288.29 mW
release-3,mfib_way,6_final,0.074,0.000,0.011,0,0,29778,release 1.2 from a fresh clone of 93e5c0f and an empty build folder: whole run and --release run SIGNOFF PASS with record 19 of 19; DEF and GDS equal to signoff-5
release-3,mfib,6_final,0.117,0.000,0.012,0,0,224042,the same build: the top of release 1.1 whole run and --release run SIGNOFF PASS; DEF and GDS equal to release-2
release-3,mfib_eco1,6_final,0.116,0.000,0.012,0,0,224042,the same build: ECO top whole run and --release run SIGNOFF PASS (31 passed with frozen goals levels and record); DEF and GDS equal to eco-1; make signoff exit 0 in 59 min with scan shift and four-state runs and make checks on the ECO top; make handoff 38 files
g-1,mfib_way,5_route,0.006,0.000,0.015,116,1,29778,1100 MHz grade as first built (f1a6f88): 298 hold cells at the tree and 409 on global routes (81 and 204 at 1.0 GHz) with the key registers 3.3 ps after the mean at FF; route 718 s left one short at (75.0 84.7) and stopped the ECO stage's extraction
g-2,mfib_way,6_final,0.068,0.000,0.015,,0,29778,a BUFx4f ahead of each leaf's key registers and the route stage's knot loop (620577b): route 196 s clean; whole sign-off SIGNOFF PASS 69.33 mW; 476 hold cells with 262 at the key inputs
g-3,mfib,6_final,0.028,0.000,0.014,,0,224042,top on g-2's way with way pins 25 ps early buffered (9e294fb): flat timing met (+53 ps hold +5 ps); make clock-report missed at SS up to 58.6 ps against 30
g-4,mfib_way,5_eco,,,,104,272,29778,the way's tree as built (c3e5966): route mended its knot in three routes; the slew ECO left 272 violations after five routes and stopped
g-5,mfib_way,6_final,0.065,0.000,0.013,,0,29778,a BUFx12f per leaf of key registers (97cf2a1): route clean at the first try; 426 hold cells; sign-off run passed but for a stale frozen exception
g-5,mfib,6_final,0.021,0.000,0.015,,0,224042,the top balances ways by their registers' mean: flat timing met (+33 ps); port budgets met; make clock-report missed at SS up to 39.8 ps on five boundaries
g-6,mfib,6_final,,,,,0,224042,way pins balanced on global routes (not kept): result boundaries passed at SS and key boundaries missed up to 55.2 ps
g-7,mfib_way,6_final,0.038,0.000,0.015,99,0,29778,the way's tree as built with a 10% slew margin on global routes: the ECO sized one driver; 406 hold cells; top: clock report missed at SS only spine to u_way2 key 42.1 ps
g-8,mfib,6_final,0.020,0.000,0.017,,0,224042,g-7 with way pins 30 ps early buffered (d78f28d): make clock-report passed at SS (29.0 ps) and FF (23.0 ps); flat timing met (+27 ps hold +15 ps)
rebuild-1,mfib,6_final,,,,,,224042,1.0 GHz layouts rebuilt at f1a6f88: way top and ECO top DEF and GDS equal to the build of 93e5c0f
rebuild-2,mfib_eco1,6_final,0.116,0.000,0.012,0,0,224042,make signoff-1000 at 9e294fb: DEF GDS and netlists equal to 93e5c0f's; way top and ECO top SIGNOFF PASS with the recorded figures
release-4,mfib_way,6_final,0.074,0.000,0.011,0,0,29778,1.0 GHz way rebuilt at d78f28d from a fresh clone on a new machine: DEF and GDS equal to 93e5c0f's build; SIGNOFF PASS with the recorded figures
release-4,mfib,6_final,0.117,0.000,0.012,0,0,224042,the same build: top of release 1.1 DEF and GDS equal; SIGNOFF PASS
release-4,mfib_eco1,6_final,0.116,0.000,0.012,0,0,224042,the same build: ECO top DEF and GDS equal; SIGNOFF PASS; scan four-state and make checks pass
release-4,mfib_way_1100,6_final,0.046,0.000,0.015,0,0,29778,grade way: SIGNOFF PASS 69.203 mW wire 273934 um; 406 hold cells; SLVT 11.9%
release-4,mfib_1100,6_final,0.020,0.000,0.016,0,0,224042,grade top: SIGNOFF FAIL electrical: near_res_pass_data[6] of each way 325 to 329 ps slew against 320 at SS; flat timing met; 4 port budgets missed by up to 2.9 ps hold; VDD drop 0.628%
dev-1,mfib_way_1100,6_final,,,,,,29778,trial: buffers at the way's output pins; all 341 outputs overflowed global route (1853 edges); 98 port-only outputs routed to GDS; not signed off
release-5a,mfib_way_1100,5_eco,,,,,,29778,stopped: 98 BUFx4f at port-only output pins and output hold 68/50 ps; global route left 107 edges short; slew ECO met 11 then 8 misses on key copy nets and channel feeds
release-5b,mfib_way_1100,5_eco,,,,,,29778,stopped: 250 ps output limit in the constraints and output hold 68/50 ps; 259 hold cells; global route left 132 edges short; ECO stopped on port near_res_pass_data[31]
release-6,mfib_way,6_final,0.074,0.000,0.011,0,0,29778,fresh clone of 41a4b64: DEF and GDS equal to 93e5c0f's; SIGNOFF PASS with the recorded figures
release-6,mfib,6_final,0.117,0.000,0.012,0,0,224042,the same build: top of release 1.1 DEF and GDS equal; SIGNOFF PASS
release-6,mfib_eco1,6_final,0.116,0.000,0.012,0,0,224042,the same build: ECO top DEF and GDS equal; SIGNOFF PASS; scan four-state and make checks pass
release-6,mfib_way_1100,6_final,0.046,0.000,0.015,0,0,29778,grade way: ECO sized the drivers of near_res_pass_data[10] and [23] for the 250 ps output limit; SIGNOFF PASS 69.203 mW wire 273899 um
release-6,mfib_1100,4_cts,,,,,,224042,grade top stopped at the tree stage's memory guard: trie level 5 29.1 ps and bitmap 22.3 ps early at SS against 25
release-7,mfib_1100,6_final,0.024,0.000,0.014,0,0,224042,memory pin buffers at the tree: SIGNOFF PASS 314.60 mW VDD drop 0.517%; flat timing met; clock report SS miss 42.4 ps spine to u_way2 key; port budgets -2.9 and -0.2 ps at the way's own outputs; 2153 top hold cells
g-13,mfib_1100,6_final,0.023,0.000,0.014,0,0,224042,route stage buffers the boundary register u_reset.east_rst_n (24.8 ps early at SS on global routes); clock report met: spine to u_way2 key 23.3 ps at SS; 1.0 GHz top byte-equal with none buffered (sign-off figures from the same layout in release-8)
g-14,mfib_1100,6_final,0.023,0.000,0.014,0,0,224042,port budgets taken at the way's pins (wire inside the way added): met at both grades in both modes; grade outputs' own hold +24.4 ps far key +28.3 ps near result; 1.0 GHz +32.3 ps
release-8,mfib_way,6_final,0.074,0.000,0.011,0,0,29778,make signoff from an empty folder at 1763768: 1.0 GHz way DEF and GDS equal to 93e5c0f's build; SIGNOFF PASS with the recorded figures
release-8,mfib,6_final,0.117,0.000,0.012,0,0,224042,the same build: top of release 1.1 DEF and GDS equal; SIGNOFF PASS
release-8,mfib_eco1,6_final,0.116,0.000,0.012,0,0,224042,the same build: ECO top DEF and GDS equal; SIGNOFF PASS; scan four-state and make checks pass
release-8,mfib_way_1100,6_final,0.046,0.000,0.015,0,0,29778,the same build: grade way DEF and GDS equal to release-6's; SIGNOFF PASS 69.203 mW wire 273899 um
release-8,mfib_1100,6_final,0.023,0.000,0.014,0,0,224042,the same build: grade top SIGNOFF PASS 314.61 mW VDD drop 0.517%; flat timing met; clock report met (23.3 ps SS); port budgets met; scan four-state and make checks pass; 2153 top hold cells
power-1,mfib,6_final,0.117,0.000,0.012,0,0,224042,release-8's layout with each way charged 63.46 mW (release 1.1's way): SIGNOFF PASS --record 288.57 mW; VDD drop 1.065% unchanged
power-1,mfib_eco1,6_final,0.116,0.000,0.012,0,0,224042,release-8's layout with each way charged 63.46 mW: SIGNOFF PASS --record 288.57 mW
w-1,mfib_way_1100,5_eco,0.028,0.000,0.012,112,1653,29778,eight spare groups fixed before global placement 10 um off the band in channels A B and C: routed clean but the slew ECO stage met _02236_ at 856.7 ps and stopped with 1653 violations after five routes; rejected
w-2,mfib_way_1100,5_route,,,,73,,29778,spare sites with channel A's pair doubled and channel B's 22 um off the band: global routing stopped 73 edges short (GRT-0116); rejected and the way carries none
g-15,mfib_1100,5_route,0.066,0.000,0.015,0,0,224042,20 spare groups after global placement and no hold repair in the tree stage: 1173 hold cells (526 request 26 scan 576 memory 45 flip-flop); every memory clocked after the registers; figures on global routes
g-16,mfib_1100,6_final,0.074,0.000,0.015,0,0,224042,memory clock buffers hung from the tree level nearest 10 ps early: 877 hold cells (memory pins 284); clock report missed three way boundaries at SS (34.0 30.5 31.7 ps)
g-17,mfib_1100,6_final,,,,0,0,224042,way clock pins balanced by tree level or one more buffer on placement estimates: clock report missed spine to u_way2 key at SS (32.5 ps)
g-18,mfib_1100,6_final,,,,0,0,224042,a tree buffer driving a way pin alone may hang one level up: u_way3 earlier; spine to u_way2 key 38.2 ps at SS
g-19,mfib_1100,6_final,0.078,0.000,0.014,0,0,224042,the route stage takes a way's extra clock buffer out where global routes show it late: clock report met (21.8 ps SS); 846 hold cells; port budgets missed (u_way1 near_res_pass_data[13] 9.3 ps); SIGNOFF run without record: all checks but the spare exception and record pass
g-20,mfib_1100,6_final,0.073,0.000,0.011,0,0,224042,the route stage's setup repair takes the way pins' budgets 60 ps tighter: port budgets met (near result +37.7 ps); clock report 23.8 ps; 883 hold cells; sign-off +73.4 ps setup +11.4 ps hold 314.51 mW
release-9,mfib_way,6_final,0.074,0.000,0.011,0,0,29778,make signoff from an empty build folder at 890deaf with --record: way DEF and GDS equal to release-8's; SIGNOFF PASS
release-9,mfib,6_final,0.117,0.000,0.012,0,0,224042,the same build: top of release 1.1 DEF and GDS equal; SIGNOFF PASS 288.57 mW with each way at 63.46 mW
release-9,mfib_eco1,6_final,0.116,0.000,0.012,0,0,224042,the same build: ECO top DEF and GDS equal; SIGNOFF PASS 288.57 mW; scan four-state and make checks pass
release-9,mfib_way_1100,6_final,0.046,0.000,0.015,0,0,29778,the same build: grade way DEF and GDS equal to release-8's (no spare cells); SIGNOFF PASS 69.203 mW
release-9,mfib_1100,6_final,0.073,0.000,0.011,0,0,224042,the same build: the grade's new top with 20 spare groups; SIGNOFF PASS 314.51 mW VDD drop 0.635%; flat timing met; clock report 23.8 ps; port budgets met; spare reach 36.56 and 7.34 um; 883 hold cells; scan four-state and make checks pass
mend-1,mfib_1100,3_place,,,,,,224042,first grade top from the mended sources in the working build: stopped in the place stage (spares: 1 points have no candidate within 37.0 um); the cover now adds open registers as candidates (2cf93c9)
mend-1,mfib_eco1,6_final,,,,,,224042,first 1.0 GHz top and ECO top from the mended sources in the working build: make clock-report missed FF spine to u_way2 key 30.1 ps against 30; the route stage's boundary guard became a grade setting of 15 ps (a0c629b)
mend-2,mfib_way,6_final,0.074,0.000,0.011,0,0,29778,make signoff from an empty build folder at a0c629b with --record: way DEF and GDS equal to release-9's; SIGNOFF PASS
mend-2,mfib,6_final,0.109,0.000,0.015,0,0,224042,the same build: top from rtl/ with the APB-side mends (2738 registers) new; SIGNOFF PASS 288.69 mW VDD drop 1.058%
mend-2,mfib_eco1,6_final,0.109,0.000,0.015,0,0,224042,the same build: ECO stage unchanged on the new top (10 cells added 26 nets rerouted); SIGNOFF PASS 288.69 mW; flat timing met; clock report 24.2 ps at FF; port budgets met; 1245 hold cells; scan four-state and make checks pass
mend-2,mfib_way_1100,6_final,0.046,0.000,0.015,0,0,29778,the same build: grade way DEF and GDS equal to release-9's; SIGNOFF PASS 69.203 mW
mend-2,mfib_1100,6_final,0.062,0.000,0.012,0,0,224042,the same build: grade top new with 22 spare groups; SIGNOFF PASS 314.73 mW VDD drop 0.593%; flat timing met; clock report 26.1 ps; port budgets met; spare reach 35.10 and 7.18 um; 1723 hold cells; scan four-state and make checks pass
