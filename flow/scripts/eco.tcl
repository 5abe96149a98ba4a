source $::env(PROJECT_DIR)/flow/scripts/common.tcl
set ::clock_tree_built 1
load_stage 8_route.odb
source $project/flow/scripts/parasitics.tcl
set block [ord::get_db_block]
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

proc slack_report {file} {
  set out [open $file w]
  foreach scene {slow fast} {
    puts $out [format "%-6s setup %8.3f ns  hold %8.3f ns  setup tns %10.3f ns" $scene \
      [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] max]] \
      [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] min]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $scene] max]]]
  }
  close $out
  puts [exec cat $file]
}

# EXTRACTED PARASITICS
# As sign-off extracts them: the LEF's via resistance, max RC at the slow
# corner and min RC at the fast one.
extract_corners $build/9_eco_before
slack_report $build/9_eco_before_slack.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/9_eco_before_electrical.rpt

# REPAIR
# Fill comes out so that new and resized cells find room. Every instance's
# master and place is noted first, so that the changed ones can be found.
remove_fillers
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}
global_route -start_incremental
# Margins of 10% on slew and capacitance and 0.05 ns on setup cover the
# rerouted nets, which are judged on estimates until the next extraction.
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0.05 -repair_tns 100
repair_timing -hold -hold_margin 0.03 -max_buffer_percent 5

# Only new and resized cells move in legalization. The others are locked
# around it and get their own status back afterwards.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } else {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
dict for {name state} $before {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} continue
  if {[lindex $state 1] ne [$inst getLocation] && [lsearch $changed $inst] < 0} { lappend changed $inst }
  $inst setPlacementStatus [lindex $state 2]
}
check_placement -verbose
puts "ECO [llength $changed] instances new, resized or moved"

# REROUTE
# Every signal wire is taken up and the whole block is routed again on the
# incremental global routes. The router cannot read back its own wrong-way
# jogs at the SRAMs' off-grid pins and at the ports (DRT-1010, non-orthogonal
# wire), and taking up only the touched nets left it far from converging.
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
puts "ECO $rerouted nets rerouted"
global_route -end_incremental -congestion_report_file $build/9_eco_congestion.rpt

set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set route_args [list -output_drc $build/9_eco_drc.rpt -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_args
for {set round 0} {$round < 3 && [check_antennas -report_file $build/9_eco_antennas.rpt] > 0} {incr round} {
  repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 20
  detailed_placement
  detailed_route {*}$route_args
}
filler_placement $fill_cells
global_connect
check_antennas -report_file $build/9_eco_antennas.rpt

# The database is written ahead of extraction, which drops the router's patches.
save_stage 9_eco.odb

# RESULT ON EXTRACTED PARASITICS
extract_corners $build/9_eco
slack_report $build/9_eco_slack.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/9_eco_electrical.rpt
