name,figure,value
rasterizer,bench_walker_rate,0.8837
rasterizer,cell_area_um2,863218
rasterizer,core_area_um2,7.07945e+06
rasterizer,die_area_um2,7.24522e+06
rasterizer,excepted_endpoints,2520
rasterizer,exceptions,8
rasterizer,hold_slack_ns,0.053861
rasterizer,max_delays_ns,26
rasterizer,period_ns,12
rasterizer,power_mw,159.649
rasterizer,setup_slack_ns,-0.5048
rasterizer,synth_cells,88988
rasterizer,timed_endpoints,51589
rasterizer,wire_length_um,4.9493e+06
rasterizer-revb,bench_walker_rate,0.8837
rasterizer-revb,cell_area_um2,863353
rasterizer-revb,core_area_um2,7.07945e+06
rasterizer-revb,die_area_um2,7.24522e+06
rasterizer-revb,eco_cells,39
rasterizer-revb,excepted_endpoints,2520
rasterizer-revb,exceptions,8
rasterizer-revb,hold_slack_ns,0.053861
rasterizer-revb,max_delays_ns,26
rasterizer-revb,period_ns,12
rasterizer-revb,power_mw,159.565
rasterizer-revb,setup_slack_ns,-0.5048
rasterizer-revb,synth_cells,88988
rasterizer-revb,timed_endpoints,51589
rasterizer-revb,wire_length_um,4.93405e+06
