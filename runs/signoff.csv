name,figure,value
ra_site,bench_alloc_cycles,11487
ra_site,bench_capture_rate,1
ra_site,cell_area_um2,548362
ra_site,core_area_um2,2.08662e+06
ra_site,die_area_um2,2.10227e+06
ra_site,excepted_endpoints,0
ra_site,exceptions,6
ra_site,hold_slack_ns,0.06663
ra_site,period_ns,8.7
ra_site,power_mw,23.8903
ra_site,setup_slack_ns,0
ra_site,synth_cells,24115
ra_site,timed_endpoints,29646
ra_site,wire_length_um,1.66736e+06
