name,figure,value
lewis_pcr,bench_registration_cycles,770972
lewis_pcr,bench_scoring_cycles,468798
lewis_pcr,cell_area_um2,14593.9
lewis_pcr,core_area_um2,57679.4
lewis_pcr,die_area_um2,58821.6
lewis_pcr,excepted_endpoints,1042
lewis_pcr,exceptions,15
lewis_pcr,hold_slack_ns,0.008113
lewis_pcr,max_delays_ns,4.88889
lewis_pcr,period_ns,0.888889
lewis_pcr,power_mw,59.1171
lewis_pcr,setup_slack_ns,0.00258
lewis_pcr,synth_cells,98507
lewis_pcr,timed_endpoints,54850
lewis_pcr,wire_length_um,681597
lewis_pcr-start_commit,bench_registration_cycles,770972
lewis_pcr-start_commit,bench_scoring_cycles,468798
lewis_pcr-start_commit,cell_area_um2,14595.6
lewis_pcr-start_commit,core_area_um2,57679.4
lewis_pcr-start_commit,die_area_um2,58821.6
lewis_pcr-start_commit,excepted_endpoints,1042
lewis_pcr-start_commit,exceptions,15
lewis_pcr-start_commit,hold_slack_ns,0.008162
lewis_pcr-start_commit,max_delays_ns,4.88889
lewis_pcr-start_commit,period_ns,0.888889
lewis_pcr-start_commit,power_mw,59.1179
lewis_pcr-start_commit,setup_slack_ns,0.00258
lewis_pcr-start_commit,synth_cells,99171
lewis_pcr-start_commit,timed_endpoints,54857
lewis_pcr-start_commit,wire_length_um,681651
