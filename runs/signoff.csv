name,figure,value
lewis_pcr,bench_registration_cycles,770972
lewis_pcr,bench_scoring_cycles,468798
lewis_pcr,cell_area_um2,14655.8
lewis_pcr,core_area_um2,57679.4
lewis_pcr,die_area_um2,58725.9
lewis_pcr,excepted_endpoints,1042
lewis_pcr,exceptions,14
lewis_pcr,hold_slack_ns,-0.12305
lewis_pcr,max_delays_ns,4.88889
lewis_pcr,period_ns,0.888889
lewis_pcr,power_mw,60.269
lewis_pcr,setup_slack_ns,-0.008887
lewis_pcr,synth_cells,99580
lewis_pcr,timed_endpoints,54818
lewis_pcr,wire_length_um,629180
