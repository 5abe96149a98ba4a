# ECO ROUND 6: ANTENNA DIODES AND MARGINS
# Reads 9_eco_sized.odb with round 5's extraction and writes
# 9_eco_antenna.odb. The kit's antenna deck counts a gate as protected by any
# driver on its net, also one that only a higher metal joins, and passes the
# block. The stricter probe of runs/antenna_probe.rst counts antenna diodes
# only, and found seven nets whose gates reach a ratio of 200 to 250 on the
# lower metals before their driver is joined. Each gets an sg13g2_antennanp
# beside the gate that the probe marked. The round also sizes cells for
# setup and load margin on the extraction, and buffers SRAM outputs near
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

# PROBE SITES
# Gate pins marked over 200 by the strict probe of commit bba02ec, with the
# pin inside an SRAM traced from the marked gate to its port in the macro's
# layout. Four are SRAM inputs of grid 0 bank 2 (249.9 at B_ADDR[7], 220.8 at
# A_ADDR[0], 215.0 at B_DIN[13] and 200.3 at B_DIN[5]), three standard-cell
# inputs (202.2, 201.1 and 200.4).
set probe_sites {
  {u_engine.g_grid\[0\].g_bank\[2\].u_bank.u_macro} B_ADDR[7]
  {u_engine.g_grid\[0\].g_bank\[2\].u_bank.u_macro} A_ADDR[0]
  {u_engine.g_grid\[0\].g_bank\[2\].u_bank.u_macro} B_DIN[13]
  {u_engine.g_grid\[0\].g_bank\[2\].u_bank.u_macro} B_DIN[5]
  hold16190 A
  {u_engine.g_grid\[1\].g_bank\[0\].u_bank.read_data\[4\]$_DFF_P_} CLK
  {u_engine.u_fft.g_unit\[1\].u_butterfly.y_re\[5\]$_DFF_P_} SCD
}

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

# ANTENNA DIODES
# The diode goes on the net at the marked pin's own location and is then
# legalized with every other cell locked, so that it lands in the nearest
# free site below the macro or beside the cell.
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diodes {}
set index 0
foreach {inst_name pin_name} $probe_sites {
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} { error "ECO round $round: no instance $inst_name" }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} { error "ECO round $round: no pin $pin_name on $inst_name" }
  set net [$iterm getNet]
  if {$net eq "NULL"} { error "ECO round $round: $inst_name/$pin_name is not connected" }
  lassign [$iterm getAvgXY] ok x y
  if {!$ok} { error "ECO round $round: no location for $inst_name/$pin_name" }
  lappend diodes [list eco_antenna_$index $net $x $y]
  puts "ECO round $round: diode eco_antenna_$index on [$net getName] at $inst_name/$pin_name"
  incr index
}

remove_fillers
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}
global_route -start_incremental

foreach diode $diodes {
  lassign $diode name net x y
  set inst [odb::dbInst_create $block $diode_master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
}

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
