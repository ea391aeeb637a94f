name,figure,value
llr_channel,bench_channel_gbps,197.76
llr_channel,bench_nack_replay_cycles,8
llr_channel,bench_xoff_pfc_cycles,11
llr_channel,cell_area_um2,3476.09
llr_channel,core_area_um2,21037.4
llr_channel,die_area_um2,21697.8
llr_channel,excepted_endpoints,0
llr_channel,exceptions,2
llr_channel,hold_slack_ns,0.006158
llr_channel,period_ns,0.914
llr_channel,power_mw,58.7873
llr_channel,setup_slack_ns,0.010969
llr_channel,synth_cells,16411
llr_channel,timed_endpoints,20758
llr_channel,wire_length_um,286690
llr_rxbuf,bench_channel_gbps,197.76
llr_rxbuf,bench_nack_replay_cycles,8
llr_rxbuf,bench_xoff_pfc_cycles,11
llr_rxbuf,cell_area_um2,11553.1
llr_rxbuf,core_area_um2,58870.1
llr_rxbuf,die_area_um2,60160.3
llr_rxbuf,excepted_endpoints,0
llr_rxbuf,exceptions,2
llr_rxbuf,hold_slack_ns,0.007383
llr_rxbuf,period_ns,0.914
llr_rxbuf,power_mw,136.248
llr_rxbuf,setup_slack_ns,0.009188
llr_rxbuf,synth_cells,51896
llr_rxbuf,timed_endpoints,74310
llr_rxbuf,wire_length_um,829575
llr_top,bench_channel_gbps,197.76
llr_top,bench_nack_replay_cycles,8
llr_top,bench_xoff_pfc_cycles,11
llr_top,cell_area_um2,3887.12
llr_top,core_area_um2,177486
llr_top,die_area_um2,179343
llr_top,excepted_endpoints,3921
llr_top,exceptions,9
llr_top,hold_slack_ns,0.002653
llr_top,max_delays_ns,0.914
llr_top,multicycles,3
llr_top,period_ns,0.914
llr_top,power_mw,388.627
llr_top,setup_slack_ns,0.014195
llr_top,synth_cells,16090
llr_top,timed_endpoints,23463
llr_top,wire_length_um,385982
