name,figure,value
paola_mca,bench_matrices_per_us,114.2
paola_mca,cell_area_um2,18113.4
paola_mca,core_area_um2,49007.5
paola_mca,die_area_um2,51438.2
paola_mca,excepted_endpoints,1720
paola_mca,exceptions,12
paola_mca,hold_slack_ns,0.007349
paola_mca,max_delays_ns,10.709
paola_mca,period_ns,0.709
paola_mca,power_mw,181.541
paola_mca,setup_slack_ns,0.030084
paola_mca,synth_cells,103086
paola_mca,timed_endpoints,94594
paola_mca,wire_length_um,732587
paola_mca_1500,bench_matrices_per_us,121.4
paola_mca_1500,cell_area_um2,16847.1
paola_mca_1500,core_area_um2,49007.5
paola_mca_1500,die_area_um2,51438.2
paola_mca_1500,excepted_endpoints,2246
paola_mca_1500,exceptions,12
paola_mca_1500,hold_slack_ns,0.002144
paola_mca_1500,max_delays_ns,10.667
paola_mca_1500,period_ns,0.667
paola_mca_1500,power_mw,175.461
paola_mca_1500,setup_slack_ns,0.016709
paola_mca_1500,std_cell_power_mw,73.3846
paola_mca_1500,synth_cells,105168
paola_mca_1500,timed_endpoints,96093
paola_mca_1500,wire_length_um,746863
paola_mca_eco,bench_matrices_per_us,114.2
paola_mca_eco,cell_area_um2,18113.4
paola_mca_eco,core_area_um2,49007.5
paola_mca_eco,die_area_um2,51438.2
paola_mca_eco,eco_changed_pct,0.152699
paola_mca_eco,excepted_endpoints,1720
paola_mca_eco,exceptions,12
paola_mca_eco,hold_slack_ns,0.007046
paola_mca_eco,max_delays_ns,10.709
paola_mca_eco,period_ns,0.709
paola_mca_eco,power_mw,182.251
paola_mca_eco,setup_slack_ns,0.021932
paola_mca_eco,synth_cells,103086
paola_mca_eco,timed_endpoints,94594
paola_mca_eco,wire_length_um,732587
