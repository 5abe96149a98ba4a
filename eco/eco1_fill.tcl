source $::env(PROJECT_DIR)/flow/scripts/common.tcl
set ::clock_tree_built 1
load_stage eco1_routed.odb
set block [ord::get_db_block]

# ANTENNAS
set violations [check_antennas -report_file $build/eco1_antennas.rpt]
if {$violations > 0} { error "ECO: $violations antenna violations after the route, see $build/eco1_antennas.rpt" }

# FILL
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
save_stage eco1_filled.odb
