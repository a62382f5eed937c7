run,level,stage,WNS_ps,TNS_ps,hold_ps,overflow,drc,area_um2,cells,commit,note
001,dte_encoder,synth,-18.6,-84.1,,,,2588.1,16516,3badcc5,first synthesis at D 16; estimate met by 0 ps
001,dte_top,synth,-59.7,-821.5,,,,1589.4,11034,3badcc5,first synthesis; partitions as black boxes; estimate met by 1 ps
002-d8,dte_encoder,synth,-29.3,-175.9,,,,2152.9,14776,3badcc5,FIFO depth 8
002-d12,dte_encoder,synth,-55.9,-1484.0,,,,2370.7,15676,3badcc5,FIFO depth 12
002-d16,dte_encoder,synth,-18.6,-84.1,,,,2588.1,16516,3badcc5,FIFO depth 16
002-d20,dte_encoder,synth,-21.4,-93.4,,,,2826.0,17721,3badcc5,FIFO depth 20
002-d24,dte_encoder,synth,-27.0,-71.6,,,,3040.9,18753,3badcc5,FIFO depth 24
002-d28,dte_encoder,synth,-25.7,-215.0,,,,3270.1,20125,3badcc5,FIFO depth 28
002-d32,dte_encoder,synth,-24.2,-90.8,,,,3509.2,21431,3badcc5,FIFO depth 32
003a,dte_encoder,place,143.8,0.0,-9.8,0,,3110.0,17708,b491137,D 16 netlist with 5839 flops; density 0.70; hold at ideal clocks; utilization 43.9%
003b,dte_encoder,place,108.0,0.0,-7.5,0,,4225.8,22757,cc3322a,D 32 netlist with 8354 flops; density 0.70; pin strips at half density; utilization 59.6%
003c,dte_encoder,place,127.3,0.0,-9.7,0,,4231.6,22761,8692ea2,soft pin strips 2.16 um wide; density 0.70; utilization 59.7%
003d,dte_encoder,place,95.4,0.0,-8.5,0,,4227.8,22727,8692ea2,density 0.80 seed 1
003e,dte_encoder,place,113.4,0.0,-8.0,0,,4228.6,22595,8692ea2,density 0.60 seed 2
003f,dte_encoder,place,125.1,0.0,-9.7,0,,4220.9,22570,8692ea2,density 0.70 seed 2
003g,dte_encoder,place,153.3,0.0,-10.7,0,,4231.7,22587,0709f3d,density 0.60 seed 1 (flow default); utilization 59.7%; 16 chains of 522 to 523
004,dte_encoder,synth,-54.5,-892.7,,,,3479.1,21130,26c6dbc,D 32 as RTL default; estimate met by 5 ps
004,dte_top,synth,-166.0,-19120.1,,,,1718.8,12000,26c6dbc,order FIFO of 137 entries; estimate met by 2 ps
005a,dte_top,place,184.4,0.0,-78.0,0,,1950.4,12812,a4b405e,scratch netlist of 11034 cells and scratch partition abstract; partitions untimed; utilization 11.2% with taps
005b,dte_top,place,145.1,0.0,-78.8,0,,2103.4,13732,7425f0a,scratch netlist at D 32 (12000 cells); partitions untimed; retirement input share 33.4 ps of 50; utilization 12.0% with taps
006,dte_encoder,place,147.5,0.0,-9.8,0,,4239.6,22577,ee5cc68,M5 strap pitch 2.7 um; IR drop estimate 0.43% VDD and 0.46% VSS against 0.82% at 5.4 um; utilization 59.8%
005c,dte_top,place,163.1,0.0,-78.7,0,,2116.6,13838,b87a699,partition pins of its M5 pitch of 2.7 um; retirement nets kept apart from spine loads; retirement input share 29.0 ps of 50
005d,dte_top,place,134.3,0.0,-79.1,0,,2114.1,13822,987146e,as 005c with the port buffers inserted in another order; retirement input share 28.6 ps of 50
007,dte_encoder,place,94.3,0.0,-9.8,0,,4240.4,22877,30eb2bc,outline 110.484 x 104.490 um (2046 sites by 387 rows) frozen; utilization 54.2%; IR drop estimate 0.54% VDD
008a,dte_encoder,route,32.9,0.0,2.0,0,0,4622.2,27858,d8fd95a,SRAM clock pins 35 ps ahead at fast; hold cap of 20% reached at 4850 buffers; sign-off setup 30.8 and hold 1.7 ps
008b,dte_encoder,route,33.2,0.0,6.9,0,0,4674.9,28761,2e04f62,hold cap 30% (5783 buffers); sign-off func setup 29.1 ps SS and hold 6.5 ps FF; clock slew 35.3 ps TT; port skew 17.2 ps
009a,dte_top,place,-87.3,-87.3,-79.3,0,,2295.7,13944,5ad7fdf,real netlist; abstract from the partition grid at 110.484 x 104.490 um; spine logic parked in the west edge strip; hold at ideal clocks
009b,dte_top,place,142.5,0.0,-79.3,0,,2294.6,13846,9102563,soft blockages over the edge strips and the channel; order FIFO write index met by 428.0 ps
009c,dte_top,place,114.7,0.0,-78.0,0,,2354.1,14441,8af3b8a,stand-in partition Liberty from its placement with a tree and hold repair of its own
009d,dte_top,final,100.2,0.0,6.0,0,0,2358.9,16948,8ee9f54,partition Liberty and GDS; top's own abstract of the partition; 2087 hold buffers; sign-off slack electrical clocks pass with 105.4 ps setup and 5.9 ps hold
009e,dte_top,final,47.0,0.0,6.3,0,0,2516.5,18773,3a76d37,partition metal that touches a pin joined to the pin (1992 end-of-line faults at sign-off before); tree of 14 levels from the moved placement; 3809 hold buffers; sign-off slack electrical clocks placement macros grid routing lvs drc pass with 57.3 ps setup and 5.7 ps hold
011,dte_top,eco,47.0,0.0,6.3,0,0,2516.6,18775,1fc3345,hold ECO against the flat clock reference of 197.2 ps at fast; 2 HB1xp67 delay cells at the reserved and stall counters of core 0; flat hold at fast from -1.2 to 6.3 ps; sign-off slack electrical clocks routing placement pass with 57.3 ps setup and 5.7 ps hold
010b,dte_encoder,signoff,29.1,0.0,6.5,0,0,4674.9,28761,ec07e4d,whole sign-off: 24 checks pass (DRC and LVS among them); bench (random seed 1) gatesim (bench judged AXI before reset) mutants 25 of 30 and record fail; IR 0.56%; power 12.67 mW
013a,dte_encoder,final,52.7,0.0,6.3,0,0,4678.9,28897,a898163,rebuilt after the valid-mask rewrite; 5825 hold buffers
013b,dte_top,eco,52.4,0.0,5.8,0,0,,17866,c281877,rebuilt on the new partition; ECO reference 176.1 ps; flat setup 52.4 ps and hold 5.8 ps
014,dte_encoder,signoff,53.2,0.0,6.0,0,0,4678.9,28897,c281877,SIGNOFF PASS; 28 of 30 mutants; IR 0.56%; power 13.54 mW
015,dte_top,signoff,66.9,0.0,5.0,0,0,2444.5,17866,7aeef38,SIGNOFF PASS; 28 of 30 mutants; IR 0.84% top and 1.40% both levels; power 65.2 mW
016a,dte_encoder,signoff,53.2,0.0,6.0,0,0,4678.9,28897,0910610,make signoff from a clean checkout; SIGNOFF PASS; figures equal run 014
016b,dte_top,signoff,66.9,0.0,5.0,0,0,2444.5,17866,0910610,make signoff from a clean checkout; SIGNOFF PASS; figures equal run 015; every project check passes
017,both,mutants,,,,,,,,1c64386,cases for survivors 23 and 105; partition 29 of 30 and 20 of 20; top 28 of 30 and 20 of 20
018a,dte_encoder,signoff,55.5,0.0,7.9,0,0,4374.3,23935,e4a9c68,scan chains again by leaf net; 847 hold buffers; SIGNOFF PASS; IR 0.56%; power 13.54 mW
018b,dte_top,signoff,52.8,0.0,5.3,0,0,2436.4,17931,e4a9c68,flat reference 188.5 ps by stage; SIGNOFF PASS; IR 0.84% and 1.40% both levels; flat 40.7 and 5.2 ps
019a,dte_encoder,signoff,55.5,0.0,7.9,0,0,4374.3,23935,cf78d19,make signoff from a clean checkout; equal to run 018; only record failed (shift-mode figures with scan_en free)
019b,dte_top,signoff,,,,,,,16662,cf78d19,clk trunk and leaf restitch; sign-off stopped on trunk cells and nets of one name; trial sign-off timing of the fix: 42.3 ps setup 3.6 ps hold
020a,dte_encoder,signoff,55.5,0.0,7.9,0,0,4374.3,23935,fe87295,clean checkout; only record failed; renewed with --only exceptions,constrained --record
020b,dte_top,signoff,42.3,0.0,3.6,0,0,2401.5,16722,fe87295,frozen top; only levels and record failed; 1957 hold cells; flat timing missed hold on fnl_data by 8.9 ps
020c,dte_encoder_eco,signoff,54.9,0.0,7.7,0,0,4398.8,24159,fe87295,ECO: 259 cells added 35 removed none moved; only record failed; survivors 29 93 106 with the N = 0 bench
020d,dte_top_eco,signoff,,,,,,,,fe87295,changed top: two LVS shorts at u_enc0's edge band; rerouted near the partitions' edges (46755b0); run stopped
021,both,build,,,,,,,,e87215e,clean checkout; the top's hold ECO left fnl_data[56] at 4.8 ps under its 5 ps margin; stopped
022a,dte_encoder,signoff,55.5,0.0,7.9,0,0,4374.3,23935,490c86b,release run in run 021's clone; SIGNOFF PASS; IR 0.56%; power 13.54 mW
022b,dte_top,signoff,42.3,0.0,3.6,0,0,,16847,490c86b,SIGNOFF PASS; 2082 hold cells; IR 0.85% and 1.41% both levels; flat 5.2 and 5.1 ps
022c,dte_encoder_eco,signoff,54.9,0.0,7.7,0,0,4398.8,24159,490c86b,--release; SIGNOFF PASS; coverage 100 and 100%; mutants 29/30 20/20; power 14.48 mW at N = 13
022d,dte_top_eco,signoff,43.8,0.0,2.1,0,0,,16851,490c86b,--release; SIGNOFF FAIL on record only: power_mw 69.694 against 66.115; renewed after the run; flat 5.1 and 5.1 ps; IR 1.46% both levels
022e,dte_top_eco,signoff,43.8,0.0,2.1,0,0,,16851,5a06c42,--release alone on run 022's build at the renewed power record; SIGNOFF PASS (31 passed)
023a,dte_encoder,signoff,55.5,0.0,7.9,0,0,4374.3,23935,81f483a,clean make signoff with the revised bench; SIGNOFF PASS; lock not compared (no locked copy beside the clone)
023b,dte_top,signoff,42.3,0.0,3.6,0,0,,16847,81f483a,SIGNOFF PASS; IR 0.85% and 1.41% both levels; flat 5.2 and 5.1 ps
023c,dte_encoder_eco,signoff,54.9,0.0,7.7,0,0,4398.8,24159,81f483a,--release; SIGNOFF PASS; power 13.63 mW at N = 13 in the revised workload
023d,dte_top_eco,signoff,43.8,0.0,2.1,0,0,,16851,81f483a,--release; SIGNOFF FAIL on record only: power_mw 66.513 against 69.901 taken beside a stale partition report; renewed in 846de6b
024a,dte_encoder,signoff,55.5,0.0,7.9,0,0,4374.3,23935,48f73d5,clean release run; SIGNOFF PASS; IR 0.56%; power 13.54 mW
024b,dte_top,signoff,42.3,0.0,3.6,0,0,,16847,48f73d5,SIGNOFF PASS; IR 0.85% and 1.41% both levels; flat 5.2 and 5.1 ps
024c,dte_encoder_eco,signoff,54.9,0.0,7.7,0,0,4398.8,24159,48f73d5,--release; SIGNOFF PASS; power 13.63 mW at N = 13; coverage 100 and 100%
024d,dte_top_eco,signoff,43.8,0.0,2.1,0,0,,16851,48f73d5,--release; SIGNOFF PASS (31 passed); flat 5.1 and 5.1 ps; IR 1.41% both levels; power 66.51 mW
029a,dte_encoder_1g,signoff,44.6,0.0,9.1,0,0,4471.5,24796,96a7c0d,--release; SIGNOFF PASS (29 passed); record 28 of 28; IR 0.62%; power 15.09 mW
029b,dte_top_1g,signoff,24.3,0.0,7.9,0,0,2402.8,16825,96a7c0d,--release; 29 passed; record failed on power_mw missing from signoff.csv (now recorded); power 73.32 mW; IR 0.94% and 1.56% both levels
030a,dte_encoder_1g,signoff,44.6,0.0,9.1,0,0,4471.5,24796,f6b8652,make signoff-1g --release in a fresh clone; SIGNOFF PASS (29 passed); record 28 of 28; layouts equal to run 029
030b,dte_top_1g,signoff,24.3,0.0,7.9,0,0,2402.8,16825,f6b8652,make signoff-1g --release in a fresh clone; SIGNOFF PASS (30 passed); record 28 of 28; flat 23.3 and 5.1 ps; IR 1.56% both levels
030c,dte_top_eco,signoff,43.8,0.0,2.1,0,0,,16851,f6b8652,make signoff --release in a fresh clone; all four configurations SIGNOFF PASS; figures equal to run 024
031a,dte_top_1g,handoff,,,,,,,,0bee3bc,make handoff GRADE=1g in a fresh clone; builds the layouts it needs; lef match and abstract route pass; liberty +4.0 slow +3.6 fast; 221 s
031b,dte_top_eco,handoff,,,,,,,,0bee3bc,make handoff in a fresh clone; abstract route passes; liberty +4.7 slow +3.9 fast; 187 s
032a,dte_encoder_1g,signoff,44.6,0.0,9.1,0,0,4471.5,24796,bdec578,make signoff-1g --release in a fresh clone with the lock beside it; SIGNOFF PASS (29 passed); equal to run 030
032b,dte_top_1g,signoff,24.3,0.0,7.9,0,0,2402.8,16825,bdec578,make signoff-1g --release in a fresh clone with the lock beside it; SIGNOFF PASS (30 passed); flat 23.3 and 5.1 ps; equal to run 030
032c,dte_top_eco,signoff,43.8,0.0,2.1,0,0,,16851,bdec578,make signoff --release in a fresh clone with the lock beside it; all four configurations SIGNOFF PASS; record equal to run 024
033,dte_top_1g_metal,eco,5.7,0.0,10.1,0,0,,16825,e719d6e,metal ECO on release 1.1's top; 45 spare cells; 110 nets rerouted; M6 to M9 and V5 to V8 unchanged; flow's own extraction
034a,dte_top_1g_metal,signoff,24.2,0.0,8.0,0,0,2402.8,16825,b01d358,make signoff-metal --release in a fresh clone; all checks pass but record (no row yet); flat 5.7 and 5.1 ps
034d,dte_top_1g_metal,signoff,24.2,0.0,8.0,0,0,2402.8,16825,829a603,make signoff-metal --release in a fresh clone with the record; both SIGNOFF PASS (29 and 31 passed); exit 0
034b,dte_top_1g,signoff,24.3,0.0,7.9,0,0,2402.8,16825,e719d6e,make signoff-1g --release in a fresh clone; both SIGNOFF PASS; equal to run 030
034c,dte_top_eco,signoff,43.8,0.0,2.1,0,0,,16851,e719d6e,make signoff --release in a fresh clone; all four SIGNOFF PASS; record equal to run 024
035,dte_top_1g_metal,power,,,,,,,16825,297f742,power check alone on release 1.2's layouts of run 034; 15.093 and 73.33 mW; tables by unit and class
036a,dte_encoder_1g_lp,final,32.3,0.0,7.7,0,0,,24613,4b6a710,release 1.3 partition P4: SRAM gates; lane; resync; shadow and ring; stage E; packet; XOR gates; leaves at 62 ps; cells 2.256 mW
036b,dte_top_1g_lp,eco,30.2,0.0,9.1,0,0,,16659,4b6a710,release 1.3 top T11: release 1.1's trunk balance with 197 BUFx2; axi_clk aimed 45 ps ahead; routed gap +11.0 and -10.4 ps
036c,dte_encoder_1g_lp,signoff,41.8,0.0,7.9,0,0,4459.4,24613,10137a7,signoff --record; SIGNOFF PASS (28 passed); 10.613 mW; 2.256 mW in cells
036d,dte_top_1g_lp,signoff,28.4,0.0,7.5,0,0,2408.3,16659,10137a7,signoff --record; SIGNOFF PASS (29 passed); 53.871 mW; 3.176 mW in top cells; flat 44.2 and 7.7 ps
037a,dte_top_eco,signoff,43.8,0.0,2.1,0,0,,16851,4b6a710,make signoff --release in a fresh clone; all four SIGNOFF PASS; record equal to run 024
037b,dte_top_1g,signoff,24.3,0.0,7.9,0,0,2402.8,16825,4b6a710,make signoff-1g --release in a fresh clone; both SIGNOFF PASS; record equal to run 030
037c,dte_top_1g_metal,signoff,24.2,0.0,8.0,0,0,2402.8,16825,5d1be83,make signoff-metal --release in a fresh clone; both SIGNOFF PASS; record equal to run 034
037d,dte_top_1g_lp,mutants,,,,,,,,16f6af5,extra draw --seed 2 on the final bench; 29/30 and 17/20; survivors 13 91 93 107 in dte_counter.sv proved equal by lp-check-counter-mutants
037e,dte_top_1g_lp,signoff,28.4,0.0,7.5,0,0,2408.3,16659,47bc358,make signoff-lp --release in a fresh clone; both SIGNOFF PASS (29 and 30 passed); record equal to run 036; every project check; exit 0
038a,dte_top_1g_reset,final,33.5,0.0,10.3,0,0,,16209,e95e7ee,release 1.4 top around release 1.3's partition; flow's final report; 234 trunk delay cells; 1404 hold buffers
038b,dte_top_1g_lp,final,30.2,0.0,10.1,0,0,,16659,e95e7ee,release 1.3's top rebuilt for comparison; cells equal to run 036; 197 trunk delay cells; 1981 hold buffers
038c,dte_encoder_1g_reset,signoff,41.8,0.0,7.9,0,0,4459.4,24613,d9dae66,SIGNOFF FAIL: resets run on the sign-off simulator wrote CTRL (array initialised with a function call read as zeros)
038d,dte_encoder_1g_reset,signoff,41.8,0.0,7.9,0,0,4459.4,24613,cb4cb04,--record; SIGNOFF PASS 28 passed; 10.613 mW; figures equal to release 1.3's partition
038e,dte_top_1g_reset,signoff,34.9,0.0,7.9,0,0,2362.2,16209,cb4cb04,--record; SIGNOFF PASS 29 passed; 53.905 mW; 3.210 mW in the top's cells
038f,dte_top_1g_reset,signoff,35.4,0.0,1.8,0,,,,cb4cb04,bad input: top with 3 ps hold margins; --only slack,goals; slack PASS; hold goal FAIL 1.84 ps; flat hold 3.2 ps FAIL
039a,dte_top_1g_reset,signoff,34.9,0.0,7.9,0,0,2362.2,16209,cf81576,make signoff-reset --release in a fresh clone; both SIGNOFF PASS (29 and 30 passed); record equal to run 038; every project check; exit 0 after 6209 s
039b,ci,ci,,,,,,,,cf81576,.ci/run in a fresh clone with an empty HOME; 22 passed 0 failed; 1601 s beside the release run
040a,dte_top,coverage,,,,,,,,64e8c9c,--only coverage on dte_top and the five configurations of releases 1.1 to 1.3; each OPEN on coverage:run with its new row; no coverage figure
040b,dte_top_eco,signoff,43.8,0.0,2.1,0,0,,16851,64e8c9c,make signoff in a fresh clone; all four SIGNOFF OPEN on the listed resets rows; record equal to run 024; every project check but the listed reset-x; exit 0 after 6726 s
040c,dte_top_1g_reset,bench,,,,,,,,e52baee,release 1.4 bench with clk_reset_events (patch one comment line older than e52baee): 16 of 16 pass; FAIL with the reset of reserved or of stall deleted (16 failures each)
040d,dte_top_1g_reset,signoff,34.9,0.0,7.9,0,0,2362.2,16209,81c127a,make signoff-reset --release in a fresh clone with the new bench; both SIGNOFF PASS (29 and 30 passed); record equal to run 038; every project check; exit 0 after 9670 s
040e,ci,ci,,,,,,,,81c127a,.ci/run in a fresh clone with an empty HOME; 22 passed 0 failed; 3061 s beside the release run
