name,figure,value
bsf,bench_max_pass_cycles,15509
bsf,bench_normal_pass_cycles,5138
bsf,bench_pass_cycles,6006
bsf,cell_area_um2,8810.08
bsf,core_area_um2,37534.6
bsf,die_area_um2,38849.1
bsf,excepted_endpoints,0
bsf,exceptions,2
bsf,hold_slack_ns,0.008699
bsf,period_ns,1
bsf,power_mw,69.1397
bsf,setup_slack_ns,0.028136
bsf,synth_cells,44891
bsf,timed_endpoints,74049
bsf,wire_length_um,418039
