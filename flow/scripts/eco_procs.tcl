# ECO PROCEDURES
# Shared by the rounds of the ECO stage: eco.tcl (rounds 1 and 2, full
# reroute) and eco_incremental.tcl (round 3, incremental global route). The
# caller sets ::build and ::block and loads the parasitics.

proc eco_prefix {round} {
  return [expr {$round == 0 ? "9_eco_before" : "9_eco_round$round"}]
}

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

# Slack and electrical reports of the parasitics now loaded.
proc eco_reports {prefix} {
  slack_report $::build/${prefix}_slack.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $::build/${prefix}_electrical.rpt
}

# Setup at the slow corner, slew and capacitance; with_hold adds hold at the
# fast corner, which rounds 1 and 2 leave to their hold repair.
proc eco_misses {{with_hold 0}} {
  set slack [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]
  set hold [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] min]]
  set slews [sta::max_slew_violation_count]
  set caps [sta::max_capacitance_violation_count]
  puts "ECO misses: setup $slack ns, hold $hold ns, $slews slew and $caps capacitance violations"
  return [expr {$slack < 0 || $slews > 0 || $caps > 0 || ($with_hold && $hold < 0)}]
}

# Pins over a slew or capacitance limit, read from report_check_types. A
# line that is neither a header nor a violator stops the stage.
proc electrical_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    set line [string trim $line]
    if {$line eq "" || $line in {"max slew" "max capacitance"} || [regexp {^-+$} $line]
        || [regexp {^Pin\s+Limit\s+(Slew|Cap)\s+Slack$} $line]} continue
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)$} $line -> name]} {
      error "electrical_violators: unparsed line '$line'"
    }
    if {$name ni $pins} { lappend pins $name }
  }
  return $pins
}

# LONG-WIRE DRIVERS
# The worst setup, slew and capacitance misses after routing are single gates
# whose wire the router detoured to three or four times its Steiner length,
# mostly into the channel of bank registers between the snapshot row and
# grid 0. On placement estimates they look short, so repair_design leaves
# them. A net gets an sg13g2_buf_8 at its driver, which then sees one input
# pin, when on the extracted parasitics it is over its Liberty slew or
# capacitance limit, or its slew passes 1.0 ns at a driver with less than
# 0.5 ns of setup slack (81 nets below 0.3 ns and 117 below 0.5 ns after the
# first round of this stage). A net that a large buffer already drives, a
# clock net or a port net is left to repair_design and listed.
proc long_wire_nets {} {
  set nets {}
  foreach name [electrical_violators] { dict set nets $name liberty }
  set count [sta::max_slew_violation_count]
  set_max_transition 1.0 [current_design]
  foreach name [electrical_violators] {
    if {![dict exists $nets $name]} { dict set nets $name slow }
  }
  # A design limit above every Liberty limit gives the Liberty limits back.
  set_max_transition 10.0 [current_design]
  if {[sta::max_slew_violation_count] != $count} { error "long_wire_nets: the Liberty slew limits did not come back" }
  set found {}
  dict for {name why} $nets {
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 0} {
      if {[llength [get_ports -quiet $name]] == 0} { error "long_wire_nets: no pin or port '$name'" }
      puts "ECO long wires: port $name left to repair_design"
      continue
    }
    set net [get_nets -of_objects $pin]
    set key [get_full_name $net]
    if {[dict exists $found $key]} continue
    if {[[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} {
      puts "ECO long wires: clock net $key left alone"
      continue
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      puts "ECO long wires: net $key has [llength $driver] driver pins (port or none), left to repair_design"
      continue
    }
    if {$why eq "slow" && [get_property $driver slack_max] >= 0.5} continue
    dict set found $key [list $net $driver]
  }
  return $found
}

proc buffer_long_wires {} {
  set inserted 0
  dict for {key found} [long_wire_nets] {
    lassign $found net driver
    set cell [get_property [get_cells -of_objects $driver] ref_name]
    if {[regexp {^sg13g2_buf_(8|16)$} $cell]} {
      puts "ECO long wires: net $key already driven by $cell, left to repair_design"
      continue
    }
    lassign [[sta::sta_to_db_pin $driver] getAvgXY] ok x y
    if {!$ok} { error "buffer_long_wires: no location for [get_full_name $driver]" }
    insert_buffer -buffer_cell sg13g2_buf_8 -net $net -location [list [to_um $x] [to_um $y]] -buffer_name eco_wire
    puts "ECO long wires: sg13g2_buf_8 after [get_full_name $driver] ($cell) on $key"
    incr inserted
  }
  puts "ECO long wires: $inserted buffers inserted"
}

# Setup repair can leave strings of rebuffer cells on a side path, 47 in a row
# after the first hybrid round (6 ns on one path). Buffers fed by another
# rebuffer go, as at placement. The list is never empty when remove_buffers
# runs, because remove_buffers without names strips every buffer.
proc remove_chained_rebuffers {} {
  set chained {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match rebuffer* [$inst getName]]} continue
    set input [[$inst findITerm A] getNet]
    if {$input eq "NULL"} continue
    foreach iterm [$input getITerms] {
      if {[$iterm isOutputSignal] && [string match rebuffer* [[$iterm getInst] getName]]} {
        lappend chained [$inst getName]
      }
    }
  }
  puts "ECO removing [llength $chained] chained rebuffer cells"
  if {[llength $chained] > 0} {
    remove_buffers {*}$chained
  }
}

proc eco_round {round incremental} {
  global block build
  remove_fillers
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
  }
  # Parasitics of a round: placement estimates are set up first, so that every
  # net the repair creates or changes is estimated from its Steiner tree, and
  # the extraction is then read over them for every routed net. Without
  # estimates (the first ECO run) the repair timed its new nets on the
  # Liberty's wire-load model with no wire, strung sg13g2_buf_1 on 316 fF nets,
  # and its buffering failed on every long net (RSZ-0075). On the routed
  # database the placement estimates alone read -0.06 ns of setup slack where
  # extraction reads -2.55.
  estimate_parasitics -placement
  foreach corner {slow fast} { read_spef -corner $corner $build/[eco_prefix [expr {$round - 1}]]_$corner.spef }

  # Sign-off wants a buffer at each port that switches. buffer_ports leaves
  # the clock ports alone.
  if {$round == 1} {
    buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_4
  }
  remove_chained_rebuffers
  # An incremental global route keeps the guides of every net that the round
  # leaves alone and routes only the nets that it dirties. It is opened after
  # the chains go: buffers removed from a detailed-routed block inside it
  # stopped it (GRT-0703, no segment connects to the pin position).
  if {$incremental} { global_route -start_incremental }
  buffer_long_wires
  # Margins of 10% on slew and capacitance and 0.05 ns on setup cover the
  # rerouted nets, which are judged on estimates until the next extraction.
  repair_design -slew_margin 10 -cap_margin 10
  repair_timing -setup -setup_margin 0.05 -repair_tns 100
  # The chains bought some slack that is lost with them. A second pass only
  # sizes, swaps pins and clones, so it cannot string buffers again. In an
  # incremental round the chains stay, for the reason above.
  if {!$incremental} { remove_chained_rebuffers }
  repair_timing -setup -setup_margin 0.05 -repair_tns 100 -skip_buffering
  # The hold margin of 0.05 ns covers the new route: with 0.03 ns the first
  # round of this stage ended at -0.030 ns at the fast corner.
  repair_timing -hold -hold_margin 0.05 -max_buffer_percent 5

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
  puts "ECO round $round: [llength $changed] instances new, resized or moved"

  # REROUTE
  # Every signal wire is taken up and detailed routing starts again from the
  # guides. The router cannot read back its own wrong-way jogs at the SRAMs'
  # off-grid pins and at the ports (DRT-1010, non-orthogonal wire), and taking
  # up only the touched nets left it far from converging. A full round routes
  # the whole block globally again, with the settings of the global route
  # stage; an incremental round keeps every other net's guides.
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
  if {$incremental} {
    global_route -end_incremental -congestion_report_file $build/9_eco_congestion_$round.rpt
  } else {
    foreach {layer adjustment} {Metal2 0.65 Metal3 0.50 Metal4 0.15 Metal5 0.15 TopMetal1 0.15} {
      set_global_routing_layer_adjustment $layer $adjustment
    }
    # The worst tenth of the nets by slack go first in the congestion
    # iterations, timed on the extraction where they are unchanged: the
    # detours that the long-wire buffers answer came from a route that ranked
    # no net above another.
    global_route -congestion_iterations 100 -critical_nets_percentage 10 \
      -congestion_report_file $build/9_eco_congestion_$round.rpt -verbose
  }

  set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  set route_args [list -output_drc $build/9_eco_drc_$round.rpt -droute_end_iter 64 -verbose 1]
  detailed_route {*}$route_args
  for {set pass 0} {$pass < 3 && [check_antennas -report_file $build/9_eco_antennas_$round.rpt] > 0} {incr pass} {
    repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 20
    detailed_placement
    detailed_route {*}$route_args
  }
  filler_placement $fill_cells
  global_connect
  check_antennas -report_file $build/9_eco_antennas_$round.rpt
}
