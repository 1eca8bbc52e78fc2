name,figure,value
txdfe,bench_symbol_cycles,26496
txdfe,cell_area_um2,637045
txdfe,core_area_um2,3.43793e+06
txdfe,die_area_um2,3.44702e+06
txdfe,excepted_endpoints,2088
txdfe,exceptions,12
txdfe,hold_slack_ns,0.031662
txdfe,max_delays_ns,9.435
txdfe,period_ns,9.435
txdfe,power_mw,33.1772
txdfe,setup_slack_ns,1.33279
txdfe,synth_cells,34013
txdfe,timed_endpoints,46808
txdfe,wire_length_um,1.76708e+06
