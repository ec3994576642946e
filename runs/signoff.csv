name,figure,value
bsf,bench_max_pass_cycles,15239
bsf,bench_normal_pass_cycles,5138
bsf,bench_pass_cycles,5982
bsf,cell_area_um2,8928.92
bsf,core_area_um2,37534.6
bsf,die_area_um2,38849.1
bsf,excepted_endpoints,0
bsf,exceptions,2
bsf,hold_slack_ns,0.009473
bsf,period_ns,1
bsf,power_mw,66.2119
bsf,setup_slack_ns,-0.044555
bsf,synth_cells,44517
bsf,timed_endpoints,73328
bsf,wire_length_um,428027
