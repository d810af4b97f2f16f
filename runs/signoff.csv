name,figure,value
inishmore_ra,bench_alloc_cycles,11487
inishmore_ra,bench_capture_rate,1
inishmore_ra,cell_area_um2,109621
inishmore_ra,core_area_um2,8.70714e+06
inishmore_ra,die_area_um2,9.20804e+06
inishmore_ra,excepted_endpoints,1826
inishmore_ra,exceptions,12
inishmore_ra,hold_slack_ns,0.080538
inishmore_ra,max_delays_ns,23
inishmore_ra,period_ns,8.7
inishmore_ra,power_mw,104.468
inishmore_ra,setup_slack_ns,0.653552
inishmore_ra,synth_cells,3189
inishmore_ra,timed_endpoints,9152
inishmore_ra,wire_length_um,745930
ra_site,bench_alloc_cycles,11487
ra_site,bench_capture_rate,1
ra_site,cell_area_um2,554990
ra_site,core_area_um2,2.08662e+06
ra_site,die_area_um2,2.10227e+06
ra_site,excepted_endpoints,0
ra_site,exceptions,6
ra_site,hold_slack_ns,0.07269
ra_site,period_ns,8.7
ra_site,power_mw,23.9056
ra_site,setup_slack_ns,0.211106
ra_site,synth_cells,24122
ra_site,timed_endpoints,29646
ra_site,wire_length_um,1.67331e+06
