name,figure,value
vitreous_dpd,bench_cycles,1.22258e+06
vitreous_dpd,bench_refresh_cycles,1.21424e+06
vitreous_dpd,cell_area_um2,19023.4
vitreous_dpd,core_area_um2,49944.9
vitreous_dpd,die_area_um2,52068.9
vitreous_dpd,excepted_endpoints,192
vitreous_dpd,exceptions,24
vitreous_dpd,hold_slack_ns,-0.002463
vitreous_dpd,max_delays_ns,7.12075
vitreous_dpd,period_ns,1.01725
vitreous_dpd,power_mw,112.735
vitreous_dpd,setup_slack_ns,0.009088
vitreous_dpd,synth_cells,139423
vitreous_dpd,timed_endpoints,100210
vitreous_dpd,wire_length_um,791177
