name,figure,value
attn_grad,aspect_ratio,6
attn_grad,bench_idle_end_ns,11393.9
attn_grad,bench_idle_start_ns,10484.9
attn_grad,bench_load_end_ns,6140.75
attn_grad,bench_load_start_ns,2650.19
attn_grad,bench_pass_scores_per_kcycle,683.3
attn_grad,bench_scores_per_kcycle,750
attn_grad,cell_area_um2,1917.97
attn_grad,core_area_um2,99104.3
attn_grad,die_area_um2,99104.3
attn_grad,excepted_endpoints,984
attn_grad,exceptions,28
attn_grad,hold_slack_ns,0.008608
attn_grad,max_delays_ns,10.909
attn_grad,period_ns,0.909
attn_grad,power_mw,215.083
attn_grad,setup_slack_ns,0.10813
attn_grad,synth_cells,9635
attn_grad,timed_endpoints,16254
attn_grad,wire_length_um,75238.7
attn_grad_1200,aspect_ratio,6
attn_grad_1200,bench_idle_end_ns,10492.9
attn_grad_1200,bench_idle_start_ns,9659.89
attn_grad_1200,bench_load_end_ns,5672.31
attn_grad_1200,bench_load_start_ns,2493.59
attn_grad_1200,bench_pass_scores_per_kcycle,683.3
attn_grad_1200,bench_scores_per_kcycle,750
attn_grad_1200,cell_area_um2,1917.97
attn_grad_1200,core_area_um2,99104.3
attn_grad_1200,die_area_um2,99104.3
attn_grad_1200,excepted_endpoints,984
attn_grad_1200,exceptions,28
attn_grad_1200,hold_slack_ns,0.008608
attn_grad_1200,max_delays_ns,10.833
attn_grad_1200,period_ns,0.833
attn_grad_1200,power_mw,234.733
attn_grad_1200,setup_slack_ns,0.03213
attn_grad_1200,synth_cells,9635
attn_grad_1200,timed_endpoints,16254
attn_grad_1200,wire_length_um,75238.7
attn_grad_eco,aspect_ratio,6
attn_grad_eco,bench_idle_end_ns,11393.9
attn_grad_eco,bench_idle_start_ns,10484.9
attn_grad_eco,bench_load_end_ns,6140.75
attn_grad_eco,bench_load_start_ns,2650.19
attn_grad_eco,bench_pass_scores_per_kcycle,683.3
attn_grad_eco,bench_scores_per_kcycle,750
attn_grad_eco,cell_area_um2,1863.88
attn_grad_eco,core_area_um2,99104.3
attn_grad_eco,die_area_um2,99104.3
attn_grad_eco,excepted_endpoints,984
attn_grad_eco,exceptions,28
attn_grad_eco,hold_slack_ns,0.010441
attn_grad_eco,max_delays_ns,10.909
attn_grad_eco,period_ns,0.909
attn_grad_eco,power_mw,216.424
attn_grad_eco,setup_slack_ns,0.063946
attn_grad_eco,synth_cells,9518
attn_grad_eco,timed_endpoints,16256
attn_grad_eco,wire_length_um,74058.9
attn_tile,cell_area_um2,5412.15
attn_tile,core_area_um2,7384.25
attn_tile,die_area_um2,7384.25
attn_tile,excepted_endpoints,12648
attn_tile,exceptions,6
attn_tile,hold_slack_ns,0.008132
attn_tile,max_delays_ns,1.059
attn_tile,period_ns,0.909
attn_tile,power_mw,17.4499
attn_tile,setup_slack_ns,0.065349
attn_tile,synth_cells,30990
attn_tile,timed_endpoints,31953
attn_tile,wire_length_um,148933
attn_tile_1200,cell_area_um2,5412.15
attn_tile_1200,core_area_um2,7384.25
attn_tile_1200,die_area_um2,7384.25
attn_tile_1200,excepted_endpoints,12648
attn_tile_1200,exceptions,6
attn_tile_1200,hold_slack_ns,0.008132
attn_tile_1200,max_delays_ns,0.983
attn_tile_1200,period_ns,0.833
attn_tile_1200,power_mw,19.0368
attn_tile_1200,setup_slack_ns,0.027349
attn_tile_1200,synth_cells,30990
attn_tile_1200,timed_endpoints,31953
attn_tile_1200,wire_length_um,148933
attn_tile_eco,cell_area_um2,5353.75
attn_tile_eco,core_area_um2,7384.25
attn_tile_eco,die_area_um2,7384.25
attn_tile_eco,excepted_endpoints,12648
attn_tile_eco,exceptions,6
attn_tile_eco,hold_slack_ns,0.008238
attn_tile_eco,max_delays_ns,1.059
attn_tile_eco,period_ns,0.909
attn_tile_eco,power_mw,17.571
attn_tile_eco,setup_slack_ns,0.032374
attn_tile_eco,synth_cells,29950
attn_tile_eco,timed_endpoints,31953
attn_tile_eco,wire_length_um,144855
