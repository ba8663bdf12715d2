name,figure,value
beckum_wcb,bench_drain_gbyte_s,27.2
beckum_wcb,bench_drain_latency_cycles,9
beckum_wcb,bench_ingress_gbyte_s,27.127
beckum_wcb,cell_area_um2,6181.19
beckum_wcb,core_area_um2,679371
beckum_wcb,die_area_um2,681730
beckum_wcb,excepted_endpoints,0
beckum_wcb,exceptions,2
beckum_wcb,hold_slack_ns,6.8e-05
beckum_wcb,period_ns,1.176
beckum_wcb,setup_slack_ns,0.005021
beckum_wcb,synth_cells,26647
beckum_wcb,timed_endpoints,32464
beckum_wcb,wire_length_um,1.90129e+06
wcb_partition,bench_drain_gbyte_s,27.2
wcb_partition,bench_drain_latency_cycles,9
wcb_partition,bench_ingress_gbyte_s,27.127
wcb_partition,cell_area_um2,8952.82
wcb_partition,core_area_um2,66657.4
wcb_partition,die_area_um2,67779.6
wcb_partition,excepted_endpoints,8
wcb_partition,exceptions,3
wcb_partition,hold_slack_ns,-0.059733
wcb_partition,period_ns,1.176
wcb_partition,power_mw,63.675
wcb_partition,setup_slack_ns,0.007743
wcb_partition,synth_cells,47512
wcb_partition,timed_endpoints,53806
wcb_partition,wire_length_um,917439
