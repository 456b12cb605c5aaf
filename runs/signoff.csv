name,figure,value
attn_tile,cell_area_um2,5809.62
attn_tile,core_area_um2,8099.48
attn_tile,die_area_um2,8099.48
attn_tile,excepted_endpoints,12556
attn_tile,exceptions,6
attn_tile,hold_slack_ns,0.003496
attn_tile,max_delays_ns,1.059
attn_tile,period_ns,0.909
attn_tile,power_mw,21.2633
attn_tile,setup_slack_ns,0.029555
attn_tile,synth_cells,34802
attn_tile,timed_endpoints,31817
attn_tile,wire_length_um,170661
