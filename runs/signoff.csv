name,figure,value
vitreous_dpd,bench_cycles,1.22258e+06
vitreous_dpd,bench_refresh_cycles,1.21424e+06
vitreous_dpd,cell_area_um2,19349.2
vitreous_dpd,core_area_um2,49944.9
vitreous_dpd,die_area_um2,52068.9
vitreous_dpd,excepted_endpoints,160
vitreous_dpd,exceptions,30
vitreous_dpd,hold_slack_ns,-0.228055
vitreous_dpd,max_delays_ns,7.12075
vitreous_dpd,period_ns,1.01725
vitreous_dpd,power_mw,114.604
vitreous_dpd,setup_slack_ns,-0.030411
vitreous_dpd,synth_cells,135321
vitreous_dpd,timed_endpoints,95398
vitreous_dpd,wire_length_um,752414
