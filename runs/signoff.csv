name,figure,value
attn_grad,aspect_ratio,6
attn_grad,bench_idle_end_ns,11393.9
attn_grad,bench_idle_start_ns,10484.9
attn_grad,bench_load_end_ns,6140.75
attn_grad,bench_load_start_ns,2650.19
attn_grad,bench_pass_scores_per_kcycle,683.3
attn_grad,bench_scores_per_kcycle,750
attn_grad,cell_area_um2,1863.88
attn_grad,core_area_um2,99104.3
attn_grad,die_area_um2,99104.3
attn_grad,excepted_endpoints,984
attn_grad,exceptions,28
attn_grad,hold_slack_ns,0.010441
attn_grad,max_delays_ns,10.909
attn_grad,period_ns,0.909
attn_grad,power_mw,216.42
attn_grad,setup_slack_ns,0.063946
attn_grad,synth_cells,9541
attn_grad,timed_endpoints,16256
attn_grad,wire_length_um,74058.9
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
attn_tile,cell_area_um2,5353.46
attn_tile,core_area_um2,7384.25
attn_tile,die_area_um2,7384.25
attn_tile,excepted_endpoints,12648
attn_tile,exceptions,6
attn_tile,hold_slack_ns,0.008238
attn_tile,max_delays_ns,1.059
attn_tile,period_ns,0.909
attn_tile,power_mw,17.5707
attn_tile,setup_slack_ns,0.032374
attn_tile,synth_cells,29998
attn_tile,timed_endpoints,31953
attn_tile,wire_length_um,144828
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
