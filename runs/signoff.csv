name,figure,value
bsf,bench_max_pass_cycles,15509
bsf,bench_normal_pass_cycles,5138
bsf,bench_pass_cycles,6006
bsf,cell_area_um2,8852.74
bsf,core_area_um2,37525.3
bsf,die_area_um2,38848.4
bsf,excepted_endpoints,0
bsf,exceptions,2
bsf,hold_slack_ns,0.009378
bsf,period_ns,1
bsf,power_mw,69.2247
bsf,setup_slack_ns,0.026769
bsf,synth_cells,44852
bsf,timed_endpoints,74049
bsf,wire_length_um,377049
