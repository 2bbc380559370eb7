name,figure,value
dtc,bench_cycles,27028
dtc,bench_grant_latency_cycles,6
dtc,bench_grant_queued_latency_cycles,8
dtc,bench_header_recurrence_cycles,1
dtc,bench_line_gbps,42.0519
dtc,cell_area_um2,17738.2
dtc,core_area_um2,84390
dtc,die_area_um2,89781.5
dtc,excepted_endpoints,19492
dtc,exceptions,16
dtc,hold_slack_ns,-0.002639
dtc,max_delays_ns,12.8
dtc,period_ns,1
dtc,power_mw,103.92
dtc,setup_slack_ns,-0.002749
dtc,synth_cells,108212
dtc,timed_endpoints,154932
dtc,wire_length_um,1.3897e+06
dtc_eco,bench_cycles,28438
dtc_eco,bench_grant_latency_cycles,6
dtc_eco,bench_grant_queued_latency_cycles,9
dtc_eco,bench_header_recurrence_cycles,1
dtc_eco,bench_line_gbps,42.0519
dtc_eco,cell_area_um2,17819.9
dtc_eco,core_area_um2,84390
dtc_eco,die_area_um2,89781.5
dtc_eco,excepted_endpoints,19910
dtc_eco,exceptions,16
dtc_eco,hold_slack_ns,0.0061
dtc_eco,max_delays_ns,12.8
dtc_eco,period_ns,1
dtc_eco,power_mw,103.76
dtc_eco,setup_slack_ns,-0.002204
dtc_eco,synth_cells,108298
dtc_eco,timed_endpoints,155248
dtc_eco,wire_length_um,1.40674e+06
