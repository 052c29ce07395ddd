name,figure,value
galop_ocu-func,bench_checks_per_cycle,8
galop_ocu-func,bench_peak_from_ns,3027.6
galop_ocu-func,bench_peak_to_ns,3358.7
galop_ocu-func,bench_shift_from_ns,2389.4
galop_ocu-func,bench_shift_to_ns,6389.4
galop_ocu-func,cell_area_um2,4224.64
galop_ocu-func,core_area_um2,156034
galop_ocu-func,die_area_um2,158259
galop_ocu-func,excepted_endpoints,258
galop_ocu-func,exceptions,17
galop_ocu-func,gchecks_per_s,9.60038
galop_ocu-func,hold_slack_ns,-0.662996
galop_ocu-func,max_delays_ns,5.8333
galop_ocu-func,period_ns,0.8333
galop_ocu-func,power_mw,236.735
galop_ocu-func,setup_slack_ns,0.009811
galop_ocu-func,synth_cells,14800
galop_ocu-func,timed_endpoints,42934
galop_ocu-func,wire_length_um,432750
ocu_part-func,bench_checks_per_cycle,1
ocu_part-func,bench_shift_from_ns,38.8
ocu_part-func,bench_shift_to_ns,30038.8
ocu_part-func,bench_workload_from_ns,898.8
ocu_part-func,bench_workload_to_ns,2650.2
ocu_part-func,cell_area_um2,5634.78
ocu_part-func,core_area_um2,14971.6
ocu_part-func,die_area_um2,15536
ocu_part-func,excepted_endpoints,0
ocu_part-func,exceptions,6
ocu_part-func,hold_slack_ns,0.007933
ocu_part-func,period_ns,0.8333
ocu_part-func,power_mw,28.2019
ocu_part-func,setup_slack_ns,0.006614
ocu_part-func,synth_cells,25079
ocu_part-func,timed_endpoints,50048
ocu_part-func,wire_length_um,290748
ocu_part-shift,bench_checks_per_cycle,1
ocu_part-shift,bench_shift_from_ns,38.8
ocu_part-shift,bench_shift_to_ns,30038.8
ocu_part-shift,bench_workload_from_ns,898.8
ocu_part-shift,bench_workload_to_ns,2650.2
ocu_part-shift,cell_area_um2,5634.78
ocu_part-shift,core_area_um2,14971.6
ocu_part-shift,die_area_um2,15536
ocu_part-shift,excepted_endpoints,0
ocu_part-shift,exceptions,6
ocu_part-shift,hold_slack_ns,0.007933
ocu_part-shift,period_ns,0.8333
ocu_part-shift,power_mw,10.1645
ocu_part-shift,setup_slack_ns,0.006614
ocu_part-shift,synth_cells,25079
ocu_part-shift,timed_endpoints,50048
ocu_part-shift,wire_length_um,290748
