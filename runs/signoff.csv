name,figure,value
mci,bench_block_cycles,18
mci,bench_latency_cycles,29
mci,cell_area_um2,818680
mci,core_area_um2,6.29457e+06
mci,die_area_um2,6.40773e+06
mci,excepted_endpoints,608
mci,exceptions,17
mci,hold_slack_ns,0.110062
mci,max_delays_ns,49.433
mci,period_ns,9.433
mci,pixel_rate_mpix_s,376.889
mci,power_mw,224.564
mci,setup_slack_ns,0.276239
mci,synth_cells,47753
mci,timed_endpoints,74633
mci,wire_length_um,4.35048e+06
