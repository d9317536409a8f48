name,figure,value
pme_slice,bench_pass_cycles,6552
pme_slice,cell_area_um2,5142.29
pme_slice,core_area_um2,20505.1
pme_slice,die_area_um2,21141.1
pme_slice,excepted_endpoints,0
pme_slice,exceptions,2
pme_slice,hold_slack_ns,0.003999
pme_slice,period_ns,1.01725
pme_slice,power_mw,36.9656
pme_slice,setup_slack_ns,0.007766
pme_slice,synth_cells,38045
pme_slice,timed_endpoints,15852
pme_slice,wire_length_um,231325
pme_top,bench_pass_cycles,6552
pme_top,cell_area_um2,7090.44
pme_top,core_area_um2,205749
pme_top,die_area_um2,209852
pme_top,excepted_endpoints,52
pme_top,exceptions,14
pme_top,hold_slack_ns,0.001329
pme_top,max_delays_ns,0.5
pme_top,period_ns,1.01725
pme_top,power_mw,307.518
pme_top,setup_slack_ns,0.003459
pme_top,synth_cells,35802
pme_top,timed_endpoints,33718
pme_top,wire_length_um,944990
