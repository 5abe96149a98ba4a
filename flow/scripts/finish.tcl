set ::clock_tree_built 1

# TIMING VIEW OF ONE CORNER
# Each Liberty view is written in a session that has loaded only its own
# corner. With several corners loaded, the fast view takes the slow corner's
# clock-to-output and hides hold misses at the next level up.
if {[info exists ::env(VIEW_CORNER)]} {
  set corner $::env(VIEW_CORNER)
  set build $::env(BUILD_DIR)
  set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
  set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
  set suffix [dict get {slow {slow_1p08V_125C slow_1p08V_125C} typ {typ_1p20V_25C typ_1p20V_25C} fast {fast_1p32V_m40C fast_1p32V_m55C}} $corner]
  set_thread_count $::env(STAGE_THREADS)
  read_liberty $platform/lib/sg13g2_stdcell_[lindex $suffix 0].lib
  foreach master {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist} {
    read_liberty $sram/lib/${master}_[lindex $suffix 1].lib
  }
  read_db $build/10_final.odb
  read_sdc $::env(PROJECT_DIR)/flow/constraints/func.sdc
  # Max RC for the slow view, min RC for the fast one, nominal for typical.
  read_spef $build/[dict get {slow 10_final_slow.spef typ 10_final.spef fast 10_final_fast.spef} $corner]

  # The driving cells of the SDC would be counted into every arc of the
  # model, so the ports are driven ideally here. The model also carries the
  # tree's own latency and no source latency.
  set_drive 0 [all_inputs]
  set_clock_latency -source 0 [all_clocks]
  write_timing_model -library_name loddon_ase_$corner -cell_name loddon_ase $build/loddon_ase_$corner.lib
  exit
}

source $::env(PROJECT_DIR)/flow/scripts/common.tcl
set start 9_eco_antenna.odb
if {[info exists ::env(FINISH_FROM)]} { set start $::env(FINISH_FROM) }
load_stage $start
source $project/flow/scripts/parasitics.tcl

# NET NAMES
# A net that shares its name with an instance stops the netlist readers of
# sign-off and drops its parasitics, so such nets get a suffix. Wiring is
# unchanged.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename "[$net getName]_net"
    incr renamed
  }
}
puts "finish: $renamed nets renamed apart from instances"

# DATABASE, LAYOUT AND NETLIST
# Both are written before extraction, which drops the router's patches.
set physical_only {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
save_stage 10_final.odb
write_def $build/10_final.def
write_verilog -remove_cells $physical_only $build/10_final.v
write_sdc -no_timestamp $build/10_final.sdc

# PARASITICS
# Nominal in 10_final.spef, and scaled as sign-off scales them for the slow
# (max RC) and fast (min RC) corners.
extract_corners $build/10_final

# ABSTRACT
write_abstract_lef -bloat_occupied_layers $build/loddon_ase.lef

# FINAL TIMING
set out [open $build/10_final_slack.rpt w]
foreach scene {slow fast} {
  puts $out [format "%-6s setup %8.3f ns  hold %8.3f ns  setup tns %10.3f ns" $scene \
    [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] max]] \
    [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] min]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $scene] max]]]
}
close $out
puts [exec cat $build/10_final_slack.rpt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/10_final_electrical.rpt
report_design_area
