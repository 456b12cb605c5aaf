name,figure,value
attn_grad,aspect_ratio,6.01935
attn_grad,bench_idle_end_ns,11393.9
attn_grad,bench_idle_start_ns,10484.9
attn_grad,bench_load_end_ns,6140.75
attn_grad,bench_load_start_ns,2650.19
attn_grad,bench_pass_scores_per_kcycle,683.3
attn_grad,bench_scores_per_kcycle,750
attn_grad,cell_area_um2,1841.21
attn_grad,core_area_um2,107955
attn_grad,die_area_um2,107955
attn_grad,excepted_endpoints,984
attn_grad,exceptions,28
attn_grad,hold_slack_ns,0.011402
attn_grad,max_delays_ns,10.909
attn_grad,period_ns,0.909
attn_grad,power_mw,260.399
attn_grad,setup_slack_ns,0.108139
attn_grad,synth_cells,9522
attn_grad,timed_endpoints,16256
attn_grad,wire_length_um,75232.7
attn_tile,cell_area_um2,5816.49
attn_tile,core_area_um2,8099.48
attn_tile,die_area_um2,8099.48
attn_tile,excepted_endpoints,12556
attn_tile,exceptions,6
attn_tile,hold_slack_ns,0.010482
attn_tile,max_delays_ns,1.059
attn_tile,period_ns,0.909
attn_tile,power_mw,21.2476
attn_tile,setup_slack_ns,0.023648
attn_tile,synth_cells,34802
attn_tile,timed_endpoints,31817
attn_tile,wire_length_um,170738
