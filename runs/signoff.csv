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
