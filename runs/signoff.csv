name,figure,value
conure_nsu,bench_lanes,16
conure_nsu,bench_quad_cycles,48.09
conure_nsu,cell_area_um2,2530.24
conure_nsu,core_area_um2,72143.7
conure_nsu,die_area_um2,76288.2
conure_nsu,excepted_endpoints,1232
conure_nsu,exceptions,10
conure_nsu,hold_slack_ns,0.003624
conure_nsu,max_delays_ns,0.9
conure_nsu,mpixel_per_s,91.5043
conure_nsu,period_ns,0.909
conure_nsu,power_mw,93.3845
conure_nsu,quad_cycles_per_16_lanes,48.09
conure_nsu,setup_slack_ns,0.006452
conure_nsu,synth_cells,12912
conure_nsu,timed_endpoints,12580
conure_nsu,wire_length_um,276135
conure_nsu_respin,bench_lanes,16
conure_nsu_respin,bench_quad_cycles,48.09
conure_nsu_respin,cell_area_um2,2530.24
conure_nsu_respin,core_area_um2,72143.7
conure_nsu_respin,die_area_um2,76288.2
conure_nsu_respin,excepted_endpoints,1236
conure_nsu_respin,exceptions,10
conure_nsu_respin,hold_slack_ns,0.00794
conure_nsu_respin,max_delays_ns,0.9
conure_nsu_respin,mpixel_per_s,91.5043
conure_nsu_respin,period_ns,0.909
conure_nsu_respin,power_mw,93.3903
conure_nsu_respin,quad_cycles_per_16_lanes,48.09
conure_nsu_respin,setup_slack_ns,0.021024
conure_nsu_respin,synth_cells,12934
conure_nsu_respin,timed_endpoints,12592
conure_nsu_respin,wire_length_um,276996
nsu_cluster,bench_lanes,16
nsu_cluster,bench_quad_cycles,48.09
nsu_cluster,cell_area_um2,3824.71
nsu_cluster,core_area_um2,10167.3
nsu_cluster,die_area_um2,10607.7
nsu_cluster,excepted_endpoints,0
nsu_cluster,exceptions,2
nsu_cluster,hold_slack_ns,0.002583
nsu_cluster,period_ns,0.909
nsu_cluster,power_mw,17.1159
nsu_cluster,setup_slack_ns,0.011572
nsu_cluster,synth_cells,24603
nsu_cluster,timed_endpoints,12988
nsu_cluster,wire_length_um,125177
nsu_cluster_respin,bench_lanes,16
nsu_cluster_respin,bench_quad_cycles,48.09
nsu_cluster_respin,cell_area_um2,3824.71
nsu_cluster_respin,core_area_um2,10167.3
nsu_cluster_respin,die_area_um2,10607.7
nsu_cluster_respin,excepted_endpoints,0
nsu_cluster_respin,exceptions,2
nsu_cluster_respin,hold_slack_ns,0.002583
nsu_cluster_respin,period_ns,0.909
nsu_cluster_respin,power_mw,17.1174
nsu_cluster_respin,setup_slack_ns,0.011146
nsu_cluster_respin,synth_cells,24718
nsu_cluster_respin,timed_endpoints,12990
nsu_cluster_respin,wire_length_um,125404
nsu_feed,bench_lanes,16
nsu_feed,bench_quad_cycles,48.09
nsu_feed,cell_area_um2,2906.42
nsu_feed,core_area_um2,8794.66
nsu_feed,die_area_um2,9258.88
nsu_feed,excepted_endpoints,548
nsu_feed,exceptions,6
nsu_feed,hold_slack_ns,0.011788
nsu_feed,max_delays_ns,0.9
nsu_feed,period_ns,0.909
nsu_feed,power_mw,12.6552
nsu_feed,setup_slack_ns,0.023368
nsu_feed,synth_cells,17269
nsu_feed,timed_endpoints,14794
nsu_feed,wire_length_um,108342
