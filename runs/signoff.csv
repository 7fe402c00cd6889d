name,figure,value
rsq_egress,bench_output_gbps,268.9
rsq_egress,cell_area_um2,4073.56
rsq_egress,core_area_um2,11420.3
rsq_egress,die_area_um2,11768.9
rsq_egress,excepted_endpoints,0
rsq_egress,exceptions,1
rsq_egress,hold_slack_ns,0.010377
rsq_egress,period_ns,0.952
rsq_egress,power_mw,50.1702
rsq_egress,setup_slack_ns,0.03554
rsq_egress,synth_cells,21052
rsq_egress,timed_endpoints,25294
rsq_egress,wire_length_um,191197
rsq_top,bench_latency_old_key_max,12
rsq_top,bench_latency_old_key_min,11
rsq_top,bench_latency_release_max,8
rsq_top,bench_latency_release_min,7
rsq_top,bench_output_gbps,268.9
rsq_top,cell_area_um2,9832.2
rsq_top,core_area_um2,154556
rsq_top,die_area_um2,154556
rsq_top,excepted_endpoints,80
rsq_top,exceptions,3
rsq_top,hold_slack_ns,0.006552
rsq_top,period_ns,0.952
rsq_top,power_mw,454.679
rsq_top,setup_slack_ns,0.028401
rsq_top,synth_cells,34675
rsq_top,timed_endpoints,63034
rsq_top,wire_length_um,1.53212e+06
