source $::env(PROJECT_DIR)/flow/scripts/common.tcl
set ::clock_tree_built 1
load_stage 6_cts.odb
source $project/flow/scripts/parasitics.tcl
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# LAYERS
# TopMetal2 belongs to the chip. Metal2 and Metal3 keep room for pin access,
# which roughly halves the detailed router's time on this kit.
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
set_global_routing_layer_adjustment TopMetal1 0.15

# GLOBAL ROUTE
# Without -allow_congestion the router stops on any overflow it cannot resolve.
pin_access
global_route -congestion_iterations 100 -congestion_report_file $build/7_grt_congestion.rpt -verbose

# ELECTRICAL AND HOLD REPAIR
# Setup is repaired at the clock tree stage, on placement parasitics with a
# margin, and by the ECO stage on extracted ones. On the global routes of this
# block repair takes about 8 s a net (187 nets took 26 minutes of
# repair_design, inside or outside the router's incremental mode, and setup
# repair had not finished its first pass after 30 more), so only what is left
# of slew, capacitance and hold is mended here.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 10
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $build/7_grt_congestion_repair.rpt
global_connect

estimate_parasitics -global_routing
set out [open $build/7_grt_slack.rpt w]
foreach scene {slow fast} {
  puts $out [format "%-6s setup %8.3f ns  hold %8.3f ns  setup tns %10.3f ns" $scene \
    [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] max]] \
    [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] min]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $scene] max]]]
}
close $out
puts [exec cat $build/7_grt_slack.rpt]

save_stage 7_grt.odb
