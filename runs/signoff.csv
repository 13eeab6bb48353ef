name,figure,value
hca_tag_bank,bench_lines_da_in_per_kcycle,500
hca_tag_bank,bench_lines_da_out_per_kcycle,500
hca_tag_bank,bench_lines_fab_in_per_kcycle,500
hca_tag_bank,bench_lines_fab_out_per_kcycle,500
hca_tag_bank,bench_lookups_per_kcycle,3000
hca_tag_bank,bench_snoop_latency_max,6
hca_tag_bank,bench_snoops_per_kcycle,1000
hca_tag_bank,cell_area_um2,3323.86
hca_tag_bank,core_area_um2,12121.8
hca_tag_bank,die_area_um2,12672
hca_tag_bank,excepted_endpoints,0
hca_tag_bank,exceptions,1
hca_tag_bank,hold_slack_ns,0.005572
hca_tag_bank,period_ns,1.25
hca_tag_bank,power_mw,16.8926
hca_tag_bank,setup_slack_ns,0.035815
hca_tag_bank,synth_cells,22369
hca_tag_bank,timed_endpoints,17660
hca_tag_bank,wire_length_um,172941
