# ECO ON EXTRACTED PARASITICS, FULL REROUTE
# Rounds 1 and 2 of the ECO stage, each a session of its own (ECO_ROUND=1 or
# 2): the router cannot start an incremental global route again after a
# detailed route in the same session (GRT-0703). Round 1 reads 8_route.odb and
# writes 9_eco_1.odb; round 2 reads that and writes 9_eco_2.odb. A round
# repairs on extracted parasitics, legalizes, routes the whole block again and
# extracts. Round 2 saves its input unchanged when round 1 left no setup, slew
# or capacitance miss. Round 3 (eco_incremental.tcl) follows.
source $::env(PROJECT_DIR)/flow/scripts/common.tcl
set ::clock_tree_built 1
set round $::env(ECO_ROUND)
if {$round ni {1 2}} { error "ECO_ROUND must be 1 or 2, not '$round'" }
load_stage [expr {$round == 1 ? "8_route.odb" : "9_eco_1.odb"}]
source $project/flow/scripts/parasitics.tcl
source $project/flow/scripts/eco_procs.tcl
set block [ord::get_db_block]
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
# The smallest buffer stays out, as at placement: the first ECO run strung it
# on 230 to 350 fF nets (1.1 to 1.8 ns a stage on the worst paths).
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_buf_1}

# EXTRACTED PARASITICS OF THE INPUT
# As sign-off extracts them: the LEF's via resistance, max RC at the slow
# corner and min RC at the fast one. Round 2 reads round 1's extraction.
set output [expr {$round == 1 ? "9_eco_1.odb" : "9_eco_2.odb"}]
if {$round == 1} {
  extract_corners $build/[eco_prefix 0]
  eco_reports [eco_prefix 0]
} else {
  foreach corner {slow fast} { read_spef -corner $corner $build/[eco_prefix 1]_$corner.spef }
}

# The extraction and reports named for round 2 are always those of
# 9_eco_2.odb: round 1's, copied, when round 2 changed nothing.
if {$round == 2 && ![eco_misses]} {
  puts "ECO round 2: round 1 left no miss, database saved unchanged"
  save_stage $output
  foreach file {slow.spef fast.spef slack.rpt electrical.rpt} {
    file copy -force $build/[eco_prefix 1]_$file $build/[eco_prefix 2]_$file
  }
} else {
  eco_round $round 0
  # The database is written ahead of extraction, which drops the router's patches.
  save_stage $output
  extract_corners $build/[eco_prefix $round]
  eco_reports [eco_prefix $round]
  eco_misses
}
