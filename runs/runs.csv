run,stage_reached,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,record
synth_b2,synth,,,,,,1659945,synth_butterflies.rst
synth_b1,synth,,,,,,1541500,synth_butterflies.rst
pdn_spine_straps,scan,,,,,,,pdn_spine_straps.rst
place_no_repair,place,-7.58,-10216.9,-0.63,0,,1865151,place_trial.rst
place_full_repair,pdn,,,,,,,place_trial.rst
place_bounded_repair,place,-1.64,-876.0,-0.63,0,,1888170,place_trial.rst
check_flipped_macro,place,,,,,,,floorplan_check.rst
check_planted_faults,place,,,,,,,flow_checks.rst
place_first_floorplan,place,-1.07,-276.1,-0.60,0,,1870224,place_floorplan.rst
cts_gated_branches,cts,-2.986,-212.4,0.049,,,1961031,cts_gated_branches.rst
route_first_full,global_route,-3.693,,0.031,0,,,route_first_full.rst
route_first_full,detail_route,-2.712,-204.0,-0.140,0,0,1962709,route_first_full.rst
synth_hierarchical,synth,,,,,,,synth_settings.rst
place_abc_delay_script,place,-5.78,-634.8,,,,1698717,synth_settings.rst
place_abc_area_script,place,-1.03,-202.6,,,,1681241,synth_settings.rst
place_fence_region,place,,,,,,,place_fence.rst
place_fence_moved,place,,,,,,,place_fence.rst
place_new_rtl_tenth,place,-0.35,-5.8,-0.60,0,,1923542,place_closure.rst
place_new_rtl_tenth_td,place,-0.29,-17.1,-0.60,0,,1899094,place_closure.rst
place_new_rtl_full,place,-0.13,-0.40,-0.60,0,,1923037,place_closure.rst
place_new_rtl_full_td,place,-0.14,-1.76,-0.60,0,,1899127,place_closure.rst
pdn_first_grid_trial,place,,,,0,,,pdn_tap_straps.rst
pdn_tap_straps_trial,place,,,,,,,pdn_tap_straps.rst
pdn_tap_straps_flow,place,,,,0,,,pdn_tap_straps.rst
pdn_tap_straps_placed,place,,,,0,,,pdn_tap_straps.rst
cts_committed_closure_place,cts,-1.079,-4.04,0.050,,,1984122,cts_balanced_gates.rst
cts_balanced_gates,cts,-0.221,-0.29,0.050,,,1980454,cts_balanced_gates.rst
cts_balanced_gates,global_route,-0.344,,0.010,0,,,cts_balanced_gates.rst
cts_leaf_repeaters,cts,-0.242,-0.34,0.048,,,1982762,cts_balanced_gates.rst
cts_leaf_repeaters,global_route,-0.800,-20.19,-0.056,0,,,cts_balanced_gates.rst
signoff_trial,signoff,-3.09,-432,-0.117,0,160152,,signoff_trial.rst
final_010702d,signoff,-2.226,-116.1,-0.005,0,0,1984414,final_run.rst
place_rebuild_lef_vias,place,-0.13,-0.40,-0.60,0,,1923037,route_parasitics.rst
place_butterfly_rotation,place,,,,,,,route_parasitics.rst
route_grt_incremental_repair,global_route,,,,,,,route_parasitics.rst
route_grt_light,cts,-0.038,-0.04,0.050,,,,route_parasitics.rst
route_grt_light,global_route,-0.642,-27.24,0.032,0,,,route_parasitics.rst
route_grt_light,detail_route,-2.546,-95.57,-0.018,0,0,,route_parasitics.rst
route_grt_light,eco,-1.602,-63.82,0.026,0,0,1987528,route_parasitics.rst
route_cts_margin,cts,0.117,0.0,0.050,,,,route_parasitics.rst
route_cts_margin,global_route,-0.555,-8.04,-0.011,0,,,route_parasitics.rst
route_cts_margin,detail_route,-2.359,-73.11,-0.021,0,0,,route_parasitics.rst
route_cts_margin,eco,-1.951,-515.49,0.041,0,0,,route_parasitics.rst
eco_hybrid_1,eco,-0.920,-6.23,0.020,0,0,,eco_rounds.rst
eco_chains,eco,-1.489,-10.20,-0.030,0,0,,eco_rounds.rst
eco_chains_round2_test,eco,-4.375,-17.41,-0.009,0,0,,eco_rounds.rst
eco_long_wires_round1,eco,-1.102,-4.06,0.023,0,0,,eco_rounds.rst
eco_long_wires_round2,eco,-0.708,-1.61,-0.049,0,0,,eco_rounds.rst
eco_incremental_test_round3,eco,0.023,0.00,0.039,0,0,,eco_rounds.rst
eco_incremental_test_round4,eco,0.049,0.00,0.043,0,0,,eco_rounds.rst
eco_incremental_round3,eco,0.043,0.00,0.030,0,0,,eco_rounds.rst
eco_incremental_round4,eco,-0.127,-0.24,0.052,0,0,,eco_rounds.rst
eco_sizing_round5_run1,eco,0.137,0.00,0.056,0,0,1999910,eco_rounds.rst
eco_sizing_round5_run2,eco,0.095,0.00,0.056,0,0,2000131,eco_rounds.rst
eco_antenna_round6_run1,eco,0.175,0.00,0.052,0,0,2000378,eco_rounds.rst
eco_antenna_round6_run2,eco,0.199,0.00,0.050,0,0,2000443,eco_rounds.rst
drc_extra_rules_aaedc8d,drc,,,,,0,,drc_extra_rules.rst
signoff_aaedc8d,signoff,0.199,0.00,0.050,0,0,2000443,eco_rounds.rst
clean_8286fd4,detail_route,-2.546,-95.57,-0.018,0,0,,clean_run.rst
clean_8286fd4_eco1,eco,-1.102,-4.06,0.023,0,0,,clean_run.rst
preview_round6_0a28303,signoff,0.191,0.00,0.057,0,0,2002179,clean_run.rst
clean_8286fd4_eco2,eco,-0.708,-1.61,-0.049,0,0,,clean_run.rst
clean_8286fd4_eco3,eco,0.043,0.00,0.030,0,0,,clean_run.rst
drc_extra_rules_preview_round6,drc,,,,,0,,drc_extra_rules.rst
clean_8286fd4_eco4,eco,-0.127,-0.24,0.052,0,0,,clean_run.rst
clean_8286fd4_eco5,eco,0.095,0.00,0.056,0,0,,clean_run.rst
clean_8286fd4_eco6,eco,0.191,0.00,0.057,0,0,,clean_run.rst
clean_8286fd4,signoff,0.191,0.00,0.057,0,0,2002179,clean_run.rst
release_8286fd4,signoff,0.191,0.00,0.057,0,0,2002179,release_run.rst
drc_extra_rules_8286fd4,drc,,,,,0,,drc_extra_rules.rst
eco1_first_3b7f35c,signoff,0.094,0.00,0.042,0,0,2004495,eco1.rst
r11_w80_global_route_d9faeb2,global_route,-1.787,-38.08,0.018,0,,,release_1_1.rst
r11_w80_detail_route_d9faeb2,detail_route,-3.750,-215.65,0.018,0,0,,release_1_1.rst
r11_w80_eco6_d9faeb2,eco,0.163,0.00,0.052,0,0,,release_1_1.rst
r11_w160_global_route_788a460,global_route,-2.425,-53.60,-0.009,0,,,release_1_1.rst
r11_w160_detail_route_788a460,detail_route,-5.856,-237.23,-0.026,0,0,,release_1_1.rst
r11_w160_eco6_788a460,eco,0.160,0.00,0.047,0,0,,release_1_1.rst
r11_eco7_fa2d3d7,eco,0.168,0.00,-0.018,0,0,,release_1_1.rst
r11_eco7_fda2944,eco,0.168,0.00,0.034,0,0,,release_1_1.rst
r11_eco7_e742ae7,eco,0.153,0.00,0.093,0,0,,release_1_1.rst
r11_signoff_e742ae7,signoff,0.153,0.00,0.093,0,0,,release_1_1.rst
