name,figure,value
anemone_pmi,bench_report_cycles,13220
anemone_pmi,cell_area_um2,25813.6
anemone_pmi,core_area_um2,57484.9
anemone_pmi,die_area_um2,58525.3
anemone_pmi,excepted_endpoints,548
anemone_pmi,exceptions,27
anemone_pmi,hold_slack_ns,0.001764
anemone_pmi,max_delays_ns,1.1625
anemone_pmi,period_ns,1.1625
anemone_pmi,power_mw,114.353
anemone_pmi,setup_slack_ns,0.005196
anemone_pmi,synth_cells,142165
anemone_pmi,timed_endpoints,124780
anemone_pmi,wire_length_um,1.15713e+06
