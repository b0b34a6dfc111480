run,date,commit,kit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cells,area_um2,note
dr5_loop_budget,2026-12-19,7ca4fb5,asap7,synth,0.007,,,,,1731,238.4,"timing loop alone in a registered wrapper, 149 ps margin in the clock, layout estimate"
dr5_loop_fast,2026-12-19,7ca4fb5,asap7,synth,0.134,,,,,1930,267.7,"fastest build 807 ps, worst freq to pos 567 ps of logic"
dr5_cordic_budget,2026-12-19,7ca4fb5,asap7,synth,0.0005,,,,,3709,600.9,"CORDIC alone in a registered wrapper, 149 ps margin in the clock, layout estimate"
dr5_cordic_fast,2026-12-19,7ca4fb5,asap7,synth,0.172,,,,,4128,649.1,"fastest build 769 ps, worst iteration 526 ps of logic"
dr5_loop_budget,2026-12-19,7ca4fb5,sg13g2,synth,0.02,,,,,2052,32349.2,"timing loop alone in a registered wrapper, 0.83 ns margin in the clock, layout estimate"
dr5_loop_fast,2026-12-19,7ca4fb5,sg13g2,synth,0.53,,,,,2128,33172.9,"fastest build 5.18 ns, worst freq to pos 3.69 ns of logic"
dr5_cordic_budget,2026-12-19,7ca4fb5,sg13g2,synth,0.06,,,,,5031,89088.2,"CORDIC alone in a registered wrapper, 0.83 ns margin in the clock, layout estimate"
dr5_cordic_fast,2026-12-19,7ca4fb5,sg13g2,synth,1.69,,,,,5819,96720.1,"fastest build 4.02 ns, worst iteration 2.58 ns of logic"
