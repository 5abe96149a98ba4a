name,figure,value
loddon_ase,bench_cycles_per_detection,2591
loddon_ase,bench_steady_from_ns,167861
loddon_ase,bench_steady_to_ns,667404
loddon_ase,cell_area_um2,1.10321e+06
loddon_ase,core_area_um2,3.33254e+06
loddon_ase,die_area_um2,3.43924e+06
loddon_ase,excepted_endpoints,1430
loddon_ase,exceptions,16
loddon_ase,hold_slack_ns,0.049849
loddon_ase,max_delays_ns,7
loddon_ase,period_ns,7.14
loddon_ase,power_mw,106.311
loddon_ase,setup_slack_ns,0.198908
loddon_ase,synth_cells,91616
loddon_ase,timed_endpoints,37188
loddon_ase,wire_length_um,4.46626e+06
