name,figure,value
montilla_rdo,bench_cycles,4627
montilla_rdo,bench_peak_end_ns,15899
montilla_rdo,bench_peak_start_ns,515
montilla_rdo,bench_region_hit_rate,1
montilla_rdo,bench_trailer_latency_cycles,30
montilla_rdo,cell_area_um2,367830
montilla_rdo,core_area_um2,7.01116e+06
montilla_rdo,die_area_um2,7.05244e+06
montilla_rdo,excepted_endpoints,6454
montilla_rdo,exceptions,11
montilla_rdo,hold_slack_ns,0.10621
montilla_rdo,max_delays_ns,109.038
montilla_rdo,period_ns,7.692
montilla_rdo,power_mw,76.9886
montilla_rdo,setup_slack_ns,0.612071
montilla_rdo,synth_cells,10159
montilla_rdo,timed_endpoints,37498
montilla_rdo,wire_length_um,2.11762e+06
readout_group,bench_cycles,4627
readout_group,bench_peak_end_ns,15899
readout_group,bench_peak_start_ns,515
readout_group,bench_region_hit_rate,1
readout_group,bench_trailer_latency_cycles,30
readout_group,cell_area_um2,435779
readout_group,core_area_um2,1.31842e+06
readout_group,die_area_um2,1.33475e+06
readout_group,excepted_endpoints,3324
readout_group,exceptions,6
readout_group,hold_slack_ns,0.082103
readout_group,max_delays_ns,23.846
readout_group,period_ns,7.692
readout_group,power_mw,14.9279
readout_group,setup_slack_ns,0.787655
readout_group,synth_cells,21600
readout_group,timed_endpoints,33278
readout_group,wire_length_um,1.43988e+06
