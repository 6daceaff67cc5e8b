name,figure,value
lewisia_dfe,bench_cycles,43472
lewisia_dfe,bench_samples_per_clock,1
lewisia_dfe,bench_steady_from_ns,17793.1
lewisia_dfe,bench_steady_to_ns,579233
lewisia_dfe,cell_area_um2,655085
lewisia_dfe,core_area_um2,6.6464e+06
lewisia_dfe,die_area_um2,6.75684e+06
lewisia_dfe,die_aspect,1.6
lewisia_dfe,excepted_endpoints,12293
lewisia_dfe,exceptions,76
lewisia_dfe,hold_slack_ns,0.101723
lewisia_dfe,max_delays_ns,43.333
lewisia_dfe,period_ns,13.333
lewisia_dfe,power_mw,121.9
lewisia_dfe,setup_slack_ns,0
lewisia_dfe,synth_cells,45572
lewisia_dfe,timed_endpoints,54669
lewisia_dfe,wire_length_um,4.69708e+06
