name,figure,value
kerikeri_llr,bench_channel_words_per_us,799.9
kerikeri_llr,bench_long_segment_words_per_us,800
kerikeri_llr,cell_area_um2,10863.1
kerikeri_llr,core_area_um2,45163
kerikeri_llr,die_area_um2,47057.2
kerikeri_llr,excepted_endpoints,13060
kerikeri_llr,exceptions,21
kerikeri_llr,hold_slack_ns,0.003579
kerikeri_llr,max_delays_ns,1
kerikeri_llr,period_ns,1
kerikeri_llr,power_mw,77.7646
kerikeri_llr,setup_slack_ns,0.016785
kerikeri_llr,synth_cells,63620
kerikeri_llr,timed_endpoints,57175
kerikeri_llr,wire_length_um,495336
kerikeri_llr_eco1,bench_channel_words_per_us,799.9
kerikeri_llr_eco1,bench_long_segment_words_per_us,800
kerikeri_llr_eco1,cell_area_um2,10866.5
kerikeri_llr_eco1,core_area_um2,45163
kerikeri_llr_eco1,die_area_um2,47057.2
kerikeri_llr_eco1,excepted_endpoints,13101
kerikeri_llr_eco1,exceptions,21
kerikeri_llr_eco1,hold_slack_ns,0.003393
kerikeri_llr_eco1,max_delays_ns,1
kerikeri_llr_eco1,period_ns,1
kerikeri_llr_eco1,power_mw,77.7813
kerikeri_llr_eco1,setup_slack_ns,0.018042
kerikeri_llr_eco1,synth_cells,63649
kerikeri_llr_eco1,timed_endpoints,57195
kerikeri_llr_eco1,wire_length_um,497042
