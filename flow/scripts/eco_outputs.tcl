# ECO ROUND 7: SRAM PIN LIMITS ON THE ROUTED DATABASE
# Reads 9_eco_antenna.odb with round 6's extraction and writes
# 9_eco_outputs.odb. Round 6 buffers SRAM outputs near their limit before its
# full reroute, and that route can still carry an SRAM output past its load
# limit or an SRAM input past its slew limit. This round buffers each SRAM
# output within 20% of its 64 fF limit, and each net whose slew at an SRAM
# input is within 5% of the pin's limit, next to the SRAM pin, and routes the
# block again.
source $::env(PROJECT_DIR)/flow/scripts/common.tcl
set ::clock_tree_built 1
load_stage 9_eco_antenna.odb
source $project/flow/scripts/parasitics.tcl
source $project/flow/scripts/eco_procs.tcl
set block [ord::get_db_block]
set round 7
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_buf_1}

set previous [eco_prefix 6]
set prefix [eco_prefix $round]
foreach corner {slow fast} { read_spef -corner $corner $build/${previous}_$corner.spef }
eco_misses 1

# OUTPUTS NEAR THEIR LIMIT
set capacitance_misses [sta::max_capacitance_violation_count]
set_max_capacitance [expr {0.8 * 0.064}] [current_design]
sta::redirect_string_begin
report_check_types -max_capacitance -violators -digits 4
set text [sta::redirect_string_end]
set_max_capacitance 10.0 [current_design]
if {[sta::max_capacitance_violation_count] != $capacitance_misses} { error "ECO round $round: the Liberty capacitance limits did not come back" }
set macro_outputs {}
foreach line [split $text "\n"] {
  set line [string trim $line]
  if {$line eq "" || $line eq "max capacitance" || [regexp {^-+$} $line] || [regexp {^Pin\s+Limit\s+Cap\s+Slack$} $line]} continue
  if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)$} $line -> name]} {
    error "ECO round $round: unparsed line '$line'"
  }
  set pin [get_pins -quiet $name]
  if {[llength $pin] == 0} continue
  if {[string match sg13g2_* [get_property [get_cells -of_objects $pin] ref_name]]} continue
  if {[get_property $pin direction] ne "output"} { error "ECO round $round: capacitance row on input $name" }
  lappend macro_outputs $pin
}

# INPUTS NEAR THEIR SLEW LIMIT
# The SRAM input limit is 0.5952 ns at slow, far below the cells' own, so a
# design limit of 95% of it lists those pins among many cell pins, which are
# left out here.
set slew_misses [sta::max_slew_violation_count]
set_max_transition [expr {0.95 * 0.5952}] [current_design]
sta::redirect_string_begin
report_check_types -max_slew -violators -digits 4
set text [sta::redirect_string_end]
set_max_transition 10.0 [current_design]
if {[sta::max_slew_violation_count] != $slew_misses} { error "ECO round $round: the Liberty slew limits did not come back" }
set macro_input_nets {}
foreach line [split $text "\n"] {
  set line [string trim $line]
  if {$line eq "" || $line eq "max slew" || [regexp {^-+$} $line] || [regexp {^Pin\s+Limit\s+Slew\s+Slack$} $line]} continue
  if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)$} $line -> name]} {
    error "ECO round $round: unparsed line '$line'"
  }
  set pin [get_pins -quiet $name]
  if {[llength $pin] == 0} continue
  if {[string match sg13g2_* [get_property [get_cells -of_objects $pin] ref_name]]} continue
  if {[get_property $pin direction] ne "input"} continue
  set net [get_full_name [get_nets -of_objects $pin]]
  if {[dict exists $macro_input_nets $net]} continue
  dict set macro_input_nets $net $pin
}

# BUFFERS
# Fillers come out first, so that the buffers find free sites next to the
# pins; every other cell stays locked.
remove_fillers
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}
global_route -start_incremental
set changed_nets {}
foreach pin $macro_outputs {
  set net [get_nets -of_objects $pin]
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] ok x y
  if {!$ok} { error "ECO round $round: no location for [get_full_name $pin]" }
  insert_buffer -buffer_cell sg13g2_buf_4 -net [get_full_name $net] -location [list [to_um $x] [to_um $y]] \
    -buffer_name eco_dout_final -net_name eco_dout_final_net
  puts "ECO round $round: sg13g2_buf_4 after [get_full_name $pin]"
}
dict for {net pin} $macro_input_nets {
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] ok x y
  if {!$ok} { error "ECO round $round: no location for [get_full_name $pin]" }
  insert_buffer -buffer_cell sg13g2_buf_4 -net $net -location [list [to_um $x] [to_um $y]] \
    -buffer_name eco_din_final -net_name eco_din_final_net
  puts "ECO round $round: sg13g2_buf_4 ahead of [get_full_name $pin]"
}

# HOLD
# The first run of this round took hold at fast from +0.052 to -0.018 ns
# through the new route of unchanged nets (scan links into the peak unit's
# held registers), so hold is repaired ahead of the route with a margin of
# 0.1 ns at fast on round 6's extraction.
repair_timing -hold -hold_margin 0.1 -max_buffer_percent 2

set added {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]]} {
    $inst setPlacementStatus LOCKED
  } else {
    if {![string match eco_d*_final* [$inst getName]] && ![string match hold* [$inst getName]]} {
      error "ECO round $round: new instance [$inst getName]"
    }
    lappend added $inst
  }
}
detailed_placement
set moved 0
dict for {name state} $before {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "ECO round $round: instance $name removed" }
  if {[lindex $state 1] ne [$inst getLocation]} { incr moved }
  if {[lindex $state 0] ne [[$inst getMaster] getName]} { error "ECO round $round: $name resized" }
  $inst setPlacementStatus [lindex $state 2]
}
check_placement -verbose
if {$moved != 0} { error "ECO round $round: $moved start cells moved" }

# ROUTE OF THE CHANGED NETS
foreach inst $added {
  lassign [$inst getLocation] x y
  puts [format "ECO round %d: %s at %.2f %.2f" $round [$inst getName] [to_um $x] [to_um $y]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    if {[$net getName] ni $changed_nets} { lappend changed_nets [$net getName] }
  }
}

# Every signal wire is taken up, as in rounds 3 to 6. A first run that took
# up only the changed nets left eight clock trunk nets, which carry a
# non-default rule, partly unextracted.
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
puts "ECO round $round: [llength $added] buffers, [llength $changed_nets] nets changed, $rerouted nets rerouted"
global_route -end_incremental -congestion_report_file $build/9_eco_congestion_$round.rpt
set route_args [list -output_drc $build/9_eco_drc_$round.rpt -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_args
for {set pass 0} {$pass < 3 && [check_antennas -report_file $build/9_eco_antennas_$round.rpt] > 0} {incr pass} {
  repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 20
  detailed_placement
  detailed_route {*}$route_args
}
if {[check_antennas -report_file $build/9_eco_antennas_$round.rpt] > 0} { error "ECO round $round: antenna violations" }
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect

# The database is written ahead of extraction, which drops the router's patches.
save_stage 9_eco_outputs.odb
extract_corners $build/$prefix
eco_reports $prefix
eco_misses 1
foreach report {slack electrical} {
  file copy -force $build/${prefix}_$report.rpt $build/9_eco_$report.rpt
}
