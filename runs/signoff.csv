name,figure,value
lewisia_dfe,bench_cycles,43472
lewisia_dfe,bench_samples_per_clock,1
lewisia_dfe,bench_steady_from_ns,17793.1
lewisia_dfe,bench_steady_to_ns,579233
lewisia_dfe,cell_area_um2,629331
lewisia_dfe,core_area_um2,6.6464e+06
lewisia_dfe,die_area_um2,6.75684e+06
lewisia_dfe,die_aspect,1.6
lewisia_dfe,excepted_endpoints,4374
lewisia_dfe,exceptions,80
lewisia_dfe,hold_slack_ns,0.05999
lewisia_dfe,max_delays_ns,43.333
lewisia_dfe,period_ns,13.333
lewisia_dfe,power_mw,133.708
lewisia_dfe,setup_slack_ns,0.278302
lewisia_dfe,synth_cells,45108
lewisia_dfe,timed_endpoints,43275
lewisia_dfe,wire_length_um,4.67788e+06
