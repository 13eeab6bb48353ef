name,figure,value
hca_bus_if,bench_lines_da_in_per_kcycle,500
hca_bus_if,bench_lines_da_out_per_kcycle,500
hca_bus_if,bench_lines_fab_in_per_kcycle,500
hca_bus_if,bench_lines_fab_out_per_kcycle,500
hca_bus_if,bench_lookups_per_kcycle,3000
hca_bus_if,bench_snoop_latency_max,6
hca_bus_if,bench_snoops_per_kcycle,1000
hca_bus_if,cell_area_um2,6957.98
hca_bus_if,core_area_um2,19799.1
hca_bus_if,die_area_um2,20460
hca_bus_if,excepted_endpoints,0
hca_bus_if,exceptions,1
hca_bus_if,hold_slack_ns,0.005166
hca_bus_if,period_ns,1.25
hca_bus_if,power_mw,21.3825
hca_bus_if,setup_slack_ns,0.019377
hca_bus_if,synth_cells,38239
hca_bus_if,timed_endpoints,47461
hca_bus_if,wire_length_um,553382
hca_bus_if_revb,bench_lines_da_in_per_kcycle,500
hca_bus_if_revb,bench_lines_da_out_per_kcycle,500
hca_bus_if_revb,bench_lines_fab_in_per_kcycle,500
hca_bus_if_revb,bench_lines_fab_out_per_kcycle,500
hca_bus_if_revb,bench_lookups_per_kcycle,3000
hca_bus_if_revb,bench_snoop_latency_max,6
hca_bus_if_revb,bench_snoops_per_kcycle,1000
hca_bus_if_revb,cell_area_um2,6936.11
hca_bus_if_revb,core_area_um2,17370
hca_bus_if_revb,die_area_um2,18004.8
hca_bus_if_revb,excepted_endpoints,0
hca_bus_if_revb,exceptions,1
hca_bus_if_revb,hold_slack_ns,0.003005
hca_bus_if_revb,period_ns,1.25
hca_bus_if_revb,power_mw,20.7763
hca_bus_if_revb,setup_slack_ns,0.006318
hca_bus_if_revb,synth_cells,38239
hca_bus_if_revb,timed_endpoints,47443
hca_bus_if_revb,wire_length_um,476313
hca_tag_bank,bench_lines_da_in_per_kcycle,500
hca_tag_bank,bench_lines_da_out_per_kcycle,500
hca_tag_bank,bench_lines_fab_in_per_kcycle,500
hca_tag_bank,bench_lines_fab_out_per_kcycle,500
hca_tag_bank,bench_lookups_per_kcycle,3000
hca_tag_bank,bench_snoop_latency_max,6
hca_tag_bank,bench_snoops_per_kcycle,1000
hca_tag_bank,cell_area_um2,3330.13
hca_tag_bank,core_area_um2,11081.2
hca_tag_bank,die_area_um2,11616
hca_tag_bank,excepted_endpoints,0
hca_tag_bank,exceptions,1
hca_tag_bank,hold_slack_ns,0.007314
hca_tag_bank,period_ns,1.25
hca_tag_bank,power_mw,16.9285
hca_tag_bank,setup_slack_ns,0.011578
hca_tag_bank,synth_cells,22392
hca_tag_bank,timed_endpoints,17711
hca_tag_bank,wire_length_um,174659
hca_top,bench_lines_da_in_per_kcycle,500
hca_top,bench_lines_da_out_per_kcycle,500
hca_top,bench_lines_fab_in_per_kcycle,500
hca_top,bench_lines_fab_out_per_kcycle,500
hca_top,bench_lookups_per_kcycle,3000
hca_top,bench_snoop_latency_max,6
hca_top,bench_snoops_per_kcycle,1000
hca_top,cell_area_um2,4165.33
hca_top,core_area_um2,90734.7
hca_top,die_area_um2,91520
hca_top,excepted_endpoints,0
hca_top,exceptions,3
hca_top,hold_slack_ns,0.009022
hca_top,period_ns,1.25
hca_top,power_mw,100.347
hca_top,setup_slack_ns,0.031715
hca_top,synth_cells,23379
hca_top,timed_endpoints,25292
hca_top,wire_length_um,389953
hca_top_revb,bench_lines_da_in_per_kcycle,500
hca_top_revb,bench_lines_da_out_per_kcycle,500
hca_top_revb,bench_lines_fab_in_per_kcycle,500
hca_top_revb,bench_lines_fab_out_per_kcycle,500
hca_top_revb,bench_lookups_per_kcycle,3000
hca_top_revb,bench_snoop_latency_max,6
hca_top_revb,bench_snoops_per_kcycle,1000
hca_top_revb,cell_area_um2,4192.04
hca_top_revb,core_area_um2,87853.1
hca_top_revb,die_area_um2,88616
hca_top_revb,excepted_endpoints,0
hca_top_revb,exceptions,3
hca_top_revb,hold_slack_ns,0.009684
hca_top_revb,period_ns,1.25
hca_top_revb,power_mw,99.8357
hca_top_revb,setup_slack_ns,0.046384
hca_top_revb,synth_cells,23379
hca_top_revb,timed_endpoints,25292
hca_top_revb,wire_length_um,397528
