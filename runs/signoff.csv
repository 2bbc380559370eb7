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
