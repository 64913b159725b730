name,figure,value
reims_tts,bench_tx_mbps,603
reims_tts,cell_area_um2,1.47083e+06
reims_tts,core_area_um2,4.40156e+06
reims_tts,die_area_um2,8.17388e+06
reims_tts,excepted_endpoints,24848
reims_tts,exceptions,26
reims_tts,hold_slack_ns,0.093445
reims_tts,max_delays_ns,8.7
reims_tts,multicycles,3
reims_tts,period_ns,8.7
reims_tts,power_mw,40.468
reims_tts,setup_slack_ns,0.065348
reims_tts,synth_cells,59338
reims_tts,timed_endpoints,51703
reims_tts,wire_length_um,5.26064e+06
reims_tts_revision,bench_tx_mbps,603
reims_tts_revision,cell_area_um2,1.47113e+06
reims_tts_revision,core_area_um2,4.40156e+06
reims_tts_revision,die_area_um2,8.17388e+06
reims_tts_revision,excepted_endpoints,24848
reims_tts_revision,exceptions,26
reims_tts_revision,hold_slack_ns,0.093459
reims_tts_revision,max_delays_ns,8.7
reims_tts_revision,multicycles,3
reims_tts_revision,period_ns,8.7
reims_tts_revision,power_mw,40.4685
reims_tts_revision,setup_slack_ns,0.065348
reims_tts_revision,synth_cells,59469
reims_tts_revision,timed_endpoints,51703
reims_tts_revision,wire_length_um,5.26191e+06
