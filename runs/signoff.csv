name,figure,value
nancy_dam_reva,bench_latency_max_cycles,8
nancy_dam_reva,bench_submessages_per_kcycle,2000
nancy_dam_reva,cell_area_um2,6592.03
nancy_dam_reva,core_area_um2,22389.9
nancy_dam_reva,die_area_um2,23749.7
nancy_dam_reva,excepted_endpoints,678
nancy_dam_reva,exceptions,16
nancy_dam_reva,hold_slack_ns,0.009269
nancy_dam_reva,max_delays_ns,1.8
nancy_dam_reva,period_ns,1
nancy_dam_reva,power_mw,89.8336
nancy_dam_reva,setup_slack_ns,0.135945
nancy_dam_reva,synth_cells,33376
nancy_dam_reva,timed_endpoints,45182
nancy_dam_reva,wire_length_um,446266
nancy_dam_revb,bench_latency_max_cycles,8
nancy_dam_revb,bench_submessages_per_kcycle,2000
nancy_dam_revb,cell_area_um2,6583.51
nancy_dam_revb,core_area_um2,19577.9
nancy_dam_revb,die_area_um2,20875.9
nancy_dam_revb,excepted_endpoints,678
nancy_dam_revb,exceptions,16
nancy_dam_revb,hold_slack_ns,0.008397
nancy_dam_revb,max_delays_ns,1.8
nancy_dam_revb,period_ns,1
nancy_dam_revb,power_mw,89.8112
nancy_dam_revb,setup_slack_ns,0.127966
nancy_dam_revb,synth_cells,33376
nancy_dam_revb,timed_endpoints,45182
nancy_dam_revb,wire_length_um,442621
nancy_dam_revb_1100mhz,bench_latency_max_cycles,8
nancy_dam_revb_1100mhz,bench_submessages_per_kcycle,2000
nancy_dam_revb_1100mhz,cell_area_um2,6627.31
nancy_dam_revb_1100mhz,core_area_um2,19577.9
nancy_dam_revb_1100mhz,die_area_um2,20875.9
nancy_dam_revb_1100mhz,excepted_endpoints,678
nancy_dam_revb_1100mhz,exceptions,16
nancy_dam_revb_1100mhz,hold_slack_ns,0.009578
nancy_dam_revb_1100mhz,max_delays_ns,1.709
nancy_dam_revb_1100mhz,period_ns,0.909
nancy_dam_revb_1100mhz,power_mw,99.0133
nancy_dam_revb_1100mhz,setup_slack_ns,0.024811
nancy_dam_revb_1100mhz,synth_cells,33796
nancy_dam_revb_1100mhz,timed_endpoints,45182
nancy_dam_revb_1100mhz,wire_length_um,445326
nancy_dam_revb_base2,bench_latency_max_cycles,8
nancy_dam_revb_base2,bench_submessages_per_kcycle,2000
nancy_dam_revb_base2,cell_area_um2,6656.51
nancy_dam_revb_base2,core_area_um2,19577.9
nancy_dam_revb_base2,die_area_um2,20875.9
nancy_dam_revb_base2,excepted_endpoints,678
nancy_dam_revb_base2,exceptions,16
nancy_dam_revb_base2,hold_slack_ns,0.009447
nancy_dam_revb_base2,max_delays_ns,1.8
nancy_dam_revb_base2,period_ns,1
nancy_dam_revb_base2,power_mw,89.9234
nancy_dam_revb_base2,setup_slack_ns,0.122586
nancy_dam_revb_base2,synth_cells,33422
nancy_dam_revb_base2,timed_endpoints,45182
nancy_dam_revb_base2,wire_length_um,446789
nancy_dam_revb_base2_1100mhz,bench_latency_max_cycles,8
nancy_dam_revb_base2_1100mhz,bench_submessages_per_kcycle,2000
nancy_dam_revb_base2_1100mhz,cell_area_um2,6656.51
nancy_dam_revb_base2_1100mhz,core_area_um2,19577.9
nancy_dam_revb_base2_1100mhz,die_area_um2,20875.9
nancy_dam_revb_base2_1100mhz,excepted_endpoints,678
nancy_dam_revb_base2_1100mhz,exceptions,16
nancy_dam_revb_base2_1100mhz,hold_slack_ns,0.009447
nancy_dam_revb_base2_1100mhz,max_delays_ns,1.709
nancy_dam_revb_base2_1100mhz,period_ns,0.909
nancy_dam_revb_base2_1100mhz,power_mw,98.7328
nancy_dam_revb_base2_1100mhz,setup_slack_ns,0.031586
nancy_dam_revb_base2_1100mhz,synth_cells,33422
nancy_dam_revb_base2_1100mhz,timed_endpoints,45182
nancy_dam_revb_base2_1100mhz,wire_length_um,446789
nancy_dam_tag4k,bench_latency_max_cycles,8
nancy_dam_tag4k,bench_submessages_per_kcycle,2000
nancy_dam_tag4k,cell_area_um2,6905.82
nancy_dam_tag4k,core_area_um2,29668.6
nancy_dam_tag4k,die_area_um2,31230.9
nancy_dam_tag4k,excepted_endpoints,682
nancy_dam_tag4k,exceptions,16
nancy_dam_tag4k,hold_slack_ns,0.007303
nancy_dam_tag4k,max_delays_ns,1.8
nancy_dam_tag4k,period_ns,1
nancy_dam_tag4k,power_mw,129.841
nancy_dam_tag4k,setup_slack_ns,0.119999
nancy_dam_tag4k,synth_cells,34536
nancy_dam_tag4k,timed_endpoints,46930
nancy_dam_tag4k,wire_length_um,545458
nancy_dam_tag4k_low_power,bench_latency_max_cycles,8
nancy_dam_tag4k_low_power,bench_submessages_per_kcycle,2000
nancy_dam_tag4k_low_power,bench_workload_window_end_ns,94747
nancy_dam_tag4k_low_power,bench_workload_window_start_ns,93747
nancy_dam_tag4k_low_power,cell_area_um2,6801.05
nancy_dam_tag4k_low_power,core_area_um2,29668.6
nancy_dam_tag4k_low_power,die_area_um2,31230.9
nancy_dam_tag4k_low_power,excepted_endpoints,682
nancy_dam_tag4k_low_power,exceptions,16
nancy_dam_tag4k_low_power,hold_slack_ns,0.004886
nancy_dam_tag4k_low_power,max_delays_ns,1.8
nancy_dam_tag4k_low_power,period_ns,1
nancy_dam_tag4k_low_power,power_mw,125.304
nancy_dam_tag4k_low_power,setup_slack_ns,0.116016
nancy_dam_tag4k_low_power,synth_cells,34719
nancy_dam_tag4k_low_power,timed_endpoints,46974
nancy_dam_tag4k_low_power,wire_length_um,543030
