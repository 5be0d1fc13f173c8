name,figure,value
wge_dequant,bench_cycles,16797
wge_dequant,bench_macs_per_cycle,96
wge_dequant,bench_tile_columns,6
wge_dequant,cell_area_um2,4885.01
wge_dequant,core_area_um2,9896.32
wge_dequant,die_area_um2,10007.7
wge_dequant,excepted_endpoints,0
wge_dequant,exceptions,2
wge_dequant,hold_slack_ns,0.003964
wge_dequant,period_ns,1.176
wge_dequant,power_mw,19.9272
wge_dequant,setup_slack_ns,0.067049
wge_dequant,synth_cells,31458
wge_dequant,timed_endpoints,21798
wge_dequant,wire_length_um,149325
wge_tile,bench_cycles,16797
wge_tile,bench_macs_per_cycle,96
wge_tile,bench_tile_columns,6
wge_tile,cell_area_um2,3531.29
wge_tile,core_area_um2,10166.6
wge_tile,die_area_um2,10276
wge_tile,excepted_endpoints,0
wge_tile,exceptions,2
wge_tile,hold_slack_ns,0.005964
wge_tile,period_ns,1.176
wge_tile,power_mw,24.0596
wge_tile,setup_slack_ns,0.099927
wge_tile,synth_cells,25561
wge_tile,timed_endpoints,10378
wge_tile,wire_length_um,111944
wge_top,bench_cycles,16797
wge_top,bench_macs_per_cycle,96
wge_top,bench_tile_columns,6
wge_top,cell_area_um2,5798.71
wge_top,core_area_um2,75506.7
wge_top,die_area_um2,75506.7
wge_top,excepted_endpoints,472
wge_top,exceptions,25
wge_top,hold_slack_ns,0.006965
wge_top,macs_per_cycle_per_column,16
wge_top,max_delays_ns,1.176
wge_top,period_ns,20
wge_top,power_mw,127.789
wge_top,setup_slack_ns,0.012334
wge_top,synth_cells,23452
wge_top,timed_endpoints,18931
wge_top,wire_length_um,281783
