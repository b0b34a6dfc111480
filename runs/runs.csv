run,date,commit,kit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cells,area_um2,note
dr5_loop_budget,2026-12-19,7ca4fb5,asap7,synth,0.007,,,,,1731,238.4,"timing loop alone in a registered wrapper, 149 ps margin in the clock, layout estimate"
dr5_loop_fast,2026-12-19,7ca4fb5,asap7,synth,0.134,,,,,1930,267.7,"fastest build 807 ps, worst freq to pos 567 ps of logic"
dr5_cordic_budget,2026-12-19,7ca4fb5,asap7,synth,0.0005,,,,,3709,600.9,"CORDIC alone in a registered wrapper, 149 ps margin in the clock, layout estimate"
dr5_cordic_fast,2026-12-19,7ca4fb5,asap7,synth,0.172,,,,,4128,649.1,"fastest build 769 ps, worst iteration 526 ps of logic"
dr5_loop_budget,2026-12-19,7ca4fb5,sg13g2,synth,0.02,,,,,2052,32349.2,"timing loop alone in a registered wrapper, 0.83 ns margin in the clock, layout estimate"
dr5_loop_fast,2026-12-19,7ca4fb5,sg13g2,synth,0.53,,,,,2128,33172.9,"fastest build 5.18 ns, worst freq to pos 3.69 ns of logic"
dr5_cordic_budget,2026-12-19,7ca4fb5,sg13g2,synth,0.06,,,,,5031,89088.2,"CORDIC alone in a registered wrapper, 0.83 ns margin in the clock, layout estimate"
dr5_cordic_fast,2026-12-19,7ca4fb5,sg13g2,synth,1.69,,,,,5819,96720.1,"fastest build 4.02 ns, worst iteration 2.58 ns of logic"
fe_interp_fast,2026-12-19,6e2577e,asap7,synth,0.158,,,,,5309,845.3,"interpolator alone in a registered wrapper, fastest build 783 ps with 149 ps margin"
fe_interp_fast,2026-12-19,6e2577e,sg13g2,synth,1.09,,,,,7169,122099.4,"interpolator alone in a registered wrapper, fastest build 4.62 ns with 0.83 ns margin"
fe_est_fast,2026-12-19,bfd24a5,asap7,synth,0.101,,,,,2451,316.0,"estimator alone in a registered wrapper, fastest build 840 ps with 149 ps margin"
fe_est_fast,2026-12-19,bfd24a5,sg13g2,synth,0.33,,,,,3288,43220.0,"estimator alone in a registered wrapper, fastest build 5.38 ns with 0.83 ns margin"
fe_loop_fast,2026-12-19,6e2577e,asap7,synth,0.146,,,,,1877,259.3,"timing loop alone, final RTL, fastest build 795 ps with 149 ps margin"
fe_loop_fast,2026-12-19,6e2577e,sg13g2,synth,0.73,,,,,2211,34043.9,"timing loop alone, final RTL, fastest build 4.98 ns with 0.83 ns margin"
trial_synth,2026-12-19,49e8bd2,asap7,synth,0.011,,,,,17735,2516.0,"full RTL at 941 ps, slow corner, 3352 registers, 282 SLVT cells (1.6%), layout estimate"
trial_synth,2026-12-19,49e8bd2,sg13g2,synth,0.05,,,,,23889,365893.8,"full RTL at 5.71 ns, slow corner, 3352 registers, layout estimate"
trial_place,2026-12-19,49e8bd2,asap7,place,0.045,0.0,-0.010,0.099,,19187,2853,"global and detailed placement with scan stitched, slow corner, ideal clocks, hold before the tree; core 79.2 x 52.6 um, floorplan check passes"
trial_place,2026-12-19,49e8bd2,sg13g2,place,-0.79,-61.38,0.20,0.099,,25890,431639,"global and detailed placement with scan stitched, slow corner, ideal clocks; lane 1 coefficient select misses; starting utilization 62.1% against 58%"
