source $::env(PROJECT_DIR)/flow/scripts/common.tcl
package require json
set ::clock_tree_built 1
set release $::env(ECO_RELEASE_DIR)
set eco_work $build/eco_work
file mkdir $eco_work

read_db $release/10_final.odb
read_sdc $project/flow/constraints/func.sdc
source $platform/setRC.tcl
source $project/flow/scripts/parasitics.tcl
foreach corner {slow fast} { read_spef -corner $corner $release/10_final_$corner.spef }
set block [ord::get_db_block]
set db [ord::get_db]
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_buf_1}

# Instance names in the database carry escaped brackets, port names don't.
proc db_name {name} { return [string map {[ \\[ ] \\]} $name] }
proc find_inst {name} {
  set inst [[ord::get_db_block] findInst [db_name $name]]
  if {$inst eq "NULL"} { error "ECO: no instance $name" }
  return $inst
}
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}
proc is_buffer {inst} { return [string match sg13g2_buf_* [[$inst getMaster] getName]] }
proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc eco_slacks {label} {
  foreach scene {slow fast} {
    puts [format "ECO %s: %s setup %.3f ns hold %.3f ns" $label $scene \
      [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] max]] \
      [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] min]]]
  }
  puts "ECO $label: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"
}

# Pins of every net, to find the nets whose wiring must change
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] { lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
  foreach bterm [$net getBTerms] { lappend pins [$bterm getName] }
  return [lsort $pins]
}
set pins_before {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set pins_before [$net getName] [net_pins $net]
}

# START STATE
# Fill is not a start cell of the frozen placement and is placed again at
# the end.
remove_fillers
set start {}
foreach inst [$block getInsts] {
  dict set start [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}
puts "ECO: [dict size $start] start cells"

# CONES
set handle [open $build/eco_cones.json]
set cones [json::json2dict [read $handle]]
close $handle
set registers [dict get $cones registers]
set gates [dict get $cones cells]

set scan_twin {sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2 sg13g2_dfrbp_1 sg13g2_sdfrbp_1}
set added {}
set new_flops {}
dict for {identity entry} $registers {
  if {[dict get $entry status] ne "new"} continue
  set master [dict get $scan_twin [dict get $entry master]]
  set inst [odb::dbInst_create $block [$db findMaster $master] [db_name [dict get $entry instance]]]
  lappend added $inst
  lappend new_flops $inst
}
set gate_count 0
dict for {name cell} $gates {
  set inst [odb::dbInst_create $block [$db findMaster [dict get $cell master]] "eco1_[string trim $name _]"]
  if {$inst eq "NULL"} { error "ECO: cannot create gate $name" }
  dict set gate_inst $name $inst
  lappend added $inst
  incr gate_count
}
puts "ECO: [llength $new_flops] new scan flops and $gate_count gates"

# Nets of the new netlist inside the cones, and the leaves that they start from
set cone_nets {}
proc cone_net {name} {
  global cone_nets block
  if {![dict exists $cone_nets $name]} {
    dict set cone_nets $name [odb::dbNet_create $block "eco1_net_[dict size $cone_nets]"]
  }
  return [dict get $cone_nets $name]
}
set ties 0
set leaf_loads {}
proc leaf_net {reference} {
  global block db ties added
  if {[dict exists $reference net]} { return [cone_net [dict get $reference net]] }
  if {[dict exists $reference constant]} {
    set master [expr {[dict get $reference constant] ? "sg13g2_tiehi" : "sg13g2_tielo"}]
    set tie [odb::dbInst_create $block [$db findMaster $master] "eco1_tie_$ties"]
    lappend added $tie
    set net [odb::dbNet_create $block "eco1_tie_net_$ties"]
    incr ties
    [$tie findITerm [expr {$master eq "sg13g2_tiehi" ? "L_HI" : "L_LO"}]] connect $net
    return $net
  }
  if {[dict exists $reference port]} {
    set term [$block findBTerm [dict get $reference port]]
    if {$term eq "NULL"} { error "ECO: no port [dict get $reference port]" }
    set net [$term getNet]
    if {$net eq "NULL"} { error "ECO: port [dict get $reference port] has no net" }
    return $net
  }
  set iterm [[find_inst [dict get $reference instance]] findITerm [dict get $reference pin]]
  if {$iterm eq "NULL"} { error "ECO: no pin [dict get $reference pin] on [dict get $reference instance]" }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "eco1_q_[llength $added]_[string map {. _ [ _ ] _ $ _} [dict get $reference instance]]"]
    $iterm connect $net
  }
  return $net
}

# A leaf net is first joined where its driver is. Once the cells are placed,
# each load moves to the nearest net of the leaf's buffer tree.
proc join_leaf {iterm reference} {
  global leaf_loads
  set net [leaf_net $reference]
  $iterm connect $net
  if {![dict exists $reference net] && ![dict exists $reference constant]} { lappend leaf_loads $iterm }
}

dict for {name cell} $gates {
  set inst [dict get $gate_inst $name]
  dict for {pin reference} [dict get $cell pins] {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "ECO: no pin $pin on [dict get $cell master]" }
    if {[$iterm isOutputSignal]} {
      $iterm connect [cone_net [dict get $reference net]]
    } else {
      join_leaf $iterm $reference
    }
  }
}

# REGISTER INPUTS
# A changed register keeps its clock, reset and scan pins and takes the new
# cone on D. A new register takes its clock and reset from the trees of a
# release register with the same source.
set changed_registers {}
set like_pins {}
dict for {identity entry} $registers {
  set inst [find_inst [dict get $entry instance]]
  set pins [dict get $entry pins]
  set d [$inst findITerm D]
  if {[dict get $entry status] eq "changed"} {
    $d disconnect
    lappend changed_registers $inst
  }
  join_leaf $d [dict get $pins D]
  if {[dict get $entry status] ne "new"} continue
  foreach pin {RESET_B CLK} {
    set like [find_inst [dict get $pins $pin like]]
    set net [[$like findITerm $pin] getNet]
    [$inst findITerm $pin] connect $net
    if {$pin eq "RESET_B"} { lappend leaf_loads [$inst findITerm $pin] }
  }
  set q [$inst findITerm Q]
  if {[$q getNet] eq "NULL"} { $q connect [odb::dbNet_create $block "eco1_q_[llength $added]"] }
  [$inst findITerm SCD] connect [$q getNet]
  [$inst findITerm SCE] connect [[$block findBTerm scan_en] getNet]
  lappend leaf_loads [$inst findITerm SCE]
}
puts "ECO: [llength $changed_registers] changed registers take new cones"

# SWEEP
# Gates that drive nothing go, and with them any diode left alone on a net.
proc drives_something {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    if {[llength [$net getBTerms]] > 0} { return 1 }
    foreach load [$net getITerms] {
      if {$load eq $iterm || [$load isOutputSignal]} continue
      if {[[[$load getInst] getMaster] getName] eq "sg13g2_antennanp"} continue
      return 1
    }
  }
  return 0
}
set removed {}
while 1 {
  set dead {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![string match CORE* [$master getType]]} continue
    if {[string match sg13g2_*df* [$master getName]] || [string match sg13g2_*lgcp* [$master getName]]} continue
    set outputs [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
    if {[llength $outputs] == 0 || [drives_something $inst]} continue
    lappend dead $inst
  }
  if {[llength $dead] == 0} break
  set diodes {}
  foreach inst $dead {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$iterm isOutputSignal]} continue
      foreach load [$net getITerms] {
        if {[[[$load getInst] getMaster] getName] eq "sg13g2_antennanp"} { dict set diodes [[$load getInst] getName] [$load getInst] }
      }
    }
  }
  foreach inst [concat $dead [dict values $diodes]] {
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} { lappend nets $net }
    }
    lappend removed [$inst getName]
    odb::dbInst_destroy $inst
    foreach net $nets {
      if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} { odb::dbNet_destroy $net }
    }
  }
}
puts "ECO: [llength $removed] cells removed that drove nothing"
set handle [open $build/eco1_removed_cells.txt w]
puts $handle [join [lsort $removed] "\n"]
close $handle
foreach name [lsort $removed] {
  if {![dict exists $start $name]} { error "ECO: swept a new cell $name" }
  puts "ECO: removed [lindex [dict get $start $name] 0] $name"
}

# PLACEMENT
# Each new cell starts at the mean of the pins that it connects to, new cells
# at their latest estimate, and is then legalized with every start cell
# locked.
proc pin_xy {iterm} {
  lassign [$iterm getAvgXY] ok x y
  if {!$ok} { set bbox [[$iterm getInst] getBBox]; set x [$bbox xCenter]; set y [$bbox yCenter] }
  return [list $x $y]
}
set estimate {}
foreach inst $added {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    if {[llength [$net getITerms]] > 40} continue
    foreach other [$net getITerms] {
      if {[dict exists $start [[$other getInst] getName]]} {
        lassign [pin_xy $other] x y
        lappend xs $x
        lappend ys $y
      }
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend xs [$box xCenter]
      lappend ys [$box yCenter]
    }
  }
  if {[llength $xs] > 0} {
    dict set estimate [$inst getName] [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
  }
}
if {[dict size $estimate] == 0} { error "ECO: no new cell has a placed neighbour" }
set centre_x [expr {[tcl::mathop::+ {*}[lmap value [dict values $estimate] {lindex $value 0}]] / [dict size $estimate]}]
set centre_y [expr {[tcl::mathop::+ {*}[lmap value [dict values $estimate] {lindex $value 1}]] / [dict size $estimate]}]
foreach inst $added {
  if {![dict exists $estimate [$inst getName]]} { dict set estimate [$inst getName] [list $centre_x $centre_y] }
}
for {set pass 0} {$pass < 30} {incr pass} {
  set next {}
  foreach inst $added {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK" || [llength [$net getITerms]] > 40} continue
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst} continue
        if {[dict exists $estimate [$other_inst getName]]} {
          lassign [dict get $estimate [$other_inst getName]] x y
        } else {
          lassign [pin_xy $other] x y
        }
        lappend xs $x
        lappend ys $y
      }
    }
    if {[llength $xs] == 0} {
      dict set next [$inst getName] [dict get $estimate [$inst getName]]
    } else {
      dict set next [$inst getName] [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    }
  }
  set estimate $next
}

# CLOCK TREE
# The new flops hang on new leaf buffers of at most eight sinks, as the
# tree's own leaves do, fed from a tree buffer one level above the leaves
# that keeps its fanout within eight.
set leaf_size 6
set clock_sinks [lsort -command {apply {{a b} {
  global estimate
  expr {[lindex [dict get $estimate [$a getName]] 0] - [lindex [dict get $estimate [$b getName]] 0]}
}}} $new_flops]
set clusters {}
for {set first 0} {$first < [llength $clock_sinks]} {incr first $leaf_size} {
  lappend clusters [lrange $clock_sinks $first [expr {$first + $leaf_size - 1}]]
}
if {[llength $clusters] < 3} { error "ECO: [llength $clusters] leaf clusters, at least three wanted" }

proc tree_root {net} {
  while {[llength [$net getBTerms]] == 0} {
    set driver [driver_of $net]
    if {$driver eq "" || ![is_buffer [$driver getInst]]} break
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $net
}
set sample [[lindex $new_flops 0] findITerm CLK]
set sample_leaf [[driver_of [$sample getNet]] getInst]
set leaf_master [$sample_leaf getMaster]
set clock_root [tree_root [$sample getNet]]
puts "ECO: new flops join the tree of [$clock_root getName]"
# Height of each buffer of the tree above its flops: 1 for a buffer that
# drives only flops, 2 for one that drives only such buffers, and so on. A
# buffer with mixed loads has none (0).
set heights {}
proc buffer_height {inst} {
  global heights
  set name [$inst getName]
  if {[dict exists $heights $name]} { return [dict get $heights $name] }
  set found {}
  foreach sink [[[$inst findITerm X] getNet] getITerms] {
    if {[$sink isOutputSignal]} continue
    set below [$sink getInst]
    if {[is_buffer $below]} {
      lappend found [expr {[buffer_height $below] + 1}]
    } elseif {[string match sg13g2_*df* [[$below getMaster] getName]]} {
      lappend found 1
    } else {
      lappend found 0
    }
  }
  set found [lsort -unique $found]
  set height [expr {[llength $found] == 1 && [lindex $found 0] > 1 || $found eq "1" ? [lindex $found 0] : 0}]
  dict set heights $name $height
  return $height
}
proc arrival {iterm} {
  set pin [get_pins -of_objects [get_cells [[$iterm getInst] getName]] -filter "name == [[$iterm getMTerm] getName]"]
  return [get_property $pin arrival_max_rise]
}
set sink_x [expr {[tcl::mathop::+ {*}[lmap inst $new_flops {lindex [dict get $estimate [$inst getName]] 0}]] / [llength $new_flops]}]
set sink_y [expr {[tcl::mathop::+ {*}[lmap inst $new_flops {lindex [dict get $estimate [$inst getName]] 1}]] / [llength $new_flops]}]

# TARGET LATENCY
# The new flops should see the clock when the free tree's flops around them
# do. The slow corner's arrivals there also give the delay of a leaf stage
# and of the stage above it.
set neighbours {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]] || [lsearch -exact $new_flops $inst] >= 0} continue
  lassign [location $inst] x y
  if {abs($x - $sink_x) + abs($y - $sink_y) > [um 150]} continue
  set clock [[$inst findITerm CLK] getNet]
  if {[tree_root $clock] ne $clock_root} continue
  set leaf_buffer [[driver_of $clock] getInst]
  set parent_net [[$leaf_buffer findITerm A] getNet]
  set parent [driver_of $parent_net]
  if {$parent eq "" || ![is_buffer [$parent getInst]]} continue
  lappend neighbours [list [arrival [$inst findITerm CLK]] [arrival [$leaf_buffer findITerm A]] [arrival [[$parent getInst] findITerm A]]]
}
if {[llength $neighbours] < 10} { error "ECO: [llength $neighbours] free-tree flops near the new ones, too few to set the latency" }
proc mean {values} { return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}] }
set target [mean [lmap row $neighbours {lindex $row 0}]]
set leaf_stage [mean [lmap row $neighbours {expr {[lindex $row 0] - [lindex $row 1]}}]]
set upper_stage [mean [lmap row $neighbours {expr {[lindex $row 1] - [lindex $row 2]}}]]
puts [format "ECO: %d neighbouring flops, clock arrival %.3f ns at slow, leaf stage %.3f ns, stage above %.3f ns" \
  [llength $neighbours] $target $leaf_stage $upper_stage]

# FEEDER
# A buffer two levels above the flops with room for the new leaves may feed
# them. Otherwise a new buffer at that level takes them, fed from a buffer
# three levels up with one load to spare. Among the buffers of the free tree
# within reach, the one whose arrival gives the new flops the target latency
# is taken, each 100 um of distance counted as 0.05 ns.
set tree_masters [list [$leaf_master getName] sg13g2_buf_16]
set reach [um 300]
set feeder ""
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [driver_of $net]
  if {$driver eq "" || ![is_buffer [$driver getInst]]} continue
  set inst [$driver getInst]
  if {[[$inst getMaster] getName] ni $tree_masters} continue
  lassign [location $inst] x y
  set distance [expr {abs($x - $sink_x) + abs($y - $sink_y)}]
  if {$distance > $reach} continue
  set loads [expr {[llength [$net getITerms]] - 1}]
  set height [buffer_height $inst]
  if {$height == 2 && $loads <= 8 - [llength $clusters]} {
    set predicted [expr {[arrival $driver] + $leaf_stage}]
  } elseif {$height == 3 && $loads <= 7} {
    set predicted [expr {[arrival $driver] + $upper_stage + $leaf_stage}]
  } else {
    continue
  }
  if {[tree_root $net] ne $clock_root} continue
  set score [expr {abs($predicted - $target) + 0.05 * [to_um $distance] / 100.0}]
  if {$feeder eq "" || $score < $best_score} {
    set feeder $driver
    set best_score $score
    set feeder_height $height
    set feeder_predicted $predicted
    set feeder_distance $distance
  }
}
if {$feeder eq ""} { error "ECO: no tree buffer with fanout to spare within reach of the new flops" }
if {$feeder_height == 2} {
  set leaf_driver $feeder
} else {
  set middle [odb::dbInst_create $block [[$feeder getInst] getMaster] "eco1_clkbuf_1"]
  set middle_net [odb::dbNet_create $block "eco1_clknet_1"]
  $middle_net setSigType CLOCK
  [$middle findITerm A] connect [$feeder getNet]
  [$middle findITerm X] connect $middle_net
  set leaf_driver [$middle findITerm X]
  lappend added $middle
}
set distance $feeder_distance
puts [format "ECO: predicted arrival at the new flops %.3f ns at slow" $feeder_predicted]
set feeder_inst [$feeder getInst]
puts [format "ECO: new flops around %.1f %.1f um, fed from %s (%s, %d loads) %.1f um away" [to_um $sink_x] [to_um $sink_y] \
  [$feeder_inst getName] [[$feeder_inst getMaster] getName] [expr {[llength [[$feeder getNet] getITerms]] - 1}] [to_um $distance]]

set leaf 0
set buffer_xs {}
set buffer_ys {}
foreach cluster $clusters {
  set buffer [odb::dbInst_create $block $leaf_master "eco1_clkbuf_leaf_$leaf"]
  set net [odb::dbNet_create $block "eco1_clknet_leaf_$leaf"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [$leaf_driver getNet]
  [$buffer findITerm X] connect $net
  set xs {}
  set ys {}
  foreach flop $cluster {
    [$flop findITerm CLK] disconnect
    [$flop findITerm CLK] connect $net
    lassign [dict get $estimate [$flop getName]] x y
    lappend xs $x
    lappend ys $y
  }
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  dict set estimate [$buffer getName] [list $x $y]
  lappend buffer_xs $x
  lappend buffer_ys $y
  lappend added $buffer
  incr leaf
}
if {[info exists middle]} {
  lassign [location $feeder_inst] feeder_x feeder_y
  set x [expr {[tcl::mathop::+ {*}$buffer_xs] / [llength $buffer_xs]}]
  set y [expr {[tcl::mathop::+ {*}$buffer_ys] / [llength $buffer_ys]}]
  dict set estimate [$middle getName] [list [expr {($x + $feeder_x) / 2}] [expr {($y + $feeder_y) / 2}]]
}

# SCAN
# The new flops form one string in x order, stitched into the clk_core chain
# link whose two ends lie nearest to the string's ends.
proc scan_source {inst} {
  set net [[$inst findITerm SCD] getNet]
  for {set depth 0} {$depth < 20} {incr depth} {
    if {[llength [$net getBTerms]] > 0} { return "" }
    set driver [driver_of $net]
    if {$driver eq ""} { return "" }
    set source [$driver getInst]
    if {[string match sg13g2_sdf* [[$source getMaster] getName]]} { return $source }
    set net [[$source findITerm A] getNet]
  }
  return ""
}
set string_flops $clock_sinks
lassign [dict get $estimate [[lindex $string_flops 0] getName]] first_x first_y
lassign [dict get $estimate [[lindex $string_flops end] getName]] last_x last_y
set link ""
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]] || [lsearch -exact $new_flops $inst] >= 0} continue
  set source [scan_source $inst]
  if {$source eq ""} continue
  lassign [location $source] source_x source_y
  lassign [location $inst] x y
  set cost [expr {abs($source_x - $first_x) + abs($source_y - $first_y) + abs($x - $last_x) + abs($y - $last_y) - abs($x - $source_x) - abs($y - $source_y)}]
  if {$link eq "" || $cost < $link_cost} {
    set link $inst
    set link_cost $cost
  }
}
if {$link eq ""} { error "ECO: no scan link found" }
set link_source [scan_source $link]
puts [format "ECO: new flops stitched between %s and %s, %.1f um added" [$link_source getName] [$link getName] [to_um $link_cost]]
set feed [[$link findITerm SCD] getNet]
foreach flop $string_flops {
  [$flop findITerm SCD] disconnect
  [$flop findITerm SCD] connect $feed
  set feed [[$flop findITerm Q] getNet]
}
[$link findITerm SCD] disconnect
[$link findITerm SCD] connect $feed

# CHAIN TABLE
set handle [open $release/scan_chains.txt]
set chain_lines [split [string trim [read $handle]] "\n"]
close $handle
set table [open $build/scan_chains.txt w]
foreach line $chain_lines {
  if {![regexp {^chain (\d+) clock (\w+) length (\d+) last (\S+)$} $line -> chain clock length last]} { error "ECO: unread chain line '$line'" }
  set members {}
  set inst [$block findInst $last]
  if {$inst eq "NULL"} { error "ECO: last flop $last of chain $chain is gone" }
  while {$inst ne ""} {
    lappend members $inst
    set inst [scan_source $inst]
  }
  if {[lsearch -exact $members $link] >= 0} {
    if {$clock ne "clk_core"} { error "ECO: the new flops went into a $clock chain" }
    if {[llength $members] != $length + [llength $new_flops]} { error "ECO: chain $chain has [llength $members] flops, [expr {$length + [llength $new_flops]}] expected" }
    puts "ECO: chain $chain grows from $length to [llength $members] flops"
  } elseif {[llength $members] != $length} {
    error "ECO: chain $chain has [llength $members] flops, $length expected"
  }
  puts $table "chain $chain clock $clock length [llength $members] last $last"
}
close $table

# LEGALIZATION
foreach inst $added {
  lassign [dict get $estimate [$inst getName]] x y
  set master [$inst getMaster]
  $inst setLocation [expr {round($x - [$master getWidth] / 2.0)}] [expr {round($y - [$master getHeight] / 2.0)}]
  $inst setPlacementStatus PLACED
}
proc legalize {} {
  global start block
  foreach inst [$block getInsts] {
    if {[dict exists $start [$inst getName]]} { $inst setPlacementStatus LOCKED }
  }
  detailed_placement
  set moved 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start $name]} continue
    if {[lindex [dict get $start $name] 1] ne [$inst getLocation]} { incr moved }
    $inst setPlacementStatus [lindex [dict get $start $name] 2]
  }
  check_placement -verbose
  if {$moved > 0} { error "ECO: $moved start cells moved in legalization" }
}
legalize

# LEAF TAPS
# Each leaf load now moves to the nearest net of its leaf's buffer tree that
# has fanout to spare, so that the new loads do not all sit on the tree's root.
proc buffer_tree {net} {
  set nets [list $net]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {![is_buffer $inst]} continue
      set output [[$inst findITerm X] getNet]
      if {$output ne "NULL"} { lappend nets $output }
    }
  }
  return $nets
}
set retapped 0
foreach iterm $leaf_loads {
  set net [$iterm getNet]
  set root [tree_root $net]
  lassign [pin_xy $iterm] x y
  set best ""
  foreach candidate [buffer_tree $root] {
    if {[llength [$candidate getBTerms]] > 0 && [llength [buffer_tree $candidate]] > 1} continue
    set driver [driver_of $candidate]
    if {$driver eq ""} continue
    if {[llength [$candidate getITerms]] > 8} continue
    lassign [pin_xy $driver] driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $candidate
      set best_distance $distance
    }
  }
  if {$best ne "" && $best ne $net} {
    $iterm disconnect
    $iterm connect $best
    incr retapped
  }
}
puts "ECO: $retapped leaf loads moved to a nearer net of their buffer tree"


# REPAIR
# Only new and changed nets may be buffered and only new cells sized: every
# start cell and every net whose pins are unchanged is held as it is. The
# release's extraction stands for the held nets, placement estimates for the
# others.
proc changed_nets {} {
  global block pins_before
  set nets {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} { lappend nets $net }
  }
  return $nets
}
set changed [changed_nets]
set handle [open $eco_work/changed_before_repair.txt w]
foreach net $changed { puts $handle [$net getName] }
close $handle
estimate_parasitics -placement
foreach corner {slow fast} {
  exec python3 $project/eco/filter_spef.py --spef $release/10_final_$corner.spef \
    --nets $eco_work/changed_before_repair.txt --out $eco_work/release_$corner.spef >@ stdout
  read_spef -corner $corner $eco_work/release_$corner.spef
}
foreach inst [$block getInsts] {
  if {[dict exists $start [$inst getName]]} { $inst setDoNotTouch 1 }
}
foreach net [$block getNets] { $net setDoNotTouch 1 }
foreach net $changed { $net setDoNotTouch 0 }
puts "ECO: [llength $changed] nets changed before repair"
eco_slacks before_repair

# The targets are the release's own worst slacks, +0.191 ns setup at slow
# and +0.057 ns hold at fast, so that no new path ends below them. The new
# nets are judged on estimates, hence 10% on slew and capacitance.
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0.2

# HOLD
# The resizer cannot put a hold buffer in front of a held cell's pin, such as
# the scan input of the chain flop after the new string. Each register input
# that the ECO connects gets delay cells at the pin instead, one at a time,
# until its hold slack at fast reaches the target.
set hold_target 0.06
set hold_pins {}
foreach inst [concat $new_flops $changed_registers [list $link]] {
  foreach pin {D SCD} {
    lappend hold_pins [get_pins -of_objects [get_cells [$inst getName]] -filter "name == $pin"]
  }
}
foreach inst [$block getInsts] { $inst setDoNotTouch 0 }
set delay_cells 0
foreach pin $hold_pins {
  for {set step 0} {$step < 4} {incr step} {
    set slack [get_property $pin slack_min]
    if {![string is double -strict $slack] || $slack >= $hold_target} break
    lassign [pin_xy [sta::sta_to_db_pin $pin]] x y
    insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [list $pin] -location [list [to_um $x] [to_um $y]] \
      -buffer_name eco1_hold_$delay_cells -net_name eco1_hold_net_$delay_cells
    puts [format "ECO: delay cell at %s, hold slack %.3f ns" [get_full_name $pin] $slack]
    incr delay_cells
  }
}
eco_slacks after_repair

foreach inst [$block getInsts] { $inst setDoNotTouch 0 }
foreach net [$block getNets] { $net setDoNotTouch 0 }
legalize

# NAMES
# Cells that the repair added take the ECO's prefix too.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start $name] || [string match eco1_* $name] || [lsearch -exact $new_flops $inst] >= 0} continue
  $inst rename eco1_$name
}

# NETS TO ROUTE
set changed [changed_nets]
set handle [open $build/eco1_route_nets.txt w]
set destroyed 0
foreach net $changed {
  puts $handle [$net getName]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
close $handle
set added_cells 0
set handle [open $build/eco1_new_cells.txt w]
foreach inst [$block getInsts] {
  if {[dict exists $start [$inst getName]]} continue
  puts $handle [$inst getName]
  incr added_cells
}
close $handle
puts "ECO: $added_cells cells added, [llength $removed] removed, [llength $changed] nets to route ($destroyed wires taken up)"
save_stage eco1_placed.odb
