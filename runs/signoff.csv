name,figure,value
teq_chip,bench_cycles,360245
teq_chip,bench_iteration_cycles,9226
teq_chip,bench_iterations,5
teq_chip,bench_latency_cycles,46376
teq_chip,bench_peak_end_ns,2.55266e+06
teq_chip,bench_peak_start_ns,2.15227e+06
teq_chip,cell_area_um2,1.6454e+06
teq_chip,core_area_um2,5.46855e+06
teq_chip,die_area_um2,9.64064e+06
teq_chip,excepted_endpoints,1762
teq_chip,exceptions,36
teq_chip,hold_slack_ns,0.084257
teq_chip,max_delays_ns,178.888
teq_chip,multicycles,6
teq_chip,period_ns,8.68
teq_chip,power_mw,45.5313
teq_chip,setup_slack_ns,0.394583
teq_chip,synth_cells,164078
teq_chip,timed_endpoints,133129
teq_chip,wire_length_um,5.23478e+06
teq_chip_rev1,bench_cycles,360245
teq_chip_rev1,bench_iteration_cycles,9226
teq_chip_rev1,bench_iterations,5
teq_chip_rev1,bench_latency_cycles,46376
teq_chip_rev1,bench_peak_end_ns,2.55266e+06
teq_chip_rev1,bench_peak_start_ns,2.15227e+06
teq_chip_rev1,cell_area_um2,1.63168e+06
teq_chip_rev1,core_area_um2,5.44963e+06
teq_chip_rev1,die_area_um2,9.61556e+06
teq_chip_rev1,excepted_endpoints,1778
teq_chip_rev1,exceptions,36
teq_chip_rev1,hold_slack_ns,0.093738
teq_chip_rev1,max_delays_ns,178.888
teq_chip_rev1,multicycles,6
teq_chip_rev1,period_ns,8.68
teq_chip_rev1,power_mw,45.2721
teq_chip_rev1,setup_slack_ns,0.469218
teq_chip_rev1,synth_cells,161367
teq_chip_rev1,timed_endpoints,132099
teq_chip_rev1,wire_length_um,5.19459e+06
