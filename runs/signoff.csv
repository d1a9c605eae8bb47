name,figure,value
ilminster_corr-base,bench_block_cycles,4987
ilminster_corr-base,cell_area_um2,1.18011e+06
ilminster_corr-base,core_area_um2,4.49453e+06
ilminster_corr-base,die_area_um2,4.54231e+06
ilminster_corr-base,excepted_endpoints,13492
ilminster_corr-base,exceptions,11
ilminster_corr-base,hold_slack_ns,0.09064
ilminster_corr-base,max_delays_ns,9.62
ilminster_corr-base,period_ns,9.62
ilminster_corr-base,power_mw,195.721
ilminster_corr-base,setup_slack_ns,0.40012
ilminster_corr-base,synth_cells,78820
ilminster_corr-base,timed_endpoints,103261
ilminster_corr-base,wire_length_um,4.85401e+06
ilminster_corr-eco1,bench_block_cycles,4987
ilminster_corr-eco1,cell_area_um2,1.18173e+06
ilminster_corr-eco1,core_area_um2,4.49453e+06
ilminster_corr-eco1,die_area_um2,4.54231e+06
ilminster_corr-eco1,excepted_endpoints,13492
ilminster_corr-eco1,exceptions,11
ilminster_corr-eco1,hold_slack_ns,0.09064
ilminster_corr-eco1,max_delays_ns,9.62
ilminster_corr-eco1,period_ns,9.62
ilminster_corr-eco1,power_mw,195.739
ilminster_corr-eco1,setup_slack_ns,0.382437
ilminster_corr-eco1,synth_cells,78487
ilminster_corr-eco1,timed_endpoints,103261
ilminster_corr-eco1,wire_length_um,4.8702e+06
ilminster_corr-eco2,bench_block_cycles,4987
ilminster_corr-eco2,cell_area_um2,1.18333e+06
ilminster_corr-eco2,core_area_um2,4.49453e+06
ilminster_corr-eco2,die_area_um2,4.54231e+06
ilminster_corr-eco2,excepted_endpoints,13510
ilminster_corr-eco2,exceptions,11
ilminster_corr-eco2,hold_slack_ns,0.091026
ilminster_corr-eco2,max_delays_ns,9.62
ilminster_corr-eco2,period_ns,9.62
ilminster_corr-eco2,power_mw,195.872
ilminster_corr-eco2,setup_slack_ns,0.222335
ilminster_corr-eco2,synth_cells,77708
ilminster_corr-eco2,timed_endpoints,103315
ilminster_corr-eco2,wire_length_um,4.90805e+06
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
