name,figure,value
dce,bench_cycles_per_pixel,32
dce,bench_steady_from_ns,263.6
dce,bench_steady_to_ns,8054.8
dce,cell_area_um2,9641.78
dce,core_area_um2,28611.2
dce,die_area_um2,30103
dce,excepted_endpoints,128
dce,exceptions,14
dce,hold_slack_ns,0.00441
dce,max_delays_ns,0.943
dce,period_ns,0.943
dce,power_mw,53.8567
dce,setup_slack_ns,0.015334
dce,synth_cells,70502
dce,timed_endpoints,31082
dce,wire_length_um,395740
dce_abort,bench_cycles_per_pixel,32
dce_abort,bench_steady_from_ns,263.6
dce_abort,bench_steady_to_ns,8054.8
dce_abort,cell_area_um2,9645.59
dce_abort,core_area_um2,28611.2
dce_abort,die_area_um2,30103
dce_abort,excepted_endpoints,128
dce_abort,exceptions,14
dce_abort,hold_slack_ns,0.00441
dce_abort,max_delays_ns,0.943
dce_abort,period_ns,0.943
dce_abort,power_mw,53.8575
dce_abort,setup_slack_ns,0.015334
dce_abort,synth_cells,70521
dce_abort,timed_endpoints,31090
dce_abort,wire_length_um,395933
dce_size,bench_cycles_per_pixel,32
dce_size,bench_steady_from_ns,263.6
dce_size,bench_steady_to_ns,8054.8
dce_size,cell_area_um2,9669.35
dce_size,core_area_um2,28611.2
dce_size,die_area_um2,30103
dce_size,excepted_endpoints,136
dce_size,exceptions,14
dce_size,hold_slack_ns,0.004407
dce_size,max_delays_ns,0.943
dce_size,period_ns,0.943
dce_size,power_mw,53.8708
dce_size,setup_slack_ns,0.015334
dce_size,synth_cells,70635
dce_size,timed_endpoints,31190
dce_size,wire_length_um,396930
dce_start,bench_cycles_per_pixel,32
dce_start,bench_steady_from_ns,263.6
dce_start,bench_steady_to_ns,8054.8
dce_start,cell_area_um2,9650.9
dce_start,core_area_um2,28611.2
dce_start,die_area_um2,30103
dce_start,excepted_endpoints,136
dce_start,exceptions,14
dce_start,hold_slack_ns,0.004407
dce_start,max_delays_ns,0.943
dce_start,period_ns,0.943
dce_start,power_mw,53.8641
dce_start,setup_slack_ns,0.015334
dce_start,synth_cells,70581
dce_start,timed_endpoints,31110
dce_start,wire_length_um,396216
