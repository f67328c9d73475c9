name,figure,value
anemone_pmi,bench_report_cycles,7332
anemone_pmi,cell_area_um2,35252.3
anemone_pmi,core_area_um2,72318
anemone_pmi,die_area_um2,73484.4
anemone_pmi,excepted_endpoints,548
anemone_pmi,exceptions,27
anemone_pmi,hold_slack_ns,-0.059242
anemone_pmi,max_delays_ns,1.1625
anemone_pmi,period_ns,1.1625
anemone_pmi,power_mw,138.343
anemone_pmi,setup_slack_ns,-0.14564
anemone_pmi,synth_cells,202913
anemone_pmi,timed_endpoints,142562
anemone_pmi,wire_length_um,1.51901e+06
