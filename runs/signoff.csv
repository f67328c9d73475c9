name,figure,value
anemone_pmi,bench_report_cycles,13220
anemone_pmi,cell_area_um2,26178.6
anemone_pmi,core_area_um2,58525.3
anemone_pmi,die_area_um2,59575
anemone_pmi,excepted_endpoints,548
anemone_pmi,exceptions,27
anemone_pmi,hold_slack_ns,0.005151
anemone_pmi,max_delays_ns,1.1625
anemone_pmi,period_ns,1.1625
anemone_pmi,power_mw,114.106
anemone_pmi,setup_slack_ns,0.025296
anemone_pmi,synth_cells,145886
anemone_pmi,timed_endpoints,126204
anemone_pmi,wire_length_um,1.16652e+06
