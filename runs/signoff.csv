name,figure,value
eue_agg,bench_edge_cycles,7.999
eue_agg,cell_area_um2,2021.74
eue_agg,core_area_um2,13792.5
eue_agg,die_area_um2,14108.7
eue_agg,excepted_endpoints,0
eue_agg,exceptions,2
eue_agg,hold_slack_ns,0.009715
eue_agg,period_ns,1.25
eue_agg,power_mw,26.0784
eue_agg,setup_slack_ns,0.041574
eue_agg,synth_cells,8767
eue_agg,timed_endpoints,11398
eue_agg,wire_length_um,150762
eue_agg_900,bench_edge_cycles,7.999
eue_agg_900,bench_edge_cycles_pruned,8
eue_agg_900,cell_area_um2,2127.97
eue_agg_900,core_area_um2,13792.5
eue_agg_900,die_area_um2,14108.7
eue_agg_900,excepted_endpoints,0
eue_agg_900,exceptions,2
eue_agg_900,hold_slack_ns,0.004993
eue_agg_900,period_ns,1.111
eue_agg_900,power_mw,29.3332
eue_agg_900,setup_slack_ns,0.019942
eue_agg_900,synth_cells,10077
eue_agg_900,timed_endpoints,11398
eue_agg_900,wire_length_um,153705
eue_agg_ar,bench_edge_cycles,7.999
eue_agg_ar,bench_edge_cycles_pruned,8
eue_agg_ar,cell_area_um2,1789.08
eue_agg_ar,core_area_um2,13371.3
eue_agg_ar,die_area_um2,13681
eue_agg_ar,excepted_endpoints,0
eue_agg_ar,exceptions,2
eue_agg_ar,hold_slack_ns,0.007573
eue_agg_ar,period_ns,1.25
eue_agg_ar,power_mw,26.0397
eue_agg_ar,setup_slack_ns,0.043646
eue_agg_ar,synth_cells,9253
eue_agg_ar,timed_endpoints,11398
eue_agg_ar,wire_length_um,139825
eue_agg_lp,bench_edge_cycles,7.999
eue_agg_lp,bench_edge_cycles_pruned,8
eue_agg_lp,cell_area_um2,1965.17
eue_agg_lp,core_area_um2,13792.5
eue_agg_lp,die_area_um2,14108.7
eue_agg_lp,excepted_endpoints,0
eue_agg_lp,exceptions,2
eue_agg_lp,hold_slack_ns,0.01009
eue_agg_lp,period_ns,1.25
eue_agg_lp,power_mw,17.7505
eue_agg_lp,setup_slack_ns,0
eue_agg_lp,standard_cell_power_mw,0.82999
eue_agg_lp,synth_cells,8049
eue_agg_lp,timed_endpoints,11526
eue_agg_lp,wire_length_um,145240
eue_agg_sp,bench_edge_cycles,7.999
eue_agg_sp,bench_edge_cycles_pruned,8
eue_agg_sp,cell_area_um2,2005.17
eue_agg_sp,core_area_um2,13792.5
eue_agg_sp,die_area_um2,14108.7
eue_agg_sp,excepted_endpoints,0
eue_agg_sp,exceptions,2
eue_agg_sp,hold_slack_ns,0.004129
eue_agg_sp,period_ns,1.25
eue_agg_sp,power_mw,26.1578
eue_agg_sp,setup_slack_ns,0.062547
eue_agg_sp,synth_cells,8767
eue_agg_sp,timed_endpoints,11454
eue_agg_sp,wire_length_um,149697
eue_tile,bench_edge_cycles,7.999
eue_tile,cell_area_um2,3186.71
eue_tile,core_area_um2,10816.5
eue_tile,die_area_um2,11081
eue_tile,excepted_endpoints,0
eue_tile,exceptions,2
eue_tile,hold_slack_ns,0.007625
eue_tile,period_ns,1.25
eue_tile,power_mw,28.4907
eue_tile,setup_slack_ns,0.029762
eue_tile,synth_cells,15647
eue_tile,timed_endpoints,19860
eue_tile,wire_length_um,109447
eue_tile_900,bench_edge_cycles,7.999
eue_tile_900,bench_edge_cycles_pruned,8
eue_tile_900,cell_area_um2,3217.73
eue_tile_900,core_area_um2,10816.5
eue_tile_900,die_area_um2,11081
eue_tile_900,excepted_endpoints,0
eue_tile_900,exceptions,2
eue_tile_900,hold_slack_ns,0.007335
eue_tile_900,period_ns,1.111
eue_tile_900,power_mw,32.3333
eue_tile_900,setup_slack_ns,0.020123
eue_tile_900,synth_cells,15827
eue_tile_900,timed_endpoints,19892
eue_tile_900,wire_length_um,109296
eue_tile_ar,bench_edge_cycles,7.999
eue_tile_ar,bench_edge_cycles_pruned,8
eue_tile_ar,cell_area_um2,2993.94
eue_tile_ar,core_area_um2,10521.8
eue_tile_ar,die_area_um2,10781.4
eue_tile_ar,excepted_endpoints,0
eue_tile_ar,exceptions,2
eue_tile_ar,hold_slack_ns,0.007353
eue_tile_ar,period_ns,1.25
eue_tile_ar,power_mw,28.483
eue_tile_ar,setup_slack_ns,0.036032
eue_tile_ar,synth_cells,16092
eue_tile_ar,timed_endpoints,19892
eue_tile_ar,wire_length_um,108821
eue_tile_eco,bench_edge_cycles,7.999
eue_tile_eco,bench_edge_cycles_pruned,8
eue_tile_eco,cell_area_um2,3193.6
eue_tile_eco,core_area_um2,10816.5
eue_tile_eco,die_area_um2,11081
eue_tile_eco,eco_cells,67
eue_tile_eco,excepted_endpoints,0
eue_tile_eco,exceptions,2
eue_tile_eco,hold_slack_ns,0.007258
eue_tile_eco,period_ns,1.25
eue_tile_eco,power_mw,28.9185
eue_tile_eco,setup_slack_ns,0.029766
eue_tile_eco,synth_cells,15710
eue_tile_eco,timed_endpoints,19892
eue_tile_eco,wire_length_um,110766
eue_tile_lp,bench_edge_cycles,7.999
eue_tile_lp,bench_edge_cycles_pruned,8
eue_tile_lp,cell_area_um2,3122.34
eue_tile_lp,core_area_um2,10816.5
eue_tile_lp,die_area_um2,11081
eue_tile_lp,excepted_endpoints,0
eue_tile_lp,exceptions,2
eue_tile_lp,hold_slack_ns,0.007356
eue_tile_lp,period_ns,1.25
eue_tile_lp,power_mw,17.0832
eue_tile_lp,setup_slack_ns,0
eue_tile_lp,standard_cell_power_mw,3.02091
eue_tile_lp,synth_cells,14856
eue_tile_lp,timed_endpoints,19956
eue_tile_lp,wire_length_um,108485
eue_tile_mo,bench_edge_cycles,7.999
eue_tile_mo,bench_edge_cycles_pruned,8
eue_tile_mo,bench_edge_cycles_selected,8
eue_tile_mo,cell_area_um2,3228.16
eue_tile_mo,cells_changed,0
eue_tile_mo,core_area_um2,10816.5
eue_tile_mo,die_area_um2,11081
eue_tile_mo,excepted_endpoints,0
eue_tile_mo,exceptions,2
eue_tile_mo,hold_slack_ns,0.003997
eue_tile_mo,period_ns,1.25
eue_tile_mo,power_mw,29.1643
eue_tile_mo,setup_slack_ns,0.02708
eue_tile_mo,synth_cells,15719
eue_tile_mo,timed_endpoints,19994
eue_tile_mo,wire_length_um,111314
eue_tile_sp,bench_edge_cycles,7.999
eue_tile_sp,bench_edge_cycles_pruned,8
eue_tile_sp,cell_area_um2,3228.16
eue_tile_sp,core_area_um2,10816.5
eue_tile_sp,die_area_um2,11081
eue_tile_sp,excepted_endpoints,0
eue_tile_sp,exceptions,2
eue_tile_sp,hold_slack_ns,0.003972
eue_tile_sp,period_ns,1.25
eue_tile_sp,power_mw,28.9752
eue_tile_sp,setup_slack_ns,0.028463
eue_tile_sp,synth_cells,15723
eue_tile_sp,timed_endpoints,19988
eue_tile_sp,wire_length_um,109679
eue_top,bench_edge_cycles,7.999
eue_top,cell_area_um2,2575.03
eue_top,core_area_um2,79615.9
eue_top,die_area_um2,79615.9
eue_top,excepted_endpoints,372
eue_top,exceptions,20
eue_top,hold_slack_ns,0.009129
eue_top,max_delays_ns,11.25
eue_top,period_ns,1.25
eue_top,power_mw,161.071
eue_top,setup_slack_ns,0.133396
eue_top,synth_cells,11269
eue_top,timed_endpoints,15738
eue_top,wire_length_um,245601
eue_top_900,bench_edge_cycles,7.999
eue_top_900,bench_edge_cycles_pruned,8
eue_top_900,cell_area_um2,2598.56
eue_top_900,core_area_um2,79615.9
eue_top_900,die_area_um2,79615.9
eue_top_900,excepted_endpoints,372
eue_top_900,exceptions,20
eue_top_900,hold_slack_ns,0.011177
eue_top_900,max_delays_ns,11.111
eue_top_900,period_ns,1.111
eue_top_900,power_mw,182.43
eue_top_900,setup_slack_ns,0.141969
eue_top_900,synth_cells,11344
eue_top_900,timed_endpoints,15738
eue_top_900,wire_length_um,245960
eue_top_ar,bench_edge_cycles,7.999
eue_top_ar,bench_edge_cycles_pruned,8
eue_top_ar,cell_area_um2,2084.91
eue_top_ar,core_area_um2,77585.4
eue_top_ar,die_area_um2,77585.4
eue_top_ar,excepted_endpoints,372
eue_top_ar,exceptions,20
eue_top_ar,hold_slack_ns,0.007838
eue_top_ar,max_delays_ns,11.25
eue_top_ar,period_ns,1.25
eue_top_ar,power_mw,160.855
eue_top_ar,setup_slack_ns,0.133433
eue_top_ar,synth_cells,10475
eue_top_ar,timed_endpoints,15738
eue_top_ar,wire_length_um,236650
eue_top_eco,bench_edge_cycles,7.999
eue_top_eco,bench_edge_cycles_pruned,8
eue_top_eco,cell_area_um2,2575.03
eue_top_eco,core_area_um2,79615.9
eue_top_eco,die_area_um2,79615.9
eue_top_eco,excepted_endpoints,372
eue_top_eco,exceptions,20
eue_top_eco,hold_slack_ns,0.009129
eue_top_eco,max_delays_ns,11.25
eue_top_eco,period_ns,1.25
eue_top_eco,power_mw,162.86
eue_top_eco,setup_slack_ns,0.133396
eue_top_eco,synth_cells,11269
eue_top_eco,timed_endpoints,15738
eue_top_eco,wire_length_um,245601
eue_top_lp,bench_edge_cycles,7.999
eue_top_lp,bench_edge_cycles_pruned,8
eue_top_lp,cell_area_um2,2392.65
eue_top_lp,core_area_um2,79615.9
eue_top_lp,die_area_um2,79615.9
eue_top_lp,excepted_endpoints,372
eue_top_lp,exceptions,20
eue_top_lp,hold_slack_ns,0.008973
eue_top_lp,max_delays_ns,11.25
eue_top_lp,period_ns,1.25
eue_top_lp,power_mw,98.3101
eue_top_lp,setup_slack_ns,0
eue_top_lp,standard_cell_power_mw,1.42368
eue_top_lp,synth_cells,9114
eue_top_lp,timed_endpoints,15900
eue_top_lp,wire_length_um,242927
eue_top_mo,bench_edge_cycles,7.999
eue_top_mo,bench_edge_cycles_pruned,8
eue_top_mo,bench_edge_cycles_selected,8
eue_top_mo,cell_area_um2,2651.15
eue_top_mo,core_area_um2,79615.9
eue_top_mo,die_area_um2,79615.9
eue_top_mo,excepted_endpoints,372
eue_top_mo,exceptions,20
eue_top_mo,hold_slack_ns,0.009468
eue_top_mo,max_delays_ns,11.25
eue_top_mo,period_ns,1.25
eue_top_mo,power_mw,164.233
eue_top_mo,setup_slack_ns,0.167638
eue_top_mo,synth_cells,11400
eue_top_mo,timed_endpoints,15874
eue_top_mo,wire_length_um,247382
eue_top_sp,bench_edge_cycles,7.999
eue_top_sp,bench_edge_cycles_pruned,8
eue_top_sp,cell_area_um2,2651.15
eue_top_sp,core_area_um2,79615.9
eue_top_sp,die_area_um2,79615.9
eue_top_sp,excepted_endpoints,372
eue_top_sp,exceptions,20
eue_top_sp,hold_slack_ns,0.009468
eue_top_sp,max_delays_ns,11.25
eue_top_sp,period_ns,1.25
eue_top_sp,power_mw,163.444
eue_top_sp,setup_slack_ns,0.167698
eue_top_sp,synth_cells,11400
eue_top_sp,timed_endpoints,15874
eue_top_sp,wire_length_um,247382
