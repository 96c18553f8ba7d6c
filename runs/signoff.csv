name,figure,value
ame_engine,bench_cycles,10527
ame_engine,bench_export_cycles_per_record,1.994
ame_engine,bench_ingress_extra_stall_cycles,0
ame_engine,cell_area_um2,21525.9
ame_engine,core_area_um2,42984.2
ame_engine,die_area_um2,43946
ame_engine,excepted_endpoints,0
ame_engine,exceptions,4
ame_engine,hold_slack_ns,-0.008548
ame_engine,period_ns,0.96
ame_engine,power_mw,74.3385
ame_engine,setup_slack_ns,-0.543539
ame_engine,synth_cells,128847
ame_engine,timed_endpoints,77310
ame_engine,wire_length_um,1.47532e+06
ame_top,bench_cycles,10427
ame_top,bench_export_cycles_per_record,2
ame_top,bench_ingress_extra_stall_cycles,0
ame_top,cell_area_um2,6510.45
ame_top,core_area_um2,268879
ame_top,die_area_um2,271260
ame_top,excepted_endpoints,348
ame_top,exceptions,13
ame_top,hold_slack_ns,-0.419258
ame_top,max_delays_ns,8.88
ame_top,period_ns,0.96
ame_top,power_mw,348.68
ame_top,setup_slack_ns,-2.98778
ame_top,synth_cells,36035
ame_top,timed_endpoints,39850
ame_top,wire_length_um,844999
