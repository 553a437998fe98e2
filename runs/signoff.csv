name,figure,value
topaz_cluster,bench_msample_per_s,133.59
topaz_cluster,cell_area_um2,2473.6
topaz_cluster,core_area_um2,164311
topaz_cluster,die_area_um2,166177
topaz_cluster,excepted_endpoints,356
topaz_cluster,exceptions,14
topaz_cluster,hold_slack_ns,0.013873
topaz_cluster,max_delays_ns,1.25
topaz_cluster,period_ns,1.25
topaz_cluster,power_mw,227.55
topaz_cluster,setup_slack_ns,0.057228
topaz_cluster,synth_cells,12115
topaz_cluster,timed_endpoints,12054
topaz_cluster,wire_length_um,255825
topaz_cluster_b0,bench_msample_per_s,133.59
topaz_cluster_b0,cell_area_um2,2520.98
topaz_cluster_b0,core_area_um2,164311
topaz_cluster_b0,die_area_um2,166177
topaz_cluster_b0,excepted_endpoints,356
topaz_cluster_b0,exceptions,14
topaz_cluster_b0,hold_slack_ns,0.010583
topaz_cluster_b0,max_delays_ns,1.25
topaz_cluster_b0,period_ns,1.25
topaz_cluster_b0,power_mw,227.722
topaz_cluster_b0,setup_slack_ns,0.060778
topaz_cluster_b0,synth_cells,17842
topaz_cluster_b0,timed_endpoints,12054
topaz_cluster_b0,wire_length_um,256747
topaz_cluster_b1,bench_msample_per_s,133.59
topaz_cluster_b1,cell_area_um2,2520.98
topaz_cluster_b1,core_area_um2,164311
topaz_cluster_b1,die_area_um2,166177
topaz_cluster_b1,excepted_endpoints,356
topaz_cluster_b1,exceptions,14
topaz_cluster_b1,hold_slack_ns,0.010583
topaz_cluster_b1,max_delays_ns,1.25
topaz_cluster_b1,period_ns,1.25
topaz_cluster_b1,power_mw,227.731
topaz_cluster_b1,setup_slack_ns,0.060825
topaz_cluster_b1,synth_cells,11918
topaz_cluster_b1,timed_endpoints,12060
topaz_cluster_b1,wire_length_um,257320
topaz_tile,bench_msample_per_s,133.59
topaz_tile,cell_area_um2,4697.19
topaz_tile,core_area_um2,22126.1
topaz_tile,die_area_um2,22784.9
topaz_tile,excepted_endpoints,0
topaz_tile,exceptions,2
topaz_tile,hold_slack_ns,0.013634
topaz_tile,period_ns,1.25
topaz_tile,power_mw,37.2143
topaz_tile,setup_slack_ns,0.036514
topaz_tile,synth_cells,25390
topaz_tile,timed_endpoints,20154
topaz_tile,wire_length_um,236258
topaz_tile_b0,bench_msample_per_s,133.59
topaz_tile_b0,cell_area_um2,4738.89
topaz_tile_b0,core_area_um2,22126.1
topaz_tile_b0,die_area_um2,22784.9
topaz_tile_b0,excepted_endpoints,0
topaz_tile_b0,exceptions,2
topaz_tile_b0,hold_slack_ns,0.008656
topaz_tile_b0,period_ns,1.25
topaz_tile_b0,power_mw,37.2408
topaz_tile_b0,setup_slack_ns,0.036664
topaz_tile_b0,synth_cells,34024
topaz_tile_b0,timed_endpoints,20154
topaz_tile_b0,wire_length_um,236640
topaz_tile_b1,bench_msample_per_s,133.59
topaz_tile_b1,cell_area_um2,4738.89
topaz_tile_b1,core_area_um2,22126.1
topaz_tile_b1,die_area_um2,22784.9
topaz_tile_b1,excepted_endpoints,0
topaz_tile_b1,exceptions,2
topaz_tile_b1,hold_slack_ns,0.008656
topaz_tile_b1,period_ns,1.25
topaz_tile_b1,power_mw,37.2412
topaz_tile_b1,setup_slack_ns,0.036902
topaz_tile_b1,synth_cells,25368
topaz_tile_b1,timed_endpoints,20154
topaz_tile_b1,wire_length_um,236876
