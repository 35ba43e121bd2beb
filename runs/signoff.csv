name,figure,value
teq_chip,cell_area_um2,1.65855e+06
teq_chip,core_area_um2,5.50348e+06
teq_chip,die_area_um2,9.68683e+06
teq_chip,hold_slack_ns,-0.375205
teq_chip,period_ns,8.68
teq_chip,power_mw,76.1479
teq_chip,setup_slack_ns,-0.241763
teq_chip,synth_cells,170469
teq_chip,wire_length_um,5.21682e+06
