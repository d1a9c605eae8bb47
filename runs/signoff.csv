name,figure,value
ilminster_corr-base,bench_block_cycles,4987
ilminster_corr-base,cell_area_um2,1.29393e+06
ilminster_corr-base,core_area_um2,4.49453e+06
ilminster_corr-base,die_area_um2,4.54231e+06
ilminster_corr-base,excepted_endpoints,28584
ilminster_corr-base,exceptions,11
ilminster_corr-base,hold_slack_ns,0.086511
ilminster_corr-base,max_delays_ns,9.62
ilminster_corr-base,period_ns,9.62
ilminster_corr-base,power_mw,229.572
ilminster_corr-base,setup_slack_ns,0.471589
ilminster_corr-base,synth_cells,88979
ilminster_corr-base,timed_endpoints,118129
ilminster_corr-base,wire_length_um,5.44765e+06
ilminster_corr-eco1,bench_block_cycles,4987
ilminster_corr-eco1,cell_area_um2,1.29564e+06
ilminster_corr-eco1,core_area_um2,4.49453e+06
ilminster_corr-eco1,die_area_um2,4.54231e+06
ilminster_corr-eco1,excepted_endpoints,28584
ilminster_corr-eco1,exceptions,11
ilminster_corr-eco1,hold_slack_ns,0.086508
ilminster_corr-eco1,max_delays_ns,9.62
ilminster_corr-eco1,period_ns,9.62
ilminster_corr-eco1,power_mw,229.589
ilminster_corr-eco1,setup_slack_ns,0.427682
ilminster_corr-eco1,synth_cells,89132
ilminster_corr-eco1,timed_endpoints,118129
ilminster_corr-eco1,wire_length_um,5.4624e+06
ilminster_corr-eco2,bench_block_cycles,4987
ilminster_corr-eco2,cell_area_um2,1.29719e+06
ilminster_corr-eco2,core_area_um2,4.49453e+06
ilminster_corr-eco2,die_area_um2,4.54231e+06
ilminster_corr-eco2,excepted_endpoints,28602
ilminster_corr-eco2,exceptions,11
ilminster_corr-eco2,hold_slack_ns,0.086402
ilminster_corr-eco2,max_delays_ns,9.62
ilminster_corr-eco2,period_ns,9.62
ilminster_corr-eco2,power_mw,229.734
ilminster_corr-eco2,setup_slack_ns,0.25262
ilminster_corr-eco2,synth_cells,89506
ilminster_corr-eco2,timed_endpoints,118183
ilminster_corr-eco2,wire_length_um,5.50109e+06
ilminster_corr-lp,bench_block_cycles,4987
ilminster_corr-lp,cell_area_um2,1.07052e+06
ilminster_corr-lp,core_area_um2,4.49453e+06
ilminster_corr-lp,die_area_um2,4.54231e+06
ilminster_corr-lp,excepted_endpoints,23564
ilminster_corr-lp,exceptions,11
ilminster_corr-lp,hold_slack_ns,0.076299
ilminster_corr-lp,max_delays_ns,9.62
ilminster_corr-lp,period_ns,9.62
ilminster_corr-lp,power_mw,113.286
ilminster_corr-lp,setup_slack_ns,0.405997
ilminster_corr-lp,synth_cells,68336
ilminster_corr-lp,timed_endpoints,103624
ilminster_corr-lp,wire_length_um,4.55149e+06
