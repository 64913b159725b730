name,figure,value
reims_tts,bench_tx_mbps,603
reims_tts,cell_area_um2,1.5547e+06
reims_tts,core_area_um2,4.38559e+06
reims_tts,die_area_um2,8.15102e+06
reims_tts,excepted_endpoints,25194
reims_tts,exceptions,26
reims_tts,hold_slack_ns,0.098678
reims_tts,max_delays_ns,8.7
reims_tts,multicycles,3
reims_tts,period_ns,8.7
reims_tts,power_mw,42.4539
reims_tts,setup_slack_ns,0.489534
reims_tts,synth_cells,66433
reims_tts,timed_endpoints,52722
reims_tts,wire_length_um,5.45701e+06
reims_tts_revision,bench_tx_mbps,603
reims_tts_revision,cell_area_um2,1.48249e+06
reims_tts_revision,core_area_um2,4.40156e+06
reims_tts_revision,die_area_um2,8.17388e+06
reims_tts_revision,excepted_endpoints,24866
reims_tts_revision,exceptions,26
reims_tts_revision,hold_slack_ns,0.06406
reims_tts_revision,max_delays_ns,8.7
reims_tts_revision,multicycles,3
reims_tts_revision,period_ns,8.7
reims_tts_revision,power_mw,41.0663
reims_tts_revision,setup_slack_ns,0.776534
reims_tts_revision,synth_cells,60469
reims_tts_revision,timed_endpoints,52158
reims_tts_revision,wire_length_um,5.1509e+06
