name,figure,value
boucle_mme,bench_back_to_back_macs_per_cycle,508.031
boucle_mme,bench_back_to_back_predicted_macs_per_cycle,508.031
boucle_mme,bench_contention_stall_cycles,51
boucle_mme,bench_cycles,8414
boucle_mme,bench_fixup_g2_cycles,17
boucle_mme,bench_fixup_g5_cycles,17
boucle_mme,bench_fixup_g64_cycles,17
boucle_mme,bench_k128_macs_per_cycle,504.002
boucle_mme,bench_k128_predicted_macs_per_cycle,504.123
boucle_mme,bench_k128_round_predicted_macs_per_cycle,504.002
boucle_mme,bench_macs_per_cycle,512
boucle_mme,cell_area_um2,6257.63
boucle_mme,core_area_um2,159063
boucle_mme,die_area_um2,160802
boucle_mme,excepted_endpoints,0
boucle_mme,exceptions,1
boucle_mme,hold_slack_ns,0.005184
boucle_mme,period_ns,0.893
boucle_mme,power_mw,227.738
boucle_mme,setup_slack_ns,0.00605
boucle_mme,synth_cells,26749
boucle_mme,timed_endpoints,52889
boucle_mme,wire_length_um,655948
boucle_mme_12,bench_back_to_back_macs_per_cycle,378.943
boucle_mme_12,bench_back_to_back_predicted_macs_per_cycle,381.763
boucle_mme_12,bench_back_to_back_stall_predicted_macs_per_cycle,378.943
boucle_mme_12,bench_contention_stall_cycles,35
boucle_mme_12,bench_cycles,19607
boucle_mme_12,bench_fixup_g2_cycles,17
boucle_mme_12,bench_fixup_g5_cycles,17
boucle_mme_12,bench_fixup_g64_cycles,17
boucle_mme_12,bench_k128_macs_per_cycle,374.386
boucle_mme_12,bench_k128_predicted_macs_per_cycle,379.552
boucle_mme_12,bench_k128_stall_predicted_macs_per_cycle,374.386
boucle_mme_12,bench_macs_per_cycle,384
boucle_mme_12,bench_workload_64_macs_per_cycle,383.909
boucle_mme_12,bench_workload_64_predicted_macs_per_cycle,383.909
boucle_mme_12,cell_area_um2,6015.75
boucle_mme_12,core_area_um2,128345
boucle_mme_12,die_area_um2,129897
boucle_mme_12,excepted_endpoints,0
boucle_mme_12,exceptions,1
boucle_mme_12,hold_slack_ns,0.013073
boucle_mme_12,period_ns,0.893
boucle_mme_12,power_mw,180.844
boucle_mme_12,setup_slack_ns,0.024236
boucle_mme_12,synth_cells,23773
boucle_mme_12,timed_endpoints,50361
boucle_mme_12,wire_length_um,504049
boucle_mme_1250,bench_back_to_back_macs_per_cycle,508.031
boucle_mme_1250,bench_back_to_back_predicted_macs_per_cycle,508.031
boucle_mme_1250,bench_contention_stall_cycles,51
boucle_mme_1250,bench_cycles,8414
boucle_mme_1250,bench_fixup_g2_cycles,17
boucle_mme_1250,bench_fixup_g5_cycles,17
boucle_mme_1250,bench_fixup_g64_cycles,17
boucle_mme_1250,bench_k128_macs_per_cycle,504.002
boucle_mme_1250,bench_k128_predicted_macs_per_cycle,504.123
boucle_mme_1250,bench_k128_round_predicted_macs_per_cycle,504.002
boucle_mme_1250,bench_macs_per_cycle,512
boucle_mme_1250,cell_area_um2,6002.27
boucle_mme_1250,core_area_um2,159063
boucle_mme_1250,die_area_um2,160802
boucle_mme_1250,excepted_endpoints,0
boucle_mme_1250,exceptions,1
boucle_mme_1250,hold_slack_ns,0.001437
boucle_mme_1250,period_ns,0.8
boucle_mme_1250,power_mw,257.801
boucle_mme_1250,setup_slack_ns,0.009804
boucle_mme_1250,synth_cells,24610
boucle_mme_1250,timed_endpoints,52889
boucle_mme_1250,wire_length_um,676189
boucle_mme_1250_drain,bench_back_to_back_macs_per_cycle,508.031
boucle_mme_1250_drain,bench_back_to_back_predicted_macs_per_cycle,508.031
boucle_mme_1250_drain,bench_contention_stall_cycles,51
boucle_mme_1250_drain,bench_cycles,8414
boucle_mme_1250_drain,bench_fixup_g2_cycles,17
boucle_mme_1250_drain,bench_fixup_g5_cycles,17
boucle_mme_1250_drain,bench_fixup_g64_cycles,17
boucle_mme_1250_drain,bench_k128_macs_per_cycle,504.002
boucle_mme_1250_drain,bench_k128_predicted_macs_per_cycle,504.123
boucle_mme_1250_drain,bench_k128_round_predicted_macs_per_cycle,504.002
boucle_mme_1250_drain,bench_macs_per_cycle,512
boucle_mme_1250_drain,cell_area_um2,6113.01
boucle_mme_1250_drain,core_area_um2,159932
boucle_mme_1250_drain,die_area_um2,161675
boucle_mme_1250_drain,excepted_endpoints,0
boucle_mme_1250_drain,exceptions,1
boucle_mme_1250_drain,hold_slack_ns,0.001398
boucle_mme_1250_drain,period_ns,0.8
boucle_mme_1250_drain,power_mw,258.12
boucle_mme_1250_drain,setup_slack_ns,0.009839
boucle_mme_1250_drain,synth_cells,26705
boucle_mme_1250_drain,timed_endpoints,52889
boucle_mme_1250_drain,wire_length_um,653045
boucle_mme_12_drain,bench_back_to_back_macs_per_cycle,378.943
boucle_mme_12_drain,bench_back_to_back_predicted_macs_per_cycle,381.763
boucle_mme_12_drain,bench_back_to_back_stall_predicted_macs_per_cycle,378.943
boucle_mme_12_drain,bench_contention_stall_cycles,35
boucle_mme_12_drain,bench_cycles,19607
boucle_mme_12_drain,bench_fixup_g2_cycles,17
boucle_mme_12_drain,bench_fixup_g5_cycles,17
boucle_mme_12_drain,bench_fixup_g64_cycles,17
boucle_mme_12_drain,bench_k128_macs_per_cycle,374.386
boucle_mme_12_drain,bench_k128_predicted_macs_per_cycle,379.552
boucle_mme_12_drain,bench_k128_stall_predicted_macs_per_cycle,374.386
boucle_mme_12_drain,bench_macs_per_cycle,384
boucle_mme_12_drain,bench_workload_64_macs_per_cycle,383.909
boucle_mme_12_drain,bench_workload_64_predicted_macs_per_cycle,383.909
boucle_mme_12_drain,cell_area_um2,6060.59
boucle_mme_12_drain,core_area_um2,128345
boucle_mme_12_drain,die_area_um2,129897
boucle_mme_12_drain,excepted_endpoints,0
boucle_mme_12_drain,exceptions,1
boucle_mme_12_drain,hold_slack_ns,0.009519
boucle_mme_12_drain,period_ns,0.893
boucle_mme_12_drain,power_mw,179.798
boucle_mme_12_drain,setup_slack_ns,0.010545
boucle_mme_12_drain,synth_cells,23821
boucle_mme_12_drain,timed_endpoints,50361
boucle_mme_12_drain,wire_length_um,509611
boucle_mme_drain,bench_back_to_back_macs_per_cycle,508.031
boucle_mme_drain,bench_back_to_back_predicted_macs_per_cycle,508.031
boucle_mme_drain,bench_contention_stall_cycles,51
boucle_mme_drain,bench_cycles,8414
boucle_mme_drain,bench_fixup_g2_cycles,17
boucle_mme_drain,bench_fixup_g5_cycles,17
boucle_mme_drain,bench_fixup_g64_cycles,17
boucle_mme_drain,bench_k128_macs_per_cycle,504.002
boucle_mme_drain,bench_k128_predicted_macs_per_cycle,504.123
boucle_mme_drain,bench_k128_round_predicted_macs_per_cycle,504.002
boucle_mme_drain,bench_macs_per_cycle,512
boucle_mme_drain,cell_area_um2,6506.86
boucle_mme_drain,core_area_um2,159063
boucle_mme_drain,die_area_um2,160802
boucle_mme_drain,excepted_endpoints,0
boucle_mme_drain,exceptions,1
boucle_mme_drain,hold_slack_ns,0.004239
boucle_mme_drain,period_ns,0.893
boucle_mme_drain,power_mw,230.403
boucle_mme_drain,setup_slack_ns,0.004342
boucle_mme_drain,synth_cells,26793
boucle_mme_drain,timed_endpoints,53249
boucle_mme_drain,wire_length_um,699388
boucle_mme_eco,bench_back_to_back_macs_per_cycle,508.031
boucle_mme_eco,bench_back_to_back_predicted_macs_per_cycle,508.031
boucle_mme_eco,bench_contention_stall_cycles,51
boucle_mme_eco,bench_cycles,8414
boucle_mme_eco,bench_fixup_g2_cycles,17
boucle_mme_eco,bench_fixup_g5_cycles,17
boucle_mme_eco,bench_fixup_g64_cycles,17
boucle_mme_eco,bench_k128_macs_per_cycle,504.002
boucle_mme_eco,bench_k128_predicted_macs_per_cycle,504.123
boucle_mme_eco,bench_k128_round_predicted_macs_per_cycle,504.002
boucle_mme_eco,bench_macs_per_cycle,512
boucle_mme_eco,cell_area_um2,6259.27
boucle_mme_eco,core_area_um2,159063
boucle_mme_eco,die_area_um2,160802
boucle_mme_eco,excepted_endpoints,0
boucle_mme_eco,exceptions,1
boucle_mme_eco,hold_slack_ns,0.005477
boucle_mme_eco,period_ns,0.893
boucle_mme_eco,power_mw,227.738
boucle_mme_eco,setup_slack_ns,0.006076
boucle_mme_eco,synth_cells,26804
boucle_mme_eco,timed_endpoints,52889
boucle_mme_eco,wire_length_um,656068
boucle_mme_metal,bench_back_to_back_macs_per_cycle,508.031
boucle_mme_metal,bench_back_to_back_predicted_macs_per_cycle,508.031
boucle_mme_metal,bench_contention_stall_cycles,51
boucle_mme_metal,bench_cycles,8414
boucle_mme_metal,bench_fixup_g2_cycles,17
boucle_mme_metal,bench_fixup_g5_cycles,17
boucle_mme_metal,bench_fixup_g64_cycles,17
boucle_mme_metal,bench_k128_macs_per_cycle,504.002
boucle_mme_metal,bench_k128_predicted_macs_per_cycle,504.123
boucle_mme_metal,bench_k128_round_predicted_macs_per_cycle,504.002
boucle_mme_metal,bench_macs_per_cycle,512
boucle_mme_metal,cell_area_um2,6442.6
boucle_mme_metal,core_area_um2,159063
boucle_mme_metal,die_area_um2,160802
boucle_mme_metal,excepted_endpoints,0
boucle_mme_metal,exceptions,1
boucle_mme_metal,hold_slack_ns,0.008796
boucle_mme_metal,period_ns,0.893
boucle_mme_metal,power_mw,231.256
boucle_mme_metal,setup_slack_ns,0.019483
boucle_mme_metal,synth_cells,26752
boucle_mme_metal,timed_endpoints,53249
boucle_mme_metal,wire_length_um,710004
boucle_mme_spares,bench_back_to_back_macs_per_cycle,508.031
boucle_mme_spares,bench_back_to_back_predicted_macs_per_cycle,508.031
boucle_mme_spares,bench_contention_stall_cycles,51
boucle_mme_spares,bench_cycles,8414
boucle_mme_spares,bench_fixup_g2_cycles,17
boucle_mme_spares,bench_fixup_g5_cycles,17
boucle_mme_spares,bench_fixup_g64_cycles,17
boucle_mme_spares,bench_k128_macs_per_cycle,504.002
boucle_mme_spares,bench_k128_predicted_macs_per_cycle,504.123
boucle_mme_spares,bench_k128_round_predicted_macs_per_cycle,504.002
boucle_mme_spares,bench_macs_per_cycle,512
boucle_mme_spares,cell_area_um2,6442.6
boucle_mme_spares,core_area_um2,159063
boucle_mme_spares,die_area_um2,160802
boucle_mme_spares,excepted_endpoints,0
boucle_mme_spares,exceptions,1
boucle_mme_spares,hold_slack_ns,0.008796
boucle_mme_spares,period_ns,0.893
boucle_mme_spares,power_mw,231.256
boucle_mme_spares,setup_slack_ns,0.019483
boucle_mme_spares,synth_cells,26678
boucle_mme_spares,timed_endpoints,53249
boucle_mme_spares,wire_length_um,709919
mme_tile,bench_back_to_back_macs_per_cycle,508.031
mme_tile,bench_back_to_back_predicted_macs_per_cycle,508.031
mme_tile,bench_contention_stall_cycles,51
mme_tile,bench_cycles,8414
mme_tile,bench_fixup_g2_cycles,17
mme_tile,bench_fixup_g5_cycles,17
mme_tile,bench_fixup_g64_cycles,17
mme_tile,bench_k128_macs_per_cycle,504.002
mme_tile,bench_k128_predicted_macs_per_cycle,504.123
mme_tile,bench_k128_round_predicted_macs_per_cycle,504.002
mme_tile,bench_macs_per_cycle,512
mme_tile,cell_area_um2,3171.98
mme_tile,core_area_um2,5235.97
mme_tile,die_area_um2,5553.23
mme_tile,excepted_endpoints,0
mme_tile,exceptions,1
mme_tile,hold_slack_ns,0.00858
mme_tile,period_ns,0.893
mme_tile,power_mw,12.1102
mme_tile,setup_slack_ns,0.040255
mme_tile,synth_cells,15893
mme_tile,timed_endpoints,24954
mme_tile,wire_length_um,90777.5
mme_tile_1250,bench_back_to_back_macs_per_cycle,508.031
mme_tile_1250,bench_back_to_back_predicted_macs_per_cycle,508.031
mme_tile_1250,bench_contention_stall_cycles,51
mme_tile_1250,bench_cycles,8414
mme_tile_1250,bench_fixup_g2_cycles,17
mme_tile_1250,bench_fixup_g5_cycles,17
mme_tile_1250,bench_fixup_g64_cycles,17
mme_tile_1250,bench_k128_macs_per_cycle,504.002
mme_tile_1250,bench_k128_predicted_macs_per_cycle,504.123
mme_tile_1250,bench_k128_round_predicted_macs_per_cycle,504.002
mme_tile_1250,bench_macs_per_cycle,512
mme_tile_1250,cell_area_um2,3202.85
mme_tile_1250,core_area_um2,5235.97
mme_tile_1250,die_area_um2,5553.23
mme_tile_1250,excepted_endpoints,0
mme_tile_1250,exceptions,1
mme_tile_1250,hold_slack_ns,0.009537
mme_tile_1250,period_ns,0.8
mme_tile_1250,power_mw,13.7589
mme_tile_1250,setup_slack_ns,0.027013
mme_tile_1250,synth_cells,15791
mme_tile_1250,timed_endpoints,24954
mme_tile_1250,wire_length_um,90047.4
mme_tile_1250_drain,bench_back_to_back_macs_per_cycle,508.031
mme_tile_1250_drain,bench_back_to_back_predicted_macs_per_cycle,508.031
mme_tile_1250_drain,bench_contention_stall_cycles,51
mme_tile_1250_drain,bench_cycles,8414
mme_tile_1250_drain,bench_fixup_g2_cycles,17
mme_tile_1250_drain,bench_fixup_g5_cycles,17
mme_tile_1250_drain,bench_fixup_g64_cycles,17
mme_tile_1250_drain,bench_k128_macs_per_cycle,504.002
mme_tile_1250_drain,bench_k128_predicted_macs_per_cycle,504.123
mme_tile_1250_drain,bench_k128_round_predicted_macs_per_cycle,504.002
mme_tile_1250_drain,bench_macs_per_cycle,512
mme_tile_1250_drain,cell_area_um2,3226.52
mme_tile_1250_drain,core_area_um2,5275.12
mme_tile_1250_drain,die_area_um2,5593.54
mme_tile_1250_drain,excepted_endpoints,0
mme_tile_1250_drain,exceptions,1
mme_tile_1250_drain,hold_slack_ns,0.007872
mme_tile_1250_drain,period_ns,0.8
mme_tile_1250_drain,power_mw,13.8003
mme_tile_1250_drain,setup_slack_ns,0.025159
mme_tile_1250_drain,synth_cells,16027
mme_tile_1250_drain,timed_endpoints,24954
mme_tile_1250_drain,wire_length_um,87889.4
mme_tile_drain,bench_back_to_back_macs_per_cycle,508.031
mme_tile_drain,bench_back_to_back_predicted_macs_per_cycle,508.031
mme_tile_drain,bench_contention_stall_cycles,51
mme_tile_drain,bench_cycles,8414
mme_tile_drain,bench_fixup_g2_cycles,17
mme_tile_drain,bench_fixup_g5_cycles,17
mme_tile_drain,bench_fixup_g64_cycles,17
mme_tile_drain,bench_k128_macs_per_cycle,504.002
mme_tile_drain,bench_k128_predicted_macs_per_cycle,504.123
mme_tile_drain,bench_k128_round_predicted_macs_per_cycle,504.002
mme_tile_drain,bench_macs_per_cycle,512
mme_tile_drain,cell_area_um2,3199.97
mme_tile_drain,core_area_um2,5235.97
mme_tile_drain,die_area_um2,5553.23
mme_tile_drain,excepted_endpoints,0
mme_tile_drain,exceptions,1
mme_tile_drain,hold_slack_ns,0.007373
mme_tile_drain,period_ns,0.893
mme_tile_drain,power_mw,12.2066
mme_tile_drain,setup_slack_ns,0.042229
mme_tile_drain,synth_cells,15897
mme_tile_drain,timed_endpoints,25008
mme_tile_drain,wire_length_um,90855.8
mme_tile_spares,bench_back_to_back_macs_per_cycle,508.031
mme_tile_spares,bench_back_to_back_predicted_macs_per_cycle,508.031
mme_tile_spares,bench_contention_stall_cycles,51
mme_tile_spares,bench_cycles,8414
mme_tile_spares,bench_fixup_g2_cycles,17
mme_tile_spares,bench_fixup_g5_cycles,17
mme_tile_spares,bench_fixup_g64_cycles,17
mme_tile_spares,bench_k128_macs_per_cycle,504.002
mme_tile_spares,bench_k128_predicted_macs_per_cycle,504.123
mme_tile_spares,bench_k128_round_predicted_macs_per_cycle,504.002
mme_tile_spares,bench_macs_per_cycle,512
mme_tile_spares,cell_area_um2,3216.48
mme_tile_spares,core_area_um2,5235.97
mme_tile_spares,die_area_um2,5553.23
mme_tile_spares,excepted_endpoints,0
mme_tile_spares,exceptions,1
mme_tile_spares,hold_slack_ns,0.00725
mme_tile_spares,period_ns,0.893
mme_tile_spares,power_mw,12.284
mme_tile_spares,setup_slack_ns,0.039082
mme_tile_spares,synth_cells,15893
mme_tile_spares,timed_endpoints,25008
mme_tile_spares,wire_length_um,91286.1
