name,figure,value
ilminster_corr-base,bench_block_cycles,4987
ilminster_corr-base,cell_area_um2,1.17213e+06
ilminster_corr-base,core_area_um2,4.49453e+06
ilminster_corr-base,die_area_um2,4.54231e+06
ilminster_corr-base,excepted_endpoints,23604
ilminster_corr-base,exceptions,11
ilminster_corr-base,hold_slack_ns,0.077096
ilminster_corr-base,max_delays_ns,9.62
ilminster_corr-base,period_ns,9.62
ilminster_corr-base,power_mw,220.658
ilminster_corr-base,setup_slack_ns,0.273884
ilminster_corr-base,synth_cells,81658
ilminster_corr-base,timed_endpoints,103179
ilminster_corr-base,wire_length_um,4.9868e+06
ilminster_corr-eco1,bench_block_cycles,4987
ilminster_corr-eco1,cell_area_um2,1.17366e+06
ilminster_corr-eco1,core_area_um2,4.49453e+06
ilminster_corr-eco1,die_area_um2,4.54231e+06
ilminster_corr-eco1,excepted_endpoints,23604
ilminster_corr-eco1,exceptions,11
ilminster_corr-eco1,hold_slack_ns,0.077096
ilminster_corr-eco1,max_delays_ns,9.62
ilminster_corr-eco1,period_ns,9.62
ilminster_corr-eco1,power_mw,220.672
ilminster_corr-eco1,setup_slack_ns,0.273594
ilminster_corr-eco1,synth_cells,82095
ilminster_corr-eco1,timed_endpoints,103179
ilminster_corr-eco1,wire_length_um,4.99847e+06
ilminster_corr-eco2,bench_block_cycles,4987
ilminster_corr-eco2,cell_area_um2,1.17503e+06
ilminster_corr-eco2,core_area_um2,4.49453e+06
ilminster_corr-eco2,die_area_um2,4.54231e+06
ilminster_corr-eco2,excepted_endpoints,23622
ilminster_corr-eco2,exceptions,11
ilminster_corr-eco2,hold_slack_ns,0.078157
ilminster_corr-eco2,max_delays_ns,9.62
ilminster_corr-eco2,period_ns,9.62
ilminster_corr-eco2,power_mw,220.811
ilminster_corr-eco2,setup_slack_ns,0.199035
ilminster_corr-eco2,synth_cells,82040
ilminster_corr-eco2,timed_endpoints,103233
ilminster_corr-eco2,wire_length_um,5.03747e+06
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
