run,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells,note,record
synth_first,deq_port,synthesis,1.33,,-0.62,,,502700,38282,standard cells only; register paths at the slow corner without wires; reset nets not yet buffered,synth_first.rst
synth_first,deq_top,synthesis,,,,,,122164,7381,partitions as black boxes; not timed,synth_first.rst
place_port_order3,deq_port,detailed placement,-0.194,-2.29,,0,,580434,42959,INTERP_ORDER 3; func mode at the slow corner with ideal clocks after a trial setup repair that is not written back (-7.530 as placed); overflow from a trial global route,place_port.rst
place_port,deq_port,detailed placement,0.010,0.00,,0,,451129,32411,INTERP_ORDER 2; func mode at the slow corner with ideal clocks after a trial setup repair that is not written back (-5.558 as placed); overflow from a trial global route,place_port.rst
place_top,deq_top,detailed placement,-0.001,0.00,,0,,151314,8612,estimate on views of the placed partition; func mode at the slow corner after a trial setup repair (-2.707 as placed); own cells only; gate skipped on 8 unconstrained partition reset pins,place_top.rst
place_top_gate,deq_top,detailed placement,-0.001,0.00,,0,,,,estimate on views of the placed partition with recovery arcs on the reset pins; func mode at the slow corner after a trial setup repair (-2.707 as placed); gate passed,place_top_gate.rst
bench_first,deq_top,bench,,,,,,,,12 of 12 runs pass; 8936 samples in 10000 cycles; mutants 25 of 30 and 17 of 20,bench_first.rst
pd_port_pass1,deq_port,sign-off,-0.173,,-0.005,0,0,496480,,trial netlist; whole sign-off run failed on slack; clocks; electrical; structure and on the RTL under review,pd_port.rst
pd_port_pass2,deq_port,sign-off,-0.050,,-0.003,0,0,,,trial netlist; CELL_GROWTH 1.13; wire RC scaled as sign-off does,pd_port.rst
pd_port_pass3,deq_port,sign-off,0.100,,0.045,0,,502990,34350,trial netlist; clock-pin move; structure placement slack electrical clocks routing antenna only; one SRAM output 64.98 fF,pd_port.rst
pd_port_final,deq_port,sign-off,0.069,,-0.020,0,0,507992,34814,RTL cf2568f in a clean clone; whole run: 25 passed; failed mutants gatesim slack,signoff_final.rst
eco_port,deq_port,hold ECO,0.071,,0.006,,,,,4 buffers on the final partition; slack electrical placement antenna only,eco_port.rst
pd_top_pass2,deq_top,detailed route,0.047,,0.042,0,3574,228480,13436,views of partition pass 2; router stopped at iteration 5; slack at global route,pd_top.rst
pd_top_cut_abstract,deq_top,detailed route,,,,0,13268,,,final views with pins cut out of the obstruction; stopped at 60% of the first iteration,pd_top.rst
review_cases,deq_top,bench,,,,,,,,10 of 10 main runs; 6 of 6 case runs; 5 of 5 coverage runs; mutants 26 of 30 and 19 of 20; coverage 99.8% lines 99.4% branches,review_cases.rst
pd_top_final,deq_top,sign-off,-1.943,,-0.036,0,572,226533,13858,RTL cf2568f in a clean clone; no repair after global routing; router capped at six iterations,signoff_final.rst
checks_final,both,own checks,-1.346,,-0.184,,,,,flat timing and plain channels fail; scan shift four-state utilization hold buffers off-list pass; 7 of 7 bad inputs refused,checks_final.rst
signoff_pass2_port,deq_port,sign-off,0.071,,0.006,0,0,508021,34818,eco variant; whole run SIGNOFF PASS (28 passed),signoff_pass2.rst
signoff_pass3_port,deq_port,sign-off,0.158,,0.006,0,0,508032,34818,rebuilt from an empty build folder; eco variant with 3 hold buffers; whole run SIGNOFF PASS (28 passed),signoff_pass3.rst
checks_pass3_antenna,deq_port,own checks,,,,,0,,,strict antenna deck on the rebuilt partition: 0 markers over 31 rules; bad input refused,checks_pass3.rst
pd_top_pass3,deq_top,detailed route,-0.13,-0.24,,0,803,,,rebuilt partition views; setup at global route (recovery in chain_compare); router capped after nine iterations (803 left) then antenna round and reroute rounds not finished; a capped-at-13 run sat 28 min on one worker at 92,pd_top.rst
pd_top_pass4a,deq_top,detailed route,-0.68,-28.73,,0,557,,,no antenna round after the router; capped after nine iterations (557 left); a reroute round on 219 nets restarted from 7889 and was stopped; capped database finished as variant fallback (flow's final report: recovery of the core reset through an sg13g2_buf_1 at 2.30 ns),pd_top.rst
pd_top_pass4,deq_top,detailed route,-0.72,-7.90,,0,224,234593,14352,repair of slew and load before the router (193 resized 79 buffers); diodes behind the input ports; antenna margin 50%; router stopped after eleven iterations (224 left); 71 antenna nets; flow's final report,pd_top.rst
signoff_pass4_top,deq_top,sign-off,-1.282,-49.15,-0.059,,209,234593,14352,whole run SIGNOFF OPEN (24 passed; open routing antenna drc lvs slack electrical; each in pending),signoff_pass4.rst
checks_pass4,both,own checks,-0.718,,-0.203,,828,,,flat timing and strict antenna deck fail on the top; scan shift four-state floorplans channels hold buffers off-list pass; 8 of 8 bad inputs refused,checks_pass4.rst
chain_compare_depth,deq_top,synthesis,3.25,,,,,163465,10911,chain compare register inputs only at the slow corner without wires (worst 3.61 ns arrival; 50% of the period); partitions as black boxes; not pipelined,chain_compare_depth.rst
bench_work,deq_top,bench,,,,,,,,7 of 7 case runs with settled; 8936 samples in 10000 cycles; top mutants 28 of 30 and 19 of 20; partition mutants 27 of 30 and 18 of 20; jump fails on the older hub_ref as it must,bench_work.rst
crossing_pass4,deq_top,global route,,,,0,,,,fourth pass measured in the crossing box: Metal3 85.4% of its free tracks with 126 gcells over; cells 68% of the box; 160 grid via stacks,crossing.rst
pd_top_x1,deq_top,global route,-3.835,,,0,,,,crossing without rows; strip 231.84 um; 20% reserve; 30 extra rounds of global route; setup repair stuck on detours,crossing.rst
pd_top_x2,deq_top,global route,,,,9213,,,,x1 with the chain compare hub reference and register port moved west of the crossing; overflow at round 10; stopped,crossing.rst
pd_top_x3,deq_top,detailed route,0.055,,,0,1020,,,x1 with grid via stacks within 40 um of the crossing removed and the hub change; 7 extra rounds; router stopped after 4 iterations,crossing.rst
pd_top_x4,deq_top,detailed route,0.054,,,0,43,,,x3 with the bands beside the crossing at 35% density; router sat at 43 violations on bus_out_data at the strip's edges; stopped,crossing.rst
pd_top_pass5,deq_top,detailed route,-1.07,-16.57,0.10,0,0,244735,15053,x5: x4 with no cell within 40 um of the strip's edges; router converged to 0 after 7 iterations in 28 min (10 threads); 48 antenna nets; flow's final report (hold from the global routes before the router),pd_top.rst
signoff_x5_slack,deq_top,sign-off slack,-1.641,-33.74,0.020,,,,,x5 before the ECO: 33 of 3735 endpoints; output -0.165 ns; 21 slew and 15 load misses; 48 antenna nets,pd_top.rst
eco_top_1,deq_top,ECO,-0.235,-0.557,0.021,,0,,,first ECO round on x5: 104 diodes 23 buffers at weak drivers 32 repeaters; router 1161 to 0 in 5 iterations; 5 antenna nets; 3 slew and 4 load misses (sign-off run deq_top_eco_quick),pd_top.rst
eco_top_2,deq_top,ECO,0.103,0,0.020,,0,246791,15224,second ECO round on eco: 5 diodes 3 buffers at weak drivers 6 repeaters; router 447 to 0 in 5 iterations; 2 antenna nets; 1 load miss; final top eco2 (figures from signoff_pass5),pd_top.rst
signoff_pass5_top,deq_top,sign-off,0.103,0,0.020,,0,246791,15224,whole run SIGNOFF FAIL (27 passed; failed levels: partition report older than the hub change and not listed; open antenna 2 nets and electrical 1 pin); DRC LVS routing clean; IR 0.265%; now all three in pending,signoff_pass5.rst
checks_pass5,both,own checks,,,-0.190,,,,,flat timing fails on hold (bus inputs and two partition scan inputs); scan shift four-state floorplans channels hold buffers off-list pass; strict antenna deck see record,checks_pass5.rst
signoff_pass5_port,deq_port,sign-off,0.158,0,0.006,,0,508032,34818,whole run SIGNOFF PASS (29 passed) on the unchanged partition database with the RTL of the hub change and this pass's benches; mutants 27 of 30 and 18 of 20; top's levels check then passes,signoff_pass5.rst
interp_order3,deq_port,synthesis,1.33,,,,,504411,38464,INTERP_ORDER 3 in a scratch package (committed order 2 unchanged); standard cells only; register paths at the slow corner without wires; main case access and coverage benches pass after the bench changes,interp_orders.rst
interp_order4,deq_port,synthesis,1.33,,,,,631627,49383,INTERP_ORDER 4 in a scratch package (committed order 2 unchanged); standard cells only; register paths at the slow corner without wires; main case access and coverage benches pass after the bench changes,interp_orders.rst
interp_bench4,deq_top,bench,,,,,,,,INTERP_ORDER 2 with the bench changes of interp_orders on 92c75e0; bench 18 of 18; mutants 28 of 30 and 19 of 20,interp_orders.rst
flat_pass5_fixed,both,own checks,0.103,,0.017,,,,,flat timing with the top's effective SDC and sign-off's parasitics on netlists with their antenna diodes; fifth pass databases unchanged (partition eco and top eco2); passes in both modes at every corner; its three bad inputs and the inputs guard refused,signoff_pass6.rst
eco_trials_pass6,deq_top,ECO trials,0.097,,0.040,,0,,,scratch ECO variants on the fifth pass top: eco3 (antenna loop and port repeater) eco4 (hold round) eco5 (antenna margin by scaled ratios) eco6t (partition gate areas); strict antenna deck 18 then 8 then 0 markers; sign-off antenna electrical slack routing pass on eco3 eco4 eco6t,signoff_pass6.rst
checks_scratch_pass6,both,own checks,0.097,,0.039,,,,,own checks at 4be8f02 on the scratch partition eco6 and scratch top eco6t; all 9 pass (strict antenna 0 markers on both levels),signoff_pass6.rst
release_1_0,deq_port,sign-off,0.158,0,0.006,,0,508090,34826,make signoff SIGNOFF_RELEASE=1 from a fresh clone of 23cdaa0 (3 h 45 min); SIGNOFF PASS 28 checks; release bars SIGNOFF PASS 29 checks; mutants 27 of 30 and 18 of 20 (own bench alone 26 and 16),release_1_0_first.rst
release_1_0,deq_top,sign-off,0.096,0,0.041,,0,247410,15335,same run; final top eco3; SIGNOFF PASS 29 checks; release bars SIGNOFF FAIL on mutants alone (own bench 25 of 30 against 26); antenna 0 nets; electrical met; DRC LVS routing clean; IR 0.265%,release_1_0_first.rst
release_1_0,both,own checks,0.096,,0.039,,,,,same run; CHECKS PASS 9 checks (flat timing every mode and corner; scan shift; four-state; floorplans; channels; hold buffers 1.16% and 1.17%; 0 off-list; strict antenna 0 markers on both levels); bad inputs refused 8 checks,release_1_0_first.rst
release_1_0b,deq_port,sign-off,0.158,0,0.006,,0,508090,34826,make signoff SIGNOFF_RELEASE=1 from a fresh clone of c762062 (1 h 39 min); SIGNOFF PASS 28 checks; release bars SIGNOFF PASS 29 checks; mutants 27 of 30 and 18 of 20 (own bench alone 26 and 16),release_1_0.rst
release_1_0b,deq_top,sign-off,0.096,0,0.041,,0,247410,15335,same run; final top eco3; SIGNOFF PASS 29 checks; release bars SIGNOFF PASS 30 checks; mutants 28 of 30 and 19 of 20 with the own bench alone; antenna 0 nets; electrical met; DRC LVS routing clean; IR 0.265%,release_1_0.rst
release_1_0b,both,own checks,0.096,,0.039,,,,,same run; CHECKS PASS 9 checks (flat timing every mode and corner; scan shift; four-state; floorplans; channels; hold buffers 1.16% and 1.17%; 0 off-list; strict antenna 0 markers on both levels); bad inputs refused 8 checks,release_1_0.rst
release_1_1,deq_port,sign-off,0.158,0,0.006,,0,508090,34826,make signoff SIGNOFF_RELEASE=1 from a fresh clone of 2430cd0 (1 h 47 min); release 1.0 database eco rebuilt identically and patched (eco11: 0 cells added; 4 reset pins reconnected; 34 nets rerouted); SIGNOFF PASS 29 checks with frozen and equiv; release bars SIGNOFF PASS 30 checks; mutants 26 of 30 and 18 of 20 (own bench alone 26 and 16),release_1_1.rst
release_1_1,deq_top,sign-off,0.096,0,0.042,,0,248110,15418,same run; release 1.0 database eco3 rebuilt identically and patched (patch11: 336 cells added and 254 removed; closing round eco11: 1 repeater); SIGNOFF PASS 30 checks with frozen and equiv; release bars SIGNOFF PASS 31 checks; mutants 28 of 30 and 19 of 20 with the own bench alone; electrical met; DRC LVS routing clean; IR 0.265%,release_1_1.rst
release_1_1,both,own checks,0.096,,0.038,,,,,same run; CHECKS PASS 9 checks (flat timing every mode and corner; scan shift 14831 flops in the top; four-state; floorplans; channels; hold buffers 1.16% and 1.17%; 0 off-list; strict antenna 0 markers on both levels); bad inputs refused 8 checks,release_1_1.rst
release_2_0c,deq_port,sign-off,0.209,0,0.029,,0,427066,22950,make signoff SIGNOFF_RELEASE=1 from a fresh clone of befa36a; deq_port SIGNOFF PASS 29 checks; die 1512.00 x 1008.00 um; utilization 55.57%; mutants 29 of 30 and 19 of 20; the top stopped at its hold round (no eco3),pd_2_0.rst
release_2_0,both,release run,0.102,,0.029,,0,,,make signoff SIGNOFF_RELEASE=1 from a fresh clone of 932b75a; SIGNOFF PASS deq_port 29 and deq_top 30; release bars 30 and 31; CHECKS PASS 13; exit 2 because four bad inputs of checks-bad could not run (lockstep-bad folder; spoil_final ODB-0505),pd_2_0.rst
release_2_0d,deq_port,sign-off,0.209,0,0.029,,0,427066,22950,make signoff SIGNOFF_RELEASE=1 from a fresh clone of 0c5a02f (1 h 36 min; exit 0); DEFs identical to release_2_0 and release_2_0c; SIGNOFF PASS 29 checks; release bars SIGNOFF PASS 30; die 1512.00 x 1008.00 um; utilization 55.57%; 37.98 mW; IR 0.165%; mutants 29 of 30 and 19 of 20 (release draw 29 and 17),release_2_0.rst
release_2_0d,deq_top,sign-off,0.102,0,0.043,,0,238356,14580,same run; eco3 after two ECO rounds and the hold round (21 buf_1); SIGNOFF PASS 30 checks; release bars SIGNOFF PASS 31; die 3401.76 x 2267.84 um; 178.35 mW; IR 0.324%; electrical 19 of 19; DRC LVS routing clean; mutants 29 of 30 and 19 of 20,release_2_0.rst
release_2_0d,both,own checks,0.102,,0.043,,,,,same run; CHECKS PASS 13 checks (flat timing every mode and corner; scan shift 14806 flops in the top; lockstep 12 of 12; unit locksteps; unit equivalence; four-state; floorplans; channels; hold buffers 1.47% and 0.81%; 0 off-list; strict antenna 0 markers); bad inputs refused 13 checks; booth proof 9 of 9,release_2_0.rst
release_2_1,deq_port,global route,,,,190,,,,make signoff SIGNOFF_RELEASE=1 from a fresh clone of 7bd94e1: the flow's incremental route after its hold repair stopped with GRT-0116 (190 zero-capacity gcells over the lower SRAM strip at usage 1) although the full route before it had no overflow; nothing after the partition's layout ran,release_2_1.rst
release_2_1b,deq_port,sign-off,-0.090,,0.030,0,0,439444,23761,fresh clone of e2d020a (incremental routes may end congested and a full route follows): SIGNOFF FAIL 28 of 29; setup -0.090 ns at two clock-gate enables of u_iq_unpack after the last full route; 55 spare groups; 38.65 mW; strict antenna deck 20 markers,release_2_1.rst
release_2_1b,deq_top,sign-off,0.074,,0.053,0,0,253363,15276,same run; SIGNOFF FAIL 29 of 30 (levels only: the partition's verdict); 26 spare groups; 186.22 mW; electrical 19 of 19 with the new partition views; Liberty check passed on both levels; strict antenna deck 44 markers,release_2_1.rst
release_2_1c,deq_port,sign-off,-0.075,,0.029,0,0,439662,23780,fresh clone of fdd59f1 (a last setup repair after the full route): SIGNOFF FAIL 28 of 29; setup -0.075 ns at three clock-gate enables of u_iq_unpack behind a chain of 24 rebuffer cells from the repair after the tree; strict antenna deck 20 markers; stopped after the top's sign-off,release_2_1.rst
release_2_1f,deq_port,sign-off,0.341,0,0.029,0,0,438834,23760,fresh clone of 78d8e7d (3 h 53 min; exit 2): SIGNOFF PASS 29; release bars PASS 30; 55 spare groups; 38.60 mW; strict antenna deck 20 markers at SRAM A_DIN[20] gates,release_2_1.rst
release_2_1f,deq_top,sign-off,0.119,0,0.048,0,0,254000,15275,same run; SIGNOFF PASS 30 with lock; release bars PASS 31; flat timing passes every mode and corner; Liberty check and abstract check pass; top spare check fails on an ECO repeater in a spare flop's chain net,release_2_1.rst
release_2_1g,deq_port,sign-off,0.328,0,0.029,0,0,439958,23967,fresh clone of 54bb8a4 (2 h 4 min; exit 0): SIGNOFF PASS 29; release bars PASS 30; 55 spare groups; 208 SRAM input diodes; 38.60 mW; strict antenna deck 0 markers,release_2_1.rst
release_2_1g,deq_top,sign-off,0.137,0,0.043,0,0,253356,15249,same run; SIGNOFF PASS 30 with lock; release bars PASS 31; flat timing passes every mode and corner (+0.137 and +0.043 ns); CHECKS PASS 21; BAD INPUTS REFUSED 19; strict antenna deck 0 markers,release_2_1.rst
metal_trial,deq_port,metal-only ECO,0.326,,0.029,,0,439958,23967,spare_g020_buf_0 spliced in front of u_iq_unpack/_4616_/A on the final partition of release_2_1g; frozen (base layers) equiv routing antenna drc lvs slack pass; 112 nets rerouted,metal_trial.rst
release_2_2a_first,deq_top,sign-off,0.072,0,0.041,0,0,259245,,fresh clone of de80694: partition SIGNOFF PASS 29; top 29 of 30 checks; clocks failed (178.4 ps at the typical corner on port 0's rx reset synchronizer; 2 of 1700 pins); stopped at the own checks,release_2_2.rst
release_2_2a,deq_port,sign-off,0.251,0,0.011,0,0,442216,24099,fresh clone of de80694: SIGNOFF PASS 29; release bars PASS 30; 39.21 mW; IR 0.212%,release_2_2.rst
release_2_2a,deq_top,sign-off,0.084,0,0.041,0,0,259290,15906,top from its hold round on at cb7e1d8 (eco_clock_0 on one clock wire): SIGNOFF PASS 30 with lock; release bars PASS 31; flat +0.084 and +0.044 ns; BAD INPUTS REFUSED 21,release_2_2.rst
release_2_2b,deq_port,sign-off,0.251,0,0.011,0,0,442216,24099,one make signoff SIGNOFF_RELEASE=1 from a fresh clone of 350917f (11333 s): SIGNOFF PASS 29; release bars PASS 30; 39.21 mW; IR 0.212%; final DEF equal to release_2_2a's,release_2_2.rst
release_2_2b,deq_top,sign-off,0.084,0,0.041,0,0,259290,15906,same run: SIGNOFF PASS 30 with lock; release bars PASS 31; flat +0.084 and +0.044 ns; CHECKS PASS 22; BAD INPUTS REFUSED 21; final DEF equal to release_2_2a's,release_2_2.rst
