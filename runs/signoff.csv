name,figure,value
txdfe,bench_symbol_cycles,26496
txdfe,cell_area_um2,633467
txdfe,core_area_um2,3.43793e+06
txdfe,die_area_um2,3.44702e+06
txdfe,excepted_endpoints,706
txdfe,exceptions,12
txdfe,hold_slack_ns,0.057397
txdfe,max_delays_ns,9.435
txdfe,period_ns,9.435
txdfe,power_mw,32.5127
txdfe,setup_slack_ns,1.45456
txdfe,synth_cells,32667
txdfe,timed_endpoints,46824
txdfe,wire_length_um,1.80348e+06
txdfe_2_0,bench_symbol_cycles,26496
txdfe_2_0,cell_area_um2,617161
txdfe_2_0,core_area_um2,3.43793e+06
txdfe_2_0,die_area_um2,3.44702e+06
txdfe_2_0,excepted_endpoints,706
txdfe_2_0,exceptions,12
txdfe_2_0,hold_slack_ns,0.036089
txdfe_2_0,max_delays_ns,9.435
txdfe_2_0,period_ns,9.435
txdfe_2_0,power_mw,23.9956
txdfe_2_0,setup_slack_ns,1.10814
txdfe_2_0,synth_cells,29254
txdfe_2_0,timed_endpoints,46536
txdfe_2_0,wire_length_um,1.74709e+06
txdfe_2_1,bench_symbol_cycles,26496
txdfe_2_1,cell_area_um2,617248
txdfe_2_1,core_area_um2,3.43793e+06
txdfe_2_1,die_area_um2,3.44702e+06
txdfe_2_1,excepted_endpoints,706
txdfe_2_1,exceptions,12
txdfe_2_1,hold_slack_ns,0.069899
txdfe_2_1,max_delays_ns,9.435
txdfe_2_1,period_ns,9.435
txdfe_2_1,power_mw,23.8535
txdfe_2_1,setup_slack_ns,1.098
txdfe_2_1,synth_cells,29254
txdfe_2_1,timed_endpoints,46554
txdfe_2_1,wire_length_um,1.75869e+06
txdfe_3_0,bench_symbol_cycles,26496
txdfe_3_0,cell_area_um2,576801
txdfe_3_0,core_area_um2,3.11701e+06
txdfe_3_0,die_area_um2,3.12567e+06
txdfe_3_0,excepted_endpoints,1090
txdfe_3_0,exceptions,14
txdfe_3_0,hold_slack_ns,0.028192
txdfe_3_0,max_delays_ns,9.435
txdfe_3_0,multicycles,3
txdfe_3_0,period_ns,9.435
txdfe_3_0,power_mw,24.2546
txdfe_3_0,setup_slack_ns,1.68807
txdfe_3_0,synth_cells,28747
txdfe_3_0,timed_endpoints,42000
txdfe_3_0,wire_length_um,1.56984e+06
txdfe_3_1,bench_symbol_cycles,26496
txdfe_3_1,cell_area_um2,577021
txdfe_3_1,core_area_um2,3.11701e+06
txdfe_3_1,die_area_um2,3.12567e+06
txdfe_3_1,excepted_endpoints,1090
txdfe_3_1,exceptions,14
txdfe_3_1,hold_slack_ns,0.048187
txdfe_3_1,max_delays_ns,9.435
txdfe_3_1,multicycles,3
txdfe_3_1,period_ns,9.435
txdfe_3_1,power_mw,23.2484
txdfe_3_1,setup_slack_ns,1.43632
txdfe_3_1,synth_cells,28376
txdfe_3_1,timed_endpoints,42054
txdfe_3_1,wire_length_um,1.56986e+06
txdfe_3_2,bench_symbol_cycles,26496
txdfe_3_2,cell_area_um2,575159
txdfe_3_2,core_area_um2,3.11701e+06
txdfe_3_2,die_area_um2,3.12567e+06
txdfe_3_2,excepted_endpoints,1090
txdfe_3_2,exceptions,14
txdfe_3_2,hold_slack_ns,0.04642
txdfe_3_2,max_delays_ns,9.435
txdfe_3_2,multicycles,3
txdfe_3_2,period_ns,9.435
txdfe_3_2,power_mw,23.4269
txdfe_3_2,setup_slack_ns,1.23632
txdfe_3_2,synth_cells,28376
txdfe_3_2,timed_endpoints,42054
txdfe_3_2,wire_length_um,1.68297e+06
txdfe_3_3,bench_symbol_cycles,26496
txdfe_3_3,cell_area_um2,574809
txdfe_3_3,core_area_um2,3.11701e+06
txdfe_3_3,die_area_um2,3.12567e+06
txdfe_3_3,excepted_endpoints,1090
txdfe_3_3,exceptions,14
txdfe_3_3,hold_slack_ns,0.057976
txdfe_3_3,max_delays_ns,9.435
txdfe_3_3,multicycles,3
txdfe_3_3,period_ns,9.435
txdfe_3_3,power_mw,23.3214
txdfe_3_3,setup_slack_ns,1.43101
txdfe_3_3,synth_cells,28393
txdfe_3_3,timed_endpoints,42072
txdfe_3_3,wire_length_um,1.67209e+06
txdfe_3_4,bench_symbol_cycles,26496
txdfe_3_4,cell_area_um2,575178
txdfe_3_4,core_area_um2,3.11701e+06
txdfe_3_4,die_area_um2,3.12567e+06
txdfe_3_4,excepted_endpoints,1090
txdfe_3_4,exceptions,14
txdfe_3_4,hold_slack_ns,0.051744
txdfe_3_4,max_delays_ns,9.435
txdfe_3_4,multicycles,3
txdfe_3_4,period_ns,9.435
txdfe_3_4,power_mw,23.3438
txdfe_3_4,setup_slack_ns,1.45558
txdfe_3_4,synth_cells,28400
txdfe_3_4,timed_endpoints,42072
txdfe_3_4,wire_length_um,1.73054e+06
txdfe_eco1,bench_symbol_cycles,26496
txdfe_eco1,cell_area_um2,633565
txdfe_eco1,core_area_um2,3.43793e+06
txdfe_eco1,die_area_um2,3.44702e+06
txdfe_eco1,excepted_endpoints,706
txdfe_eco1,exceptions,12
txdfe_eco1,hold_slack_ns,0.057397
txdfe_eco1,max_delays_ns,9.435
txdfe_eco1,period_ns,9.435
txdfe_eco1,power_mw,32.5137
txdfe_eco1,setup_slack_ns,1.45456
txdfe_eco1,synth_cells,32550
txdfe_eco1,timed_endpoints,46362
txdfe_eco1,wire_length_um,1.80364e+06
txdfe_eco2,bench_symbol_cycles,26496
txdfe_eco2,cell_area_um2,645104
txdfe_eco2,core_area_um2,3.43793e+06
txdfe_eco2,die_area_um2,3.44702e+06
txdfe_eco2,excepted_endpoints,706
txdfe_eco2,exceptions,12
txdfe_eco2,hold_slack_ns,0.057398
txdfe_eco2,max_delays_ns,9.435
txdfe_eco2,period_ns,9.435
txdfe_eco2,power_mw,32.52
txdfe_eco2,setup_slack_ns,1.45332
txdfe_eco2,synth_cells,32550
txdfe_eco2,timed_endpoints,46362
txdfe_eco2,wire_length_um,1.81356e+06
txdfe_eco3,bench_symbol_cycles,26496
txdfe_eco3,cell_area_um2,645104
txdfe_eco3,core_area_um2,3.43793e+06
txdfe_eco3,die_area_um2,3.44702e+06
txdfe_eco3,excepted_endpoints,706
txdfe_eco3,exceptions,12
txdfe_eco3,hold_slack_ns,0.057515
txdfe_eco3,max_delays_ns,9.435
txdfe_eco3,period_ns,9.435
txdfe_eco3,power_mw,32.5205
txdfe_eco3,setup_slack_ns,1.45332
txdfe_eco3,synth_cells,32882
txdfe_eco3,timed_endpoints,46362
txdfe_eco3,wire_length_um,1.81611e+06
txdfe_metal_trial,bench_symbol_cycles,26496
txdfe_metal_trial,cell_area_um2,645104
txdfe_metal_trial,core_area_um2,3.43793e+06
txdfe_metal_trial,die_area_um2,3.44702e+06
txdfe_metal_trial,excepted_endpoints,706
txdfe_metal_trial,exceptions,12
txdfe_metal_trial,hold_slack_ns,0.057398
txdfe_metal_trial,max_delays_ns,9.435
txdfe_metal_trial,period_ns,9.435
txdfe_metal_trial,power_mw,32.5291
txdfe_metal_trial,setup_slack_ns,1.45332
txdfe_metal_trial,synth_cells,32550
txdfe_metal_trial,timed_endpoints,46365
txdfe_metal_trial,wire_length_um,1.81364e+06
