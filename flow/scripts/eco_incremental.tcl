# ECO ON EXTRACTED PARASITICS, INCREMENTAL ROUTE
# Rounds 3 and 4 of the ECO stage, each a session of its own (ECO_ROUND=3 or
# 4). Round 3 reads 9_eco_2.odb with its extraction (9_eco_round2_*) and
# writes 9_eco_3.odb; round 4 reads that and writes 9_eco.odb. The repair is
# that of rounds 1 and 2, but only the nets that it changes are routed again
# globally; every other net keeps its guides, so that the detours that a full
# global route brings anew stay out (in the first two-round run, round 2's
# route put a 221 fF detour on the worst path, -0.708 ns). A round also runs
# when only hold is missed at the fast corner, which that full reroute had
# moved by 0.1 ns, or only a register clock pin's slew (below). Without any
# miss a round saves its input unchanged, with the extraction and reports of
# its input under its own name.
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

# CLOCK PINS
# Sign-off holds every register clock pin to 150 ps of slew at the typical
# corner. The tree builder clustered some leaf nets across the snapshot row
# (clk_leaf_repeater_5515959 at y 516 um drives read_data[1] of grid 0 bank 0
# at y 754 and three registers at y 357 to 580, on 236 fF of wire), and that
# far pin read 152.4 ps at sign-off after the two-round stage and 161.7 ps
# after a test of rounds 3 and 4. A round loads the slow and fast corners
# only; at slow that pin read 232.2 ps, 1.52 times its typical slew, so 150 ps
# typical is about 228 ps at slow. A register clock pin over 0.200 ns at slow
# gets an sg13g2_buf_8 of its own at the pin, fed from its leaf net, and the
# repair that follows in the round times the new latency. SRAM clock pins,
# which have designed offsets, are left alone.
set clock_pin_slew 0.200

# Pins and their slews, as pairs. slew_max is the worst over the loaded
# corners, the slow one's here.
proc slow_clock_pins {} {
  set pins {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    if {![string match sg13g2_* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    set slew [get_property $pin slew_max]
    if {$slew > $::clock_pin_slew} { lappend pins [list $pin $slew] }
  }
  return $pins
}

# Every pin listed on the extraction gets its buffer: once a leaf net is cut,
# the rest of it is timed on its placement estimate, which reads the far
# pins' slew at half the extracted figure.
proc buffer_clock_pins {} {
  set count 0
  foreach found [slow_clock_pins] {
    lassign $found pin slew
    set name [get_full_name $pin]
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] ok x y
    if {!$ok} { error "buffer_clock_pins: no location for $name" }
    insert_buffer -buffer_cell sg13g2_buf_8 -net [get_full_name [get_nets -of_objects $pin]] -load_pins $pin \
      -location [list [to_um $x] [to_um $y]] -buffer_name eco_clock_pin -net_name eco_clock_pin_net
    [sta::sta_to_db_net [get_nets -of_objects $pin]] setSigType CLOCK
    puts [format "ECO clock pins: sg13g2_buf_8 before %s (%.3f ns at slow)" $name $slew]
    incr count
  }
  puts "ECO clock pins: $count buffers inserted"
}

# eco_round calls buffer_long_wires once the extraction is loaded and the
# incremental route is open; the clock pins are buffered at that point first.
rename buffer_long_wires buffer_signal_wires
proc buffer_long_wires {} {
  buffer_clock_pins
  buffer_signal_wires
}

proc round_misses {} {
  set misses [eco_misses 1]
  set pins [llength [slow_clock_pins]]
  puts "ECO misses: $pins register clock pins over $::clock_pin_slew ns of slew at slow"
  return [expr {$misses || $pins > 0}]
}

set output [expr {$round == 3 ? "9_eco_3.odb" : "9_eco.odb"}]
set previous [eco_prefix [expr {$round - 1}]]
foreach corner {slow fast} { read_spef -corner $corner $build/${previous}_$corner.spef }
if {![round_misses]} {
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
  set out [open $build/[eco_prefix $round]_electrical.rpt a]
  puts $out "\nregister clock pins over $clock_pin_slew ns at slow: [llength [slow_clock_pins]]"
  close $out
  round_misses
}
# The ECO stage's result on extracted parasitics
if {$round == 4} {
  foreach report {slack electrical} {
    file copy -force $build/[eco_prefix 4]_$report.rpt $build/9_eco_$report.rpt
  }
}
