name,figure,value
uplink_decoder,bench_frame_interval_cycles,7.997
uplink_decoder,cell_area_um2,1.38359e+06
uplink_decoder,core_area_um2,6.23038e+06
uplink_decoder,die_area_um2,6.35635e+06
uplink_decoder,die_aspect_ratio,4.00171
uplink_decoder,excepted_endpoints,844
uplink_decoder,exceptions,10
uplink_decoder,hold_slack_ns,0.071413
uplink_decoder,max_delays_ns,12.5
uplink_decoder,period_ns,12.5
uplink_decoder,power_mw,174.594
uplink_decoder,setup_slack_ns,0.380947
uplink_decoder,synth_cells,80005
uplink_decoder,timed_endpoints,116412
uplink_decoder,wire_length_um,6.47754e+06
uplink_decoder_b,bench_frame_interval_cycles,7.997
uplink_decoder_b,cell_area_um2,1.58048e+06
uplink_decoder_b,core_area_um2,6.23038e+06
uplink_decoder_b,die_area_um2,6.35635e+06
uplink_decoder_b,die_aspect_ratio,4.00171
uplink_decoder_b,excepted_endpoints,868
uplink_decoder_b,exceptions,10
uplink_decoder_b,hold_slack_ns,0.042963
uplink_decoder_b,max_delays_ns,12.5
uplink_decoder_b,period_ns,12.5
uplink_decoder_b,power_mw,159.671
uplink_decoder_b,setup_slack_ns,1.02243
uplink_decoder_b,synth_cells,92199
uplink_decoder_b,timed_endpoints,130132
uplink_decoder_b,wire_length_um,7.30916e+06
uplink_decoder_b1,bench_frame_interval_cycles,7.997
uplink_decoder_b1,cell_area_um2,1.58048e+06
uplink_decoder_b1,core_area_um2,6.23038e+06
uplink_decoder_b1,die_area_um2,6.35635e+06
uplink_decoder_b1,die_aspect_ratio,4.00171
uplink_decoder_b1,excepted_endpoints,868
uplink_decoder_b1,exceptions,10
uplink_decoder_b1,hold_slack_ns,0.042963
uplink_decoder_b1,max_delays_ns,12.5
uplink_decoder_b1,period_ns,12.5
uplink_decoder_b1,power_mw,159.68
uplink_decoder_b1,setup_slack_ns,1.00536
uplink_decoder_b1,synth_cells,92687
uplink_decoder_b1,timed_endpoints,130132
uplink_decoder_b1,wire_length_um,7.3159e+06
