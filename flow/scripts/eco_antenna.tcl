# ECO ROUND 6: ANTENNA MARGIN AND LOAD MARGINS
# Reads 9_eco_sized.odb with round 5's extraction and writes
# 9_eco_antenna.odb. The kit's antenna deck counts a gate as protected by any
# driver on its net, also one that only a higher metal joins, so long SRAM
# input nets on Metal3 and Metal4 can pass it while their gates carry more
# charge than the rule intends. Ahead of this last route every long SRAM input
# net therefore gets a diode at the pin (below). The round also sizes cells
# for setup and load margin on the extraction, and buffers SRAM outputs near
# their limit, since the new route moves both.
source $::env(PROJECT_DIR)/flow/scripts/common.tcl
set ::clock_tree_built 1
load_stage 9_eco_sized.odb
source $project/flow/scripts/parasitics.tcl
source $project/flow/scripts/eco_procs.tcl
set block [ord::get_db_block]
set round 6
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
set dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_buf_1}
set_dont_use $dont_use

set previous [eco_prefix 5]
set prefix [eco_prefix $round]
foreach corner {slow fast} { read_spef -corner $corner $build/${previous}_$corner.spef }
eco_misses 1

# SIZING PROCEDURES
proc stronger_cell {cell} {
  if {![regexp {^(.*)_([0-9]+)$} $cell -> base drive]} { return "" }
  set best ""
  set best_drive 0
  foreach lib_cell [get_lib_cells -quiet */${base}_*] {
    set name [get_name $lib_cell]
    if {![regexp {^(.*)_([0-9]+)$} $name -> other_base other] || $other_base ne $base} continue
    if {$other <= $drive || $name in $::dont_use} continue
    if {$best eq "" || $other < $best_drive} {
      set best $name
      set best_drive $other
    }
  }
  return $best
}

# Pins over a capacitance limit, as {pin limit value}. A line that is
# neither a header nor a violator stops the round.
proc capacitance_rows {} {
  sta::redirect_string_begin
  report_check_types -max_capacitance -violators -digits 4
  set text [sta::redirect_string_end]
  set rows {}
  foreach line [split $text "\n"] {
    set line [string trim $line]
    if {$line eq "" || $line eq "max capacitance" || [regexp {^-+$} $line] || [regexp {^Pin\s+Limit\s+Cap\s+Slack$} $line]} continue
    if {![regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+[-0-9.]+ \(VIOLATED\)$} $line -> name limit value]} {
      error "capacitance_rows: unparsed line '$line'"
    }
    lappend rows [list $name $limit $value]
  }
  return $rows
}

remove_fillers
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}
global_route -start_incremental

# SRAM INPUT DIODES
# OpenROAD counted a cumulative ratio of 171.7 against the limit of 200 on
# Metal4 at B_ADDR[0] of grid 0 bank 2, where a stricter reading of the kit's
# rule, with the driver counted only once a higher metal joins it, gave
# 216.6. The nets so marked spanned 190 to 228 um. An SRAM input whose net
# spans 150 um or more (half perimeter of its pins) gets an sg13g2_antennanp
# at the pin, one for each net and macro, unless a diode is already within
# 20 um of it.
set diode_span 150.0
set diode_reach 20.0
proc net_span {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] ok x y
    if {$ok} { lappend xs $x; lappend ys $y }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [$box xCenter]
    lappend ys [$box yCenter]
  }
  if {[llength $xs] < 2} { return 0.0 }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  return [to_um [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]]
}
proc diode_near {net x y} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getMaster] ne $::diode_master} continue
    lassign [$iterm getAvgXY] ok dx dy
    if {$ok && abs($dx - $x) + abs($dy - $y) <= [um $::diode_reach]} { return 1 }
  }
  return 0
}
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set done {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] ne "INPUT" || [$iterm getSigType] ne "SIGNAL"} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net getName] in $done} continue
    lappend done [$net getName]
    if {[net_span $net] < $diode_span} continue
    lassign [$iterm getAvgXY] ok x y
    if {!$ok} { error "ECO round $round: no location for [$inst getName]/[[$iterm getMTerm] getName]" }
    if {[diode_near $net $x $y]} continue
    set diode [odb::dbInst_create $block $diode_master eco_antenna_$diodes]
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
    incr diodes
  }
}
puts "ECO round $round: $diodes antenna diodes at SRAM inputs whose nets span $diode_span um or more"

# SRAM OUTPUTS
# Round 5 buffered each SRAM output within 20% of its 64 fF limit on round
# 4's extraction. Its new route took A_DOUT[14] of grid 0 bank 2 from under
# that to 56.5 fF, and the first full run of this round to 69.3 fF, with the
# buffer 290 um away. Outputs within 20% on round 5's extraction get an
# sg13g2_buf_4 at the pin, so that the macro drives only a short net.
set macro_cap_limit [expr {0.8 * 0.064}]
set capacitance_misses [sta::max_capacitance_violation_count]
set_max_capacitance $macro_cap_limit [current_design]
set macro_outputs {}
foreach row [capacitance_rows] {
  set pin [get_pins -quiet [lindex $row 0]]
  if {[llength $pin] == 0} continue
  if {[string match sg13g2_* [get_property [get_cells -of_objects $pin] ref_name]]} continue
  lappend macro_outputs $pin
}
set_max_capacitance 10.0 [current_design]
if {[sta::max_capacitance_violation_count] > $capacitance_misses} { error "ECO round $round: the Liberty capacitance limits did not come back" }
foreach pin $macro_outputs {
  if {[get_property $pin direction] ne "output"} { error "ECO round $round: capacitance row on input [get_full_name $pin]" }
  set net [get_nets -of_objects $pin]
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] ok x y
  if {!$ok} { error "ECO round $round: no location for [get_full_name $pin]" }
  insert_buffer -buffer_cell sg13g2_buf_4 -net [get_full_name $net] -location [list [to_um $x] [to_um $y]] \
    -buffer_name eco_dout -net_name eco_dout_net
  puts "ECO round $round: sg13g2_buf_4 after [get_full_name $pin]"
}

# SETUP AND LOAD MARGINS
# Round 5's repair read +0.200 ns on the extraction before its route and
# +0.095 ns after it, and the route moved some loads by 10%. The repair now
# sizes cells up to 0.25 ns of setup on round 5's extraction. A driver that
# carries 270 to 300 fF, within 10% of the 300 fF limit of the single-drive
# cells (suffix _1), is sized up one step (u_interp.split_valid at 297.2 fF).
# A design limit of 270 fF lists them.
repair_timing -setup -setup_margin 0.25 -sequence sizeup -verbose
set capacitance_misses [sta::max_capacitance_violation_count]
set_max_capacitance 0.27 [current_design]
set sized 0
foreach row [capacitance_rows] {
  lassign $row name limit value
  if {$value > 0.30} continue
  set pin [get_pins -quiet $name]
  if {[llength $pin] == 0 || [get_property $pin direction] ne "output"} continue
  set inst [get_cells -of_objects $pin]
  set cell [get_property $inst ref_name]
  if {![regexp {^sg13g2_.*_1$} $cell]} continue
  set stronger [stronger_cell $cell]
  if {$stronger eq ""} { puts "ECO round $round: $cell driving $name has no stronger twin, listed"; continue }
  replace_cell $inst $stronger
  puts [format "ECO round %d: %s %s -> %s for %.1f fF" $round [get_full_name $inst] $cell $stronger [expr {$value * 1000.0}]]
  incr sized
}
set_max_capacitance 10.0 [current_design]
if {[sta::max_capacitance_violation_count] > $capacitance_misses} { error "ECO round $round: the Liberty capacitance limits did not come back" }
puts "ECO round $round: $sized drivers sized up for load margin"
eco_misses 1

# HOLD GUARD
# A trial of this round that also sized up buffers with limits far above
# 300 fF took hold at fast from +0.056 to +0.030 ns, since a stronger cell
# also speeds up the short paths through it. A resized cell whose pins carry less than 0.05 ns of hold slack
# is given its old cell back.
set hold_guard 0.05
set reverted 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} continue
  set old [lindex [dict get $before $name] 0]
  set new [[$inst getMaster] getName]
  if {$old eq $new} continue
  set cell [get_cells -quiet $name]
  if {[llength $cell] != 1} { error "ECO round $round: no timing instance for $name" }
  set worst 1e9
  foreach pin [get_pins -of_objects $cell] {
    set slack [get_property $pin slack_min]
    if {[string is double -strict $slack] && $slack < $worst} { set worst $slack }
  }
  if {$worst < $hold_guard} {
    replace_cell $cell $old
    puts [format "ECO round %d: %s back to %s, hold slack %.3f ns" $round $name $old $worst]
    incr reverted
  }
}
puts "ECO round $round: $reverted resized cells given back for hold"
eco_misses 1

# LEGALIZATION
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    if {![string match eco_antenna_* $name] && ![string match eco_dout* $name]} {
      error "ECO round $round: new instance $name, but this round only adds diodes and SRAM output buffers, and sizes"
    }
    lappend changed $inst
    continue
  }
  if {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } else {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
set moved 0
dict for {name state} $before {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "ECO round $round: instance $name removed" }
  if {[lindex $state 1] ne [$inst getLocation]} { incr moved }
  $inst setPlacementStatus [lindex $state 2]
}
check_placement -verbose
puts "ECO round $round: [llength $changed] instances resized or new, $moved instances moved"
foreach inst $changed {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    lassign [$inst getLocation] x y
    puts [format "ECO round %d: %s new %s at %.2f %.2f" $round $name [[$inst getMaster] getName] [to_um $x] [to_um $y]]
    continue
  }
  puts "ECO round $round: $name [lindex [dict get $before $name] 0] -> [[$inst getMaster] getName]"
}

# REROUTE
# Every signal wire is taken up, as in rounds 3 to 5, since the router
# cannot read back its own wrong-way jogs at the SRAMs' off-grid pins.
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
puts "ECO round $round: $rerouted nets rerouted"
global_route -end_incremental -congestion_report_file $build/9_eco_congestion_$round.rpt
set route_args [list -output_drc $build/9_eco_drc_$round.rpt -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_args

for {set pass 0} {$pass < 3 && [check_antennas -report_file $build/9_eco_antennas_$round.rpt] > 0} {incr pass} {
  repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 20
  detailed_placement
  detailed_route {*}$route_args
}
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_antennas -report_file $build/9_eco_antennas_$round.rpt

# The database is written ahead of extraction, which drops the router's patches.
save_stage 9_eco_antenna.odb
extract_corners $build/$prefix
eco_reports $prefix
eco_misses 1
foreach report {slack electrical} {
  file copy -force $build/${prefix}_$report.rpt $build/9_eco_$report.rpt
}
