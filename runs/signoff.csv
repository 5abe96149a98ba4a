name,figure,value
loddon_ase,bench_cycles_per_detection,2591
loddon_ase,bench_steady_from_ns,151861
loddon_ase,bench_steady_to_ns,651404
loddon_ase,cell_area_um2,1.11474e+06
loddon_ase,core_area_um2,3.33254e+06
loddon_ase,die_area_um2,3.43924e+06
loddon_ase,excepted_endpoints,1456
loddon_ase,exceptions,16
loddon_ase,hold_slack_ns,0.092868
loddon_ase,max_delays_ns,7
loddon_ase,period_ns,7.14
loddon_ase,power_mw,117.023
loddon_ase,setup_slack_ns,0.152798
loddon_ase,synth_cells,91455
loddon_ase,timed_endpoints,37301
loddon_ase,wire_length_um,4.56212e+06
