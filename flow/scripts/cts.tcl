source $::env(PROJECT_DIR)/flow/scripts/common.tcl
load_stage 5_place.odb
source $project/flow/scripts/parasitics.tcl
set block [ord::get_db_block]
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# A net never takes its driver's name: the SPEF reader would take the net's
# nodes (name:N) for pins of that instance and drop their parasitics.
proc add_clock_buffer {name master x y input} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master]
  set inst [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
  set x [expr {$x - [to_um [$master getWidth]] / 2}]
  set y [expr {$y - [to_um [$master getHeight]] / 2}]
  $inst setLocation [um $x] [um $y]
  $inst setPlacementStatus PLACED
  return $output
}

proc nearest_net {x points} {
  set nearest ""
  set distance 1e9
  foreach point $points {
    if {abs([lindex $point 0] - $x) < $distance} {
      set distance [expr {abs([lindex $point 0] - $x)}]
      set nearest [lindex $point 1]
    }
  }
  return $nearest
}

proc box_centre {box} {
  return [list [to_um [expr {([$box xMin] + [$box xMax]) / 2}]] [to_um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# CENTRE COLUMN AND SPINE
# The column is the gap between the second and third bank of each grid row,
# and the spine is the logic between the two rows.
set rows {}
foreach inst [macros_of RM_IHPSG13_2P_256x32_c2_bm_bist] {
  dict lappend rows [[$inst getBBox] yMin] $inst
}
if {[dict size $rows] != 2} { error "expected two grid rows, found [dict size $rows]" }
set column_left -1e9
set column_right 1e9
set spine_bottom -1e9
set spine_top 1e9
dict for {row_y banks} $rows {
  set banks [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $banks]
  set column_left [expr {max($column_left, [to_um [[[lindex $banks 1] getBBox] xMax]])}]
  set column_right [expr {min($column_right, [to_um [[[lindex $banks 2] getBBox] xMin]])}]
  set bank_box [[lindex $banks 0] getBBox]
  if {[[lindex $banks 0] getOrient] eq "MX"} {
    set spine_bottom [expr {max($spine_bottom, [to_um [$bank_box yMax]])}]
  } else {
    set spine_top [expr {min($spine_top, [to_um [$bank_box yMin]])}]
  }
}
set core [$block getCoreArea]
set core_left [to_um [$core xMin]]
set core_right [to_um [$core xMax]]
set core_top [to_um [$core yMax]]
set column_x [expr {($column_left + $column_right) / 2}]
set spine_y [expr {($spine_bottom + $spine_top) / 2}]
puts [format "CTS centre column x %.1f to %.1f, spine y %.1f to %.1f" $column_left $column_right $spine_bottom $spine_top]

# CLOCK GATES AT THEIR REGISTERS
# The placer puts a clock gate next to its enable logic, which can be a few
# hundred um from its registers. Each gate moves to the centroid of its
# registers, so that its own tree starts there and stays shallow.
set gates_moved 0
foreach inst [$block getInsts] {
  set gated [$inst findITerm GCLK]
  if {$gated eq "NULL" || [$gated getNet] eq "NULL"} continue
  set x 0.0
  set y 0.0
  set count 0
  foreach iterm [[$gated getNet] getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    lassign [box_centre [[$iterm getInst] getBBox]] sink_x sink_y
    set x [expr {$x + $sink_x}]
    set y [expr {$y + $sink_y}]
    incr count
  }
  if {$count == 0} continue
  set master [$inst getMaster]
  $inst setLocation [um [expr {$x / $count - [to_um [$master getWidth]] / 2}]] \
    [um [expr {$y / $count - [to_um [$master getHeight]] / 2}]]
  incr gates_moved
}
puts "CTS $gates_moved clock gates placed at their registers"

# CLK_CORE SINKS
# Every load of the port net must be a register, a clock gate or an SRAM
# clock pin. A gate with more than 8 registers behind it is a large gate,
# which needs a leaf tree of its own below it.
set clock_net [[$block findBTerm clk_core] getNet]
set cell_sinks {}
set gate_sinks {}
set sram_sinks {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  set gated [$inst findITerm GCLK]
  if {[[$inst getMaster] isBlock]} {
    dict lappend sram_sinks $inst $iterm
  } elseif {[[$iterm getMTerm] getName] ne "CLK"} {
    error "clk_core drives [$inst getName]/[[$iterm getMTerm] getName], which is no clock sink"
  } elseif {$gated ne "NULL" && [llength [[$gated getNet] getITerms]] > 9} {
    lappend gate_sinks $iterm
  } else {
    lappend cell_sinks $iterm
  }
}
puts "CTS clk_core: [llength $cell_sinks] register and small gate pins, [llength $gate_sinks] large gates, [dict size $sram_sinks] SRAMs"

# TRUNK DOWN THE CENTRE COLUMN
# Trunk buffers are about 200 um apart: the first one next to the pin, the
# last one (the hub) in the middle of the spine.
set trunk_cell sg13g2_buf_16
set trunk_nets [list $clock_net]
set trunk_buffers {}
set hub_above [expr {($core_top - 12.0 + $spine_y) / 2}]
set net $clock_net
foreach {name y} [list clk_core_trunk_north [expr {$core_top - 12.0}] clk_core_trunk_column $hub_above clk_core_hub $spine_y] {
  set net [add_clock_buffer $name $trunk_cell $column_x $y $net]
  lappend trunk_nets $net
  lappend trunk_buffers $name
}
set hub $net

# TRUNK ALONG THE SPINE
# Each half of the spine gets a one-dimensional H-tree: a repeater, a branch
# point at the middle of the half, two nodes at its quarters and two taps
# under each node, so every tap is the same wire length and buffer count from the hub.
set taps {}
set nodes {}
set repeaters {}
set branches {}
foreach side {west east} sign {-1 1} span [list [expr {$column_x - $core_left}] [expr {$core_right - $column_x}]] {
  set repeater [add_clock_buffer clk_core_${side}_repeater $trunk_cell [expr {$column_x + $sign * $span / 4}] $spine_y $hub]
  set branch_x [expr {$column_x + $sign * $span / 2}]
  set branch [add_clock_buffer clk_core_${side}_branch $trunk_cell $branch_x $spine_y $repeater]
  lappend trunk_nets $repeater $branch
  lappend repeaters $repeater
  lappend branches $branch
  lappend trunk_buffers clk_core_${side}_repeater clk_core_${side}_branch
  foreach outer {0 1} node_sign {-1 1} {
    set node_x [expr {$branch_x + $node_sign * $span / 4}]
    set node [add_clock_buffer clk_core_${side}_node_$outer $trunk_cell $node_x $spine_y $branch]
    lappend trunk_nets $node
    lappend trunk_buffers clk_core_${side}_node_$outer
    lappend nodes [list $node_x $node]
    foreach inner {0 1} tap_sign {-1 1} {
      set tap_x [expr {$node_x + $tap_sign * $span / 8}]
      set name clk_core_${side}_tap_[expr {2 * $outer + $inner}]
      lappend taps [list $tap_x [add_clock_buffer $name sg13g2_buf_8 $tap_x $spine_y $node]]
      lappend trunk_buffers $name
    }
  }
}

# LEAF SINKS TO TAPS
# Each register and clock gate goes to the tap nearest along the spine.
foreach iterm $cell_sinks {
  set x [lindex [box_centre [[$iterm getInst] getBBox]] 0]
  $iterm disconnect
  $iterm connect [nearest_net $x $taps]
}

# SRAM CLOCK BRANCHES
# The SRAM clock pins hang on the spine nodes through one buffer at the
# macro, one level above the taps and the leaf trees. They are clocked early
# by the taps' and leaves' delay less this buffer's, which gives the read data
# its time to the capture registers and covers the macros' address hold.
foreach {inst iterms} $sram_sinks {
  set pin_x 0.0
  set pin_y 0.0
  foreach iterm $iterms {
    lassign [box_centre [$iterm getBBox]] x y
    set pin_x [expr {$pin_x + $x / [llength $iterms]}]
    set pin_y [expr {$pin_y + $y / [llength $iterms]}]
  }
  set nearest [nearest_net $pin_x $nodes]
  set towards_spine [expr {$pin_y < $spine_y ? 8.0 : -8.0}]
  set name clk_core_sram_[regsub -all {[^A-Za-z0-9]+} [$inst getName] _]
  set branch [add_clock_buffer $name sg13g2_buf_8 $pin_x [expr {$pin_y + $towards_spine}] $nearest]
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $branch
  }
}

# LARGE CLOCK GATES
# A large gate's own delay and its leaf tree would come on top of the tap and
# the tap's tree. Large gates therefore hang on the branch point of their half
# of the spine, through feed buffers that each take the next 8 gates along
# the spine, so that they start ahead of the taps. Gates with more than 64
# registers get one more level of tree and hang one level higher, on the
# repeater.
set feed_count 0
foreach side {west east} repeater $repeaters branch $branches {
  foreach level {deep large} source [list $repeater $branch] {
    set gates {}
    foreach iterm $gate_sinks {
      set x [lindex [box_centre [[$iterm getInst] getBBox]] 0]
      set gated [[[$iterm getInst] findITerm GCLK] getNet]
      set deep [expr {[llength [$gated getITerms]] > 65}]
      if {($side eq "west") == ($x < $column_x) && ($level eq "deep") == $deep} { lappend gates [list $x $iterm] }
    }
    set gates [lsort -real -index 0 $gates]
    for {set first 0} {$first < [llength $gates]} {incr first 8} {
      set group [lrange $gates $first [expr {$first + 7}]]
      set x 0.0
      set y 0.0
      foreach gate $group {
        lassign [box_centre [[[lindex $gate 1] getInst] getBBox]] gate_x gate_y
        set x [expr {$x + $gate_x / [llength $group]}]
        set y [expr {$y + $gate_y / [llength $group]}]
      }
      set name clk_core_gate_feed_$feed_count
      set feed [add_clock_buffer $name sg13g2_buf_8 $x $y $source]
      incr feed_count
      foreach gate $group {
        [lindex $gate 1] disconnect
        [lindex $gate 1] connect $feed
      }
    }
  }
}

# Taps without sinks go, so that no buffer drives an open net.
foreach tap $taps {
  set net [lindex $tap 1]
  if {[llength [$net getITerms]] > 1} continue
  set name [[[$net getFirstOutput] getInst] getName]
  odb::dbInst_destroy [$block findInst $name]
  odb::dbNet_destroy $net
  set trunk_buffers [lsearch -all -inline -not -exact $trunk_buffers $name]
  set taps [lsearch -all -inline -not -exact $taps $tap]
  puts "CTS tap $name has no sinks and is removed"
}

foreach net $trunk_nets {
  set loads [expr {[llength [$net getITerms]] - 1}]
  if {$loads > 8} { error "trunk net [$net getName] drives $loads loads, more than the fanout limit" }
}

# The trunk stays where it was designed: legalized once, then fixed.
detailed_placement
foreach name $trunk_buffers {
  [$block findInst $name] setPlacementStatus FIRM
}

# TRUNK ROUTING RULE
# Twice the minimum width and spacing on every routing layer, which keeps the
# trunk's average current within the derated limit.
set widths {}
set spacings {}
foreach layer {Metal2 Metal3 Metal4 Metal5 TopMetal1} {
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  lappend widths $layer [expr {2 * [to_um [$tech_layer getWidth]]}]
  lappend spacings $layer [expr {2 * [to_um [$tech_layer getSpacing]]}]
}
create_ndr -name clock_trunk -width $widths -spacing $spacings
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}

# LEAF TREES
# The tap nets, every gated clock and clk_reg get trees of their own. The
# fanout limit of 8 holds for clocks too, so clusters have 8 sinks at most.
set tree_nets [lmap tap $taps {[lindex $tap 1] getName}]
lappend tree_nets [[[$block findBTerm clk_reg] getNet] getName]
foreach inst [$block getInsts] {
  set gated [$inst findITerm GCLK]
  if {$gated ne "NULL" && [$gated getNet] ne "NULL"} { lappend tree_nets [[$gated getNet] getName] }
}
# The names go as one plain string: as a Tcl list, names with escaped
# brackets would arrive in braces and match no net (CTS-0056).
clock_tree_synthesis -clk_nets [join $tree_nets " "] \
  -root_buf sg13g2_buf_8 -buf_list {sg13g2_buf_4 sg13g2_buf_8} \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -distance_between_buffers 200 -dont_use_dummy_load -repair_clock_nets

detailed_placement

# LONG LEAF WIRES
# The tree builder leaves a buffer at its H-tree point even when its loads
# sit a few hundred um away, and the clock slew at those loads then breaks
# the limit. Such a net gets a second buffer at the centre of its loads.
set leaf_count 0
foreach net [[ord::get_db_block] getNets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || $driver eq "" || ![string match clkbuf_* [[$driver getInst] getName]]} continue
  lassign [box_centre [[$driver getInst] getBBox]] driver_x driver_y
  set loads {}
  set iterms {}
  set farthest 0.0
  set x 0.0
  set y 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    lassign [box_centre [[$iterm getInst] getBBox]] load_x load_y
    set farthest [expr {max($farthest, abs($load_x - $driver_x) + abs($load_y - $driver_y))}]
    set x [expr {$x + $load_x}]
    set y [expr {$y + $load_y}]
    lappend iterms $iterm
    lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  }
  if {$farthest < 200.0} continue
  set name clk_leaf_repeater_$leaf_count
  insert_buffer -buffer_cell sg13g2_buf_8 -net [get_full_name [get_nets -of_objects [lindex $loads 0]]] -load_pins $loads \
    -buffer_name $name -net_name ${name}_net
  set inst [[[[lindex $iterms 0] getNet] getFirstOutput] getInst]
  set master [$inst getMaster]
  $inst setLocation [um [expr {$x / [llength $loads] - [to_um [$master getWidth]] / 2}]] \
    [um [expr {$y / [llength $loads] - [to_um [$master getHeight]] / 2}]]
  $inst setPlacementStatus PLACED
  incr leaf_count
}
puts "CTS $leaf_count long leaf nets repeated"
detailed_placement

# FANOUT OF THE TREE'S OWN BUFFERS
# The Liberty fanout limit of 8 holds for clock nets too, and the tree builder
# can leave more on a small tree's root (16 on the clk_reg root of the final
# run at commit 010702d). Such a net's loads are cut by x into groups of 8 at
# most, and each group gets a buffer at its centre, so that every load of the
# net gains the same stage.
set split_count 0
foreach net [[ord::get_db_block] getNets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || $driver eq ""} continue
  set driver_name [[$driver getInst] getName]
  if {![string match clkbuf_* $driver_name] && ![string match clk_leaf_repeater_* $driver_name]} continue
  set iterms [lmap iterm [$net getITerms] {expr {[$iterm getIoType] eq "INPUT" ? $iterm : [continue]}}]
  if {[llength $iterms] <= 8} continue
  set iterms [lsort -command {apply {{a b} {
    expr {[lindex [box_centre [[$a getInst] getBBox]] 0] < [lindex [box_centre [[$b getInst] getBBox]] 0] ? -1 : 1}
  }}} $iterms]
  set groups [expr {([llength $iterms] + 7) / 8}]
  set size [expr {([llength $iterms] + $groups - 1) / $groups}]
  for {set first 0} {$first < [llength $iterms]} {incr first $size} {
    set group [lrange $iterms $first [expr {$first + $size - 1}]]
    set loads [lmap iterm $group {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
    set name clk_fanout_split_$split_count
    insert_buffer -buffer_cell sg13g2_buf_8 -net [get_full_name [get_nets -of_objects [lindex $loads 0]]] \
      -load_pins $loads -buffer_name $name -net_name ${name}_net
    set x 0.0
    set y 0.0
    foreach iterm $group {
      lassign [box_centre [[$iterm getInst] getBBox]] load_x load_y
      set x [expr {$x + $load_x / [llength $group]}]
      set y [expr {$y + $load_y / [llength $group]}]
    }
    set inst [[[[lindex $group 0] getNet] getFirstOutput] getInst]
    set master [$inst getMaster]
    $inst setLocation [um [expr {$x - [to_um [$master getWidth]] / 2}]] [um [expr {$y - [to_um [$master getHeight]] / 2}]]
    $inst setPlacementStatus PLACED
    incr split_count
  }
  puts "CTS $driver_name drove [llength $iterms] clock loads, split into $groups groups"
}
puts "CTS $split_count fanout split buffers"
detailed_placement

# PROPAGATED CLOCKS
# The SDC is read again once the tree exists, so that the port budgets
# refer to the registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc $project/flow/constraints/func.sdc
estimate_parasitics -placement

# CLOCK REPORT
# Each clock pin's arrival is taken midway between its early and late
# latency at one corner. Insertion delay is the registers' mean, skew the
# spread of their arrivals, and the SRAM offset the registers' mean less the
# SRAM clock pins' mean, so that a positive offset means the SRAMs are early.
proc clock_pin_arrival {pin scene} {
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[lindex [$path tag] 1] eq $scene} { lappend times [$path arrival] }
    }
    $paths finish
  }
  if {[llength $times] == 0} { return "" }
  return [expr {1e9 * ([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2}]
}

proc clock_report {file} {
  sta::worst_slack_cmd max
  set out [open $file w]
  puts $out [format "%-8s %-6s %9s %9s %9s %9s %9s %9s" clock corner registers mean_ns min_ns max_ns skew_ns sram_early_ns]
  foreach clock {clk_core clk_reg} {
    set registers {}
    set srams {}
    foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
      if {[get_property [get_cells -of_objects $pin] is_memory]} { lappend srams $pin } else { lappend registers $pin }
    }
    foreach scene {slow fast} {
      set arrivals {}
      foreach pin $registers {
        set arrival [clock_pin_arrival $pin $scene]
        if {$arrival ne ""} { lappend arrivals $arrival }
      }
      set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
      set low [tcl::mathfunc::min {*}$arrivals]
      set high [tcl::mathfunc::max {*}$arrivals]
      set offset -
      if {[llength $srams] > 0} {
        set sram_arrivals [lmap pin $srams {clock_pin_arrival $pin $scene}]
        set offset [format %.3f [expr {$mean - [tcl::mathop::+ {*}$sram_arrivals] / [llength $sram_arrivals]}]]
      }
      puts $out [format "%-8s %-6s %9d %9.3f %9.3f %9.3f %9.3f %9s" $clock $scene [llength $arrivals] \
        $mean $low $high [expr {$high - $low}] $offset]
    }
  }
  close $out
  puts [exec cat $file]
}

clock_report $build/6_cts_clock_unbalanced.rpt

# BALANCING
# The tree builder balances no tree against another, and a tree's depth
# follows its sink count. Every tap and large gate whose registers are early
# against the latest tree therefore gets buffers ahead of it. The first
# buffer measures the step, and the rest follow in one go.
proc tree_sinks {net} {
  set sinks {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      set gated [$inst findITerm GCLK]
      if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        lappend pending [[$inst findITerm X] getNet]
      } elseif {$gated ne "NULL"} {
        lappend pending [$gated getNet]
      } else {
        lappend sinks [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
  return $sinks
}

proc mean_arrival {pins scene} {
  sta::worst_slack_cmd max
  set arrivals [lmap pin $pins {clock_pin_arrival $pin $scene}]
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

set roots {}
foreach tap $taps {
  set name [[[[lindex $tap 1] getFirstOutput] getInst] getName]
  dict set roots $name [list [get_pins $name/A] [tree_sinks [lindex $tap 1]]]
}
set tap_sinks [concat {*}[lmap {name root} $roots {lindex $root 1}]]
foreach iterm $gate_sinks {
  set name [[$iterm getInst] getName]
  dict set roots $name [list [get_pins $name/CLK] [tree_sinks [[[$iterm getInst] findITerm GCLK] getNet]]]
}
# The target stays within 0.3 ns of the taps' mean to bound the insertion delay.
set tap_mean [mean_arrival $tap_sinks slow]
set latest [tcl::mathfunc::max {*}[dict values [dict map {name root} $roots {mean_arrival [lindex $root 1] slow}]]]
set target [expr {min($latest, $tap_mean + 0.3)}]
puts [format "CTS balancing target %.3f ns, taps' mean %.3f ns, latest root %.3f ns" $target $tap_mean $latest]
set delay_count 0
dict for {name root} $roots {
  lassign $root pin sinks
  set unbalanced [mean_arrival $sinks slow]
  set latency $unbalanced
  set inserted 0
  set count 1
  while {$target - $latency > 0.05 && $count > 0} {
    for {set i 0} {$i < $count} {incr i} {
      insert_buffer -buffer_cell sg13g2_buf_2 -net [get_full_name [get_nets -of_objects $pin]] -load_pins $pin \
        -buffer_name clk_core_delay_$delay_count -net_name clk_core_delay_${delay_count}_net
      incr delay_count
      incr inserted
    }
    set previous $latency
    set latency [mean_arrival $sinks slow]
    set step [expr {max(0.02, ($latency - $previous) / $count)}]
    set count [expr {$inserted == 1 ? min(7, int(round(($target - $latency) / $step))) : 0}]
  }
  puts [format "CTS %s: %d delay buffers, latency %.3f to %.3f ns against %.3f ns" $name $inserted $unbalanced $latency $target]
}
detailed_placement
estimate_parasitics -placement

# SLACK REPORT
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

clock_report $build/6_cts_clock_before_repair.rpt
slack_report $build/6_cts_slack_before_repair.rpt

# TIMING REPAIR
# Setup is repaired against the slow corner and hold at both corners, with
# a margin on hold because the router still adds its own delay.
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0.0 -repair_tns 100

# Setup repair strings dozens of single-load buffers in series on a side
# path and leaves that path a nanosecond late. Those chains go, and a
# sizing-only pass follows.
proc buffer_chains {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match rebuffer* [$inst getName]]} continue
    set output [$inst findITerm X]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    set loads [lsearch -all -inline -not -exact [[$output getNet] getITerms] $output]
    if {[llength $loads] != 1} continue
    set next [[lindex $loads 0] getInst]
    if {[string match rebuffer* [$next getName]] && [string match sg13g2_buf_* [[$next getMaster] getName]]} {
      lappend names [$inst getName] [$next getName]
    }
  }
  return [lsort -unique $names]
}
set chain_buffers [buffer_chains]
puts "CTS [llength $chain_buffers] buffers in chains removed"
# remove_buffers with no names would take every buffer, the clock tree too.
if {[llength $chain_buffers] > 0} {
  remove_buffers {*}$chain_buffers
  estimate_parasitics -placement
  repair_timing -setup -setup_margin 0.0 -repair_tns 100 -skip_buffering
}

repair_timing -hold -hold_margin 0.05 -max_buffer_percent 10
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.0 -repair_tns 100 -skip_buffering
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

clock_report $build/6_cts_clock.rpt
slack_report $build/6_cts_slack.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/6_cts_electrical.rpt
save_stage 6_cts.odb
