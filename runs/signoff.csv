name,figure,value
nancy_dam_reva,bench_latency_max_cycles,8
nancy_dam_reva,bench_submessages_per_kcycle,2000
nancy_dam_reva,cell_area_um2,6713.9
nancy_dam_reva,core_area_um2,22426.8
nancy_dam_reva,die_area_um2,23788
nancy_dam_reva,excepted_endpoints,676
nancy_dam_reva,exceptions,16
nancy_dam_reva,hold_slack_ns,0.009529
nancy_dam_reva,max_delays_ns,1.8
nancy_dam_reva,period_ns,1
nancy_dam_reva,power_mw,89.9876
nancy_dam_reva,setup_slack_ns,0.137153
nancy_dam_reva,synth_cells,33426
nancy_dam_reva,timed_endpoints,45169
nancy_dam_reva,wire_length_um,455397
nancy_dam_reva_eco,bench_latency_max_cycles,8
nancy_dam_reva_eco,bench_submessages_per_kcycle,2000
nancy_dam_reva_eco,cell_area_um2,6714.29
nancy_dam_reva_eco,core_area_um2,22426.8
nancy_dam_reva_eco,die_area_um2,23788
nancy_dam_reva_eco,excepted_endpoints,676
nancy_dam_reva_eco,exceptions,16
nancy_dam_reva_eco,hold_slack_ns,0.009529
nancy_dam_reva_eco,max_delays_ns,1.8
nancy_dam_reva_eco,period_ns,1
nancy_dam_reva_eco,power_mw,90.0264
nancy_dam_reva_eco,setup_slack_ns,0.13715
nancy_dam_reva_eco,synth_cells,33415
nancy_dam_reva_eco,timed_endpoints,45169
nancy_dam_reva_eco,wire_length_um,455509
nancy_dam_revb,bench_latency_max_cycles,8
nancy_dam_revb,bench_submessages_per_kcycle,2000
nancy_dam_revb,cell_area_um2,6730.35
nancy_dam_revb,core_area_um2,19610.2
nancy_dam_revb,die_area_um2,20909.5
nancy_dam_revb,excepted_endpoints,676
nancy_dam_revb,exceptions,16
nancy_dam_revb,hold_slack_ns,0.009497
nancy_dam_revb,max_delays_ns,1.8
nancy_dam_revb,period_ns,1
nancy_dam_revb,power_mw,89.9799
nancy_dam_revb,setup_slack_ns,0.110159
nancy_dam_revb,synth_cells,33426
nancy_dam_revb,timed_endpoints,45169
nancy_dam_revb,wire_length_um,453895
nancy_dam_revb_1100mhz,bench_latency_max_cycles,8
nancy_dam_revb_1100mhz,bench_submessages_per_kcycle,2000
nancy_dam_revb_1100mhz,cell_area_um2,6511.05
nancy_dam_revb_1100mhz,core_area_um2,19610.2
nancy_dam_revb_1100mhz,die_area_um2,20909.5
nancy_dam_revb_1100mhz,excepted_endpoints,676
nancy_dam_revb_1100mhz,exceptions,16
nancy_dam_revb_1100mhz,hold_slack_ns,0.008264
nancy_dam_revb_1100mhz,max_delays_ns,1.709
nancy_dam_revb_1100mhz,period_ns,0.909
nancy_dam_revb_1100mhz,power_mw,98.6365
nancy_dam_revb_1100mhz,setup_slack_ns,0.015503
nancy_dam_revb_1100mhz,synth_cells,33413
nancy_dam_revb_1100mhz,timed_endpoints,45169
nancy_dam_revb_1100mhz,wire_length_um,442384
nancy_dam_revb_base2,bench_latency_max_cycles,8
nancy_dam_revb_base2,bench_submessages_per_kcycle,2000
nancy_dam_revb_base2,cell_area_um2,6631.64
nancy_dam_revb_base2,core_area_um2,19610.2
nancy_dam_revb_base2,die_area_um2,20909.5
nancy_dam_revb_base2,excepted_endpoints,676
nancy_dam_revb_base2,exceptions,16
nancy_dam_revb_base2,hold_slack_ns,0.004751
nancy_dam_revb_base2,max_delays_ns,1.8
nancy_dam_revb_base2,period_ns,1
nancy_dam_revb_base2,power_mw,89.8257
nancy_dam_revb_base2,setup_slack_ns,0.135052
nancy_dam_revb_base2,synth_cells,33413
nancy_dam_revb_base2,timed_endpoints,45169
nancy_dam_revb_base2,wire_length_um,445926
nancy_dam_revb_base2_1100mhz,bench_latency_max_cycles,8
nancy_dam_revb_base2_1100mhz,bench_submessages_per_kcycle,2000
nancy_dam_revb_base2_1100mhz,cell_area_um2,6631.64
nancy_dam_revb_base2_1100mhz,core_area_um2,19610.2
nancy_dam_revb_base2_1100mhz,die_area_um2,20909.5
nancy_dam_revb_base2_1100mhz,excepted_endpoints,676
nancy_dam_revb_base2_1100mhz,exceptions,16
nancy_dam_revb_base2_1100mhz,hold_slack_ns,0.004751
nancy_dam_revb_base2_1100mhz,max_delays_ns,1.709
nancy_dam_revb_base2_1100mhz,period_ns,0.909
nancy_dam_revb_base2_1100mhz,power_mw,98.6053
nancy_dam_revb_base2_1100mhz,setup_slack_ns,0.044052
nancy_dam_revb_base2_1100mhz,synth_cells,33413
nancy_dam_revb_base2_1100mhz,timed_endpoints,45169
nancy_dam_revb_base2_1100mhz,wire_length_um,445926
nancy_dam_revb_base2_eco,bench_latency_max_cycles,8
nancy_dam_revb_base2_eco,bench_submessages_per_kcycle,2000
nancy_dam_revb_base2_eco,cell_area_um2,6631.64
nancy_dam_revb_base2_eco,core_area_um2,19610.2
nancy_dam_revb_base2_eco,die_area_um2,20909.5
nancy_dam_revb_base2_eco,excepted_endpoints,676
nancy_dam_revb_base2_eco,exceptions,16
nancy_dam_revb_base2_eco,hold_slack_ns,0.004766
nancy_dam_revb_base2_eco,max_delays_ns,1.8
nancy_dam_revb_base2_eco,period_ns,1
nancy_dam_revb_base2_eco,power_mw,89.782
nancy_dam_revb_base2_eco,setup_slack_ns,0.10703
nancy_dam_revb_base2_eco,synth_cells,33516
nancy_dam_revb_base2_eco,timed_endpoints,45169
nancy_dam_revb_base2_eco,wire_length_um,446465
nancy_dam_revb_base2_eco_1100mhz,bench_latency_max_cycles,8
nancy_dam_revb_base2_eco_1100mhz,bench_submessages_per_kcycle,2000
nancy_dam_revb_base2_eco_1100mhz,cell_area_um2,6631.64
nancy_dam_revb_base2_eco_1100mhz,core_area_um2,19610.2
nancy_dam_revb_base2_eco_1100mhz,die_area_um2,20909.5
nancy_dam_revb_base2_eco_1100mhz,excepted_endpoints,676
nancy_dam_revb_base2_eco_1100mhz,exceptions,16
nancy_dam_revb_base2_eco_1100mhz,hold_slack_ns,0.004766
nancy_dam_revb_base2_eco_1100mhz,max_delays_ns,1.709
nancy_dam_revb_base2_eco_1100mhz,period_ns,0.909
nancy_dam_revb_base2_eco_1100mhz,power_mw,98.5785
nancy_dam_revb_base2_eco_1100mhz,setup_slack_ns,0.01603
nancy_dam_revb_base2_eco_1100mhz,synth_cells,33516
nancy_dam_revb_base2_eco_1100mhz,timed_endpoints,45169
nancy_dam_revb_base2_eco_1100mhz,wire_length_um,446465
nancy_dam_revb_eco,bench_latency_max_cycles,8
nancy_dam_revb_eco,bench_submessages_per_kcycle,2000
nancy_dam_revb_eco,cell_area_um2,6730.75
nancy_dam_revb_eco,core_area_um2,19610.2
nancy_dam_revb_eco,die_area_um2,20909.5
nancy_dam_revb_eco,excepted_endpoints,676
nancy_dam_revb_eco,exceptions,16
nancy_dam_revb_eco,hold_slack_ns,0.009497
nancy_dam_revb_eco,max_delays_ns,1.8
nancy_dam_revb_eco,period_ns,1
nancy_dam_revb_eco,power_mw,90.0187
nancy_dam_revb_eco,setup_slack_ns,0.109955
nancy_dam_revb_eco,synth_cells,33415
nancy_dam_revb_eco,timed_endpoints,45169
nancy_dam_revb_eco,wire_length_um,454063
nancy_dam_tag4k,bench_latency_max_cycles,8
nancy_dam_tag4k,bench_submessages_per_kcycle,2000
nancy_dam_tag4k,cell_area_um2,6825.99
nancy_dam_tag4k,core_area_um2,29668.6
nancy_dam_tag4k,die_area_um2,31230.9
nancy_dam_tag4k,excepted_endpoints,680
nancy_dam_tag4k,exceptions,16
nancy_dam_tag4k,hold_slack_ns,0.010053
nancy_dam_tag4k,max_delays_ns,1.8
nancy_dam_tag4k,period_ns,1
nancy_dam_tag4k,power_mw,129.899
nancy_dam_tag4k,setup_slack_ns,0.141316
nancy_dam_tag4k,synth_cells,34610
nancy_dam_tag4k,timed_endpoints,46917
nancy_dam_tag4k,wire_length_um,538415
nancy_dam_tag4k_low_power,bench_latency_max_cycles,8
nancy_dam_tag4k_low_power,bench_submessages_per_kcycle,2000
nancy_dam_tag4k_low_power,bench_workload_window_end_ns,94747
nancy_dam_tag4k_low_power,bench_workload_window_start_ns,93747
nancy_dam_tag4k_low_power,cell_area_um2,6771.4
nancy_dam_tag4k_low_power,core_area_um2,29668.6
nancy_dam_tag4k_low_power,die_area_um2,31230.9
nancy_dam_tag4k_low_power,excepted_endpoints,680
nancy_dam_tag4k_low_power,exceptions,16
nancy_dam_tag4k_low_power,hold_slack_ns,0.002891
nancy_dam_tag4k_low_power,max_delays_ns,1.8
nancy_dam_tag4k_low_power,period_ns,1
nancy_dam_tag4k_low_power,power_mw,124.85
nancy_dam_tag4k_low_power,setup_slack_ns,0.12806
nancy_dam_tag4k_low_power,synth_cells,34692
nancy_dam_tag4k_low_power,timed_endpoints,46961
nancy_dam_tag4k_low_power,wire_length_um,540317
