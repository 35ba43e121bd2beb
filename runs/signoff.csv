name,figure,value
teq_chip,cell_area_um2,1.56756e+06
teq_chip,core_area_um2,5.32802e+06
teq_chip,die_area_um2,9.45361e+06
teq_chip,hold_slack_ns,-0.128634
teq_chip,period_ns,8.68
teq_chip,power_mw,64.9365
teq_chip,setup_slack_ns,-2.47478
teq_chip,synth_cells,165048
teq_chip,wire_length_um,5.08969e+06
