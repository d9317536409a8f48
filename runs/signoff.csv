name,figure,value
pme_slice,bench_pass_cycles,6552
pme_slice,cell_area_um2,5078.71
pme_slice,core_area_um2,20505.1
pme_slice,die_area_um2,21141.1
pme_slice,excepted_endpoints,0
pme_slice,exceptions,2
pme_slice,hold_slack_ns,0.004433
pme_slice,period_ns,1.01725
pme_slice,power_mw,36.6348
pme_slice,setup_slack_ns,0.00988
pme_slice,synth_cells,37898
pme_slice,timed_endpoints,15720
pme_slice,wire_length_um,206414
