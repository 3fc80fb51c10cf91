name,figure,value
rdo,bench_sustained_hits_per_kcycle,8000
rdo,cell_area_um2,2.30982e+06
rdo,core_area_um2,5.388e+06
rdo,die_area_um2,5.46695e+06
rdo,excepted_endpoints,46048
rdo,exceptions,24
rdo,hold_slack_ns,0.080882
rdo,max_delays_ns,6.25
rdo,period_ns,6.25
rdo,power_mw,162.583
rdo,setup_slack_ns,0.134989
rdo,synth_cells,70054
rdo,timed_endpoints,184584
rdo,wire_length_um,8.05605e+06
