name,figure,value
rasterizer,bench_walker_rate,0.8837
rasterizer,cell_area_um2,940925
rasterizer,core_area_um2,6.2366e+06
rasterizer,die_area_um2,6.38563e+06
rasterizer,excepted_endpoints,1656
rasterizer,exceptions,8
rasterizer,hold_slack_ns,-0.02456
rasterizer,max_delays_ns,26
rasterizer,period_ns,12
rasterizer,power_mw,178.961
rasterizer,setup_slack_ns,-1.03255
rasterizer,synth_cells,108963
rasterizer,timed_endpoints,48195
rasterizer,wire_length_um,5.17558e+06
