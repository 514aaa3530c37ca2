name,figure,value
beardfish_dec,bench_shot_cycles,4096
beardfish_dec,bench_state_write_latency,10
beardfish_dec,cell_area_um2,772434
beardfish_dec,core_area_um2,6.02559e+06
beardfish_dec,die_area_um2,6.13465e+06
beardfish_dec,excepted_endpoints,2701
beardfish_dec,exceptions,12
beardfish_dec,hold_slack_ns,0.066811
beardfish_dec,max_delays_ns,74.562
beardfish_dec,period_ns,9.708
beardfish_dec,power_mw,36.8942
beardfish_dec,setup_slack_ns,0.449646
beardfish_dec,synth_cells,41314
beardfish_dec,timed_endpoints,35257
beardfish_dec,wire_length_um,2.3598e+06
