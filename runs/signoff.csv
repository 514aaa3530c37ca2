name,figure,value
beardfish_dec,bench_shot_cycles,4096
beardfish_dec,bench_state_write_latency,10
beardfish_dec,cell_area_um2,776777
beardfish_dec,core_area_um2,6.02559e+06
beardfish_dec,die_area_um2,6.13465e+06
beardfish_dec,excepted_endpoints,2705
beardfish_dec,exceptions,12
beardfish_dec,hold_slack_ns,0.068113
beardfish_dec,max_delays_ns,74.562
beardfish_dec,period_ns,9.708
beardfish_dec,power_mw,36.8095
beardfish_dec,setup_slack_ns,0.616299
beardfish_dec,synth_cells,41239
beardfish_dec,timed_endpoints,35269
beardfish_dec,wire_length_um,2.34877e+06
