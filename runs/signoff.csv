name,figure,value
tukuche_rfu,bench_cycles_per_block_1to1,32
tukuche_rfu,bench_cycles_per_block_2to1,49
tukuche_rfu,cell_area_um2,11068.4
tukuche_rfu,core_area_um2,27629.1
tukuche_rfu,die_area_um2,29115.1
tukuche_rfu,excepted_endpoints,0
tukuche_rfu,exceptions,2
tukuche_rfu,hold_slack_ns,0.000719
tukuche_rfu,period_ns,0.943
tukuche_rfu,power_mw,66.2719
tukuche_rfu,setup_slack_ns,0.023763
tukuche_rfu,synth_cells,58948
tukuche_rfu,timed_endpoints,61926
tukuche_rfu,wire_length_um,469451
tukuche_rfu_1200,bench_cycles_per_block_1to1,32
tukuche_rfu_1200,bench_cycles_per_block_2to1,49
tukuche_rfu_1200,cell_area_um2,11431.9
tukuche_rfu_1200,core_area_um2,27629.1
tukuche_rfu_1200,die_area_um2,29115.1
tukuche_rfu_1200,excepted_endpoints,0
tukuche_rfu_1200,exceptions,1
tukuche_rfu_1200,hold_slack_ns,0.002293
tukuche_rfu_1200,period_ns,0.833
tukuche_rfu_1200,power_mw,62.101
tukuche_rfu_1200,setup_slack_ns,0.005361
tukuche_rfu_1200,synth_cells,61086
tukuche_rfu_1200,timed_endpoints,77085
tukuche_rfu_1200,wire_length_um,495947
tukuche_rfu_eco,bench_cycles_per_block_1to1,32
tukuche_rfu_eco,bench_cycles_per_block_2to1,49
tukuche_rfu_eco,cell_area_um2,11088.8
tukuche_rfu_eco,core_area_um2,27629.1
tukuche_rfu_eco,die_area_um2,29115.1
tukuche_rfu_eco,excepted_endpoints,0
tukuche_rfu_eco,exceptions,2
tukuche_rfu_eco,hold_slack_ns,0.000663
tukuche_rfu_eco,period_ns,0.943
tukuche_rfu_eco,power_mw,66.3735
tukuche_rfu_eco,setup_slack_ns,0.023627
tukuche_rfu_eco,synth_cells,58245
tukuche_rfu_eco,timed_endpoints,61946
tukuche_rfu_eco,wire_length_um,473374
