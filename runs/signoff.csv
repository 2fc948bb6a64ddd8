name,figure,value
vitreous_dpd,bench_cycles,1.22258e+06
vitreous_dpd,bench_refresh_cycles,1.21424e+06
vitreous_dpd,cell_area_um2,19223.8
vitreous_dpd,core_area_um2,49944.9
vitreous_dpd,die_area_um2,52068.9
vitreous_dpd,excepted_endpoints,160
vitreous_dpd,exceptions,22
vitreous_dpd,hold_slack_ns,-0.219711
vitreous_dpd,max_delays_ns,7.12075
vitreous_dpd,period_ns,1.01725
vitreous_dpd,power_mw,114.489
vitreous_dpd,setup_slack_ns,-0.028426
vitreous_dpd,synth_cells,135321
vitreous_dpd,timed_endpoints,95398
vitreous_dpd,wire_length_um,748478
