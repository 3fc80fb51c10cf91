name,figure,value
rdo,bench_one_disabled_hits_per_kcycle,7500
rdo,bench_stall_refused_from_trigger,82
rdo,bench_stall_tags_in_use,64
rdo,bench_sustained_end_ns,21021
rdo,bench_sustained_hits_per_kcycle,8000
rdo,bench_sustained_start_ns,5022
rdo,cell_area_um2,2.31787e+06
rdo,core_area_um2,5.388e+06
rdo,die_area_um2,5.46695e+06
rdo,die_aspect,2.96874
rdo,excepted_endpoints,46942
rdo,exceptions,24
rdo,hold_slack_ns,0.078317
rdo,max_delays_ns,6.25
rdo,period_ns,6.25
rdo,power_mw,187.737
rdo,setup_slack_ns,0.244852
rdo,synth_cells,69968
rdo,timed_endpoints,187230
rdo,wire_length_um,8.71128e+06
rdo_eco,bench_one_disabled_hits_per_kcycle,7500
rdo_eco,bench_stall_refused_from_trigger,82
rdo_eco,bench_stall_tags_in_use,64
rdo_eco,bench_sustained_end_ns,21021
rdo_eco,bench_sustained_hits_per_kcycle,8000
rdo_eco,bench_sustained_start_ns,5022
rdo_eco,cell_area_um2,2.35417e+06
rdo_eco,core_area_um2,5.388e+06
rdo_eco,die_area_um2,5.46695e+06
rdo_eco,die_aspect,2.96874
rdo_eco,excepted_endpoints,46400
rdo_eco,exceptions,24
rdo_eco,hold_slack_ns,0.058601
rdo_eco,max_delays_ns,6.25
rdo_eco,period_ns,6.25
rdo_eco,power_mw,216.848
rdo_eco,setup_slack_ns,0.115569
rdo_eco,synth_cells,70209
rdo_eco,timed_endpoints,185250
rdo_eco,wire_length_um,8.61572e+06
