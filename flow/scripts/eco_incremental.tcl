# ECO ON EXTRACTED PARASITICS, INCREMENTAL ROUTE
# Rounds 3 and 4 of the ECO stage, each a session of its own (ECO_ROUND=3 or
# 4). Round 3 reads 9_eco_2.odb with its extraction (9_eco_round2_*) and
# writes 9_eco_3.odb; round 4 reads that and writes 9_eco.odb. The repair is
# that of rounds 1 and 2, but only the nets that it changes are routed again
# globally; every other net keeps its guides, so that the detours that a full
# global route brings anew stay out (in the first two-round run, round 2's
# route put a 221 fF detour on the worst path, -0.708 ns). A round also runs
# when only hold is missed at the fast corner, which that full reroute had
# moved by 0.1 ns. Without any miss a round saves its input unchanged, with
# the extraction and reports of its input under its own name.
source $::env(PROJECT_DIR)/flow/scripts/common.tcl
set ::clock_tree_built 1
set round $::env(ECO_ROUND)
if {$round ni {3 4}} { error "ECO_ROUND must be 3 or 4, not '$round'" }
load_stage [expr {$round == 3 ? "9_eco_2.odb" : "9_eco_3.odb"}]
source $project/flow/scripts/parasitics.tcl
source $project/flow/scripts/eco_procs.tcl
set block [ord::get_db_block]
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_buf_1}

set output [expr {$round == 3 ? "9_eco_3.odb" : "9_eco.odb"}]
set previous [eco_prefix [expr {$round - 1}]]
foreach corner {slow fast} { read_spef -corner $corner $build/${previous}_$corner.spef }
if {![eco_misses 1]} {
  puts "ECO round $round: round [expr {$round - 1}] left no miss, database saved unchanged"
  save_stage $output
  foreach file {slow.spef fast.spef slack.rpt electrical.rpt} {
    file copy -force $build/${previous}_$file $build/[eco_prefix $round]_$file
  }
} else {
  eco_round $round 1
  # The database is written ahead of extraction, which drops the router's patches.
  save_stage $output
  extract_corners $build/[eco_prefix $round]
  eco_reports [eco_prefix $round]
  eco_misses 1
}
# The ECO stage's result on extracted parasitics
if {$round == 4} {
  foreach report {slack electrical} {
    file copy -force $build/[eco_prefix 4]_$report.rpt $build/9_eco_$report.rpt
  }
}
