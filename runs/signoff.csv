name,figure,value
birdwing_ltm,bench_cycles,613472
birdwing_ltm,bench_latency_clocks,3501
birdwing_ltm,bench_pixels_per_clock,1
birdwing_ltm,cell_area_um2,560566
birdwing_ltm,core_area_um2,6.92606e+06
birdwing_ltm,die_area_um2,7.1864e+06
birdwing_ltm,excepted_endpoints,0
birdwing_ltm,exceptions,2
birdwing_ltm,hold_slack_ns,0.037754
birdwing_ltm,period_ns,12.86
birdwing_ltm,power_mw,171.863
birdwing_ltm,setup_slack_ns,0.294095
birdwing_ltm,synth_cells,39532
birdwing_ltm,timed_endpoints,28750
birdwing_ltm,wire_length_um,2.96089e+06
