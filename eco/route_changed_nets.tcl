set_thread_count $::env(STAGE_THREADS)
set input $::env(ECO_ROUTE_IN)
set output $::env(ECO_ROUTE_OUT)
set work $::env(ECO_ROUTE_WORK)
file mkdir $work
set started [clock seconds]
proc elapsed {} { return "[expr {[clock seconds] - $::started}] s" }

# WIRE OPS
# The wire's own opcodes, read raw because odb's decoder returns no patch
# rectangles to Tcl. Each op is one of {PATH layer type}, {JUNCTION index
# type}, {RULE rule half_width}, {POINT index x y extension has_extension
# colinear}, {VIA index name tech|block exit_layer}, {RECT dx1 dy1 dx2 dy2},
# {ITERM instance terminal} and {BTERM port}, with names in place of ids.
set wire_types {0 NONE 32 COVER 64 FIXED 96 ROUTED 128 NOSHIELD}

proc wire_ops {wire} {
  set block [$wire getBlock]
  set tech [[$block getDb] getTech]
  set length [$wire length]
  set ops {}
  set points 0
  set x 0
  set y 0
  for {set index 0} {$index < $length} {incr index} {
    set opcode [$wire getOpcode $index]
    set value [$wire getData $index]
    switch [expr {$opcode & 0x1f}] {
      0 {
        lappend ops [list PATH [[odb::dbTechLayer_getTechLayer $tech $value] getName] [dict get $::wire_types [expr {$opcode & 0xe0}]]]
        set points 0
      }
      2 {
        lappend ops [list JUNCTION $value [dict get $::wire_types [expr {$opcode & 0xe0}]]]
        set points 0
      }
      3 {
        # The rule is the net's own on the path's layer, checked by id since
        # odb gives Tcl no lookup of a layer rule by id.
        set rule NULL
        set ndr [[$wire getNet] getNonDefaultRule]
        if {$ndr ne "NULL"} { set rule [$ndr getLayerRule [$tech findLayer [lindex $ops end 1]]] }
        if {$rule eq "NULL" || [$rule getId] != $value} {
          error "wire_ops: layer rule $value in the wire of [[$wire getNet] getName] is not the net's own"
        }
        lappend ops [list RULE [$ndr getName] [expr {[$rule getWidth] / 2}]]
      }
      4 - 5 - 6 {
        set start $index
        set colinear 0
        switch [expr {$opcode & 0x1f}] {
          4 {
            set x $value
            if {$points == 0} {
              incr index
              set opcode [$wire getOpcode $index]
              set y [$wire getData $index]
            }
          }
          5 { set y $value }
          6 { set colinear 1 }
        }
        set extension 0
        set has_extension [expr {($opcode & 0x80) != 0}]
        if {$colinear && $has_extension} {
          set extension $value
        } elseif {$has_extension} {
          incr index
          set extension [$wire getData $index]
        }
        incr points
        lappend ops [list POINT $start $x $y $extension $has_extension $colinear]
      }
      7 - 8 {
        if {($opcode & 0x1f) == 7} {
          set via [odb::dbVia_getVia $block $value]
          set kind block
        } else {
          set via [odb::dbTechVia_getTechVia $tech $value]
          set kind tech
        }
        set exit [expr {$opcode & 0x80 ? [$via getTopLayer] : [$via getBottomLayer]}]
        lappend ops [list VIA $index [$via getName] $kind [$exit getName]]
      }
      9 {
        set iterm [odb::dbITerm_getITerm $block $value]
        lappend ops [list ITERM [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
      }
      10 {
        lappend ops [list BTERM [[odb::dbBTerm_getBTerm $block $value] getName]]
      }
      14 {
        lappend ops [list RECT $value [$wire getData [incr index]] [$wire getData [incr index]] [$wire getData [incr index]]]
      }
      11 - 12 - 15 - 16 - 17 {}
      default {
        error "wire_ops: opcode $opcode in the wire of [[$wire getNet] getName] is not handled"
      }
    }
  }
  return $ops
}

# WIRE SHAPES
# The shapes of a wire, as odb's own shape iterator makes them: a segment is
# half a width wide on each side of its path and extends half a width past
# its ends unless an extension is given, a wrong-way segment takes the
# layer's wrong-way width, and a via sits on the last point. Each shape is
# {rect LAYER x1 y1 x2 y2} or {via NAME x y}.
proc wire_shapes {ops} {
  set shapes {}
  set has_width 0
  set ext 0
  set has_ext 0
  set places {}
  foreach op $ops {
    switch [lindex $op 0] {
      PATH {
        set layer [lindex $op 1]
        lassign [dict get $::layer_widths $layer] half wrong_half direction
        set points 0
      }
      JUNCTION {
        lassign [dict get $places [lindex $op 1]] x y layer
        lassign [dict get $::layer_widths $layer] half wrong_half direction
        set points 0
        set has_ext 0
      }
      RULE {
        set half [lindex $op 2]
        set has_width 1
      }
      POINT {
        lassign $op kind index next_x next_y next_ext has_next_ext colinear
        dict set places $index [list $next_x $next_y $layer]
        if {$colinear} {
          # A colinear point with an extension sets that end's extension,
          # one after an extension cancels it, and otherwise it stands for
          # a square of the wire's width.
          incr points
          if {$has_next_ext} {
            set ext $next_ext
            set has_ext 1
          } elseif {$has_ext} {
            set has_ext 0
          } elseif {$points > 1} {
            lappend shapes [list rect $layer [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]]
          }
          continue
        }
        if {$points > 0} {
          set across $half
          if {!$has_width && (($next_y == $y && $direction eq "VERTICAL") || ($next_x == $x && $direction eq "HORIZONTAL"))} {
            set across $wrong_half
          }
          set low_ext [expr {$has_ext ? $ext : $half}]
          set high_ext [expr {$has_next_ext ? $next_ext : $half}]
          if {$next_x == $x && $next_y > $y} {
            set box [list [expr {$x - $across}] [expr {$y - $low_ext}] [expr {$x + $across}] [expr {$next_y + $high_ext}]]
          } elseif {$next_x == $x && $next_y < $y} {
            set box [list [expr {$x - $across}] [expr {$next_y - $high_ext}] [expr {$x + $across}] [expr {$y + $low_ext}]]
          } elseif {$next_y == $y && $next_x > $x} {
            set box [list [expr {$x - $low_ext}] [expr {$y - $across}] [expr {$next_x + $high_ext}] [expr {$y + $across}]]
          } elseif {$next_y == $y && $next_x < $x} {
            set box [list [expr {$next_x - $high_ext}] [expr {$y - $across}] [expr {$x + $low_ext}] [expr {$y + $across}]]
          } else {
            error "wire_shapes: segment ($x $y) to ($next_x $next_y) on $layer is not orthogonal"
          }
          lappend shapes [list rect $layer {*}$box]
        }
        lassign [list $next_x $next_y $next_ext $has_next_ext] x y ext has_ext
        incr points
      }
      VIA {
        lassign $op kind index name via_kind layer
        dict set places $index [list $x $y $layer]
        lassign [dict get $::layer_widths $layer] layer_half wrong_half direction
        if {!$has_width} { set half $layer_half }
        set has_ext 0
        lappend shapes [list via $name $x $y]
      }
      RECT {
        lassign $op kind dx1 dy1 dx2 dy2
        lappend shapes [list rect $layer [expr {$x + $dx1}] [expr {$y + $dy1}] [expr {$x + $dx2}] [expr {$y + $dy2}]]
      }
    }
  }
  return $shapes
}

# DIGESTS
# One record for each net (its pins, wire shapes and special boxes) and one
# for each instance and port, so that two databases can be compared net by net.
proc sbox_records {net} {
  set records {}
  foreach swire [$net getSWires] {
    lappend records [list swire [$swire getWireType]]
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
        lappend records [list via [$via getName] {*}[$box getViaXY] [$box getWireShapeType]]
      } else {
        lappend records [list rect [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$box getWireShapeType]]
      }
    }
  }
  return $records
}

proc net_records {block} {
  set records {}
  foreach net [$block getNets] {
    set pins [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
    lappend pins {*}[lmap bterm [$net getBTerms] {$bterm getName}]
    set wire [$net getWire]
    set ops [expr {$wire eq "NULL" ? {} : [wire_ops $wire]}]
    dict set records [$net getName] [list [$net getSigType] [$net isSpecial] $pins $ops [wire_shapes $ops] [sbox_records $net]]
  }
  return $records
}

proc placement_records {block} {
  set records {}
  foreach inst [$block getInsts] {
    lappend records [list inst [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  }
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      lappend records [list pin [$bterm getName] [$bpin getPlacementStatus] {*}[lmap box [$bpin getBoxes] {list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]}]]
    }
  }
  return $records
}

proc write_records {file records} {
  set out [open $file w]
  dict for {name record} $records { puts $out [list $name $record] }
  close $out
  return [lindex [exec sha256sum $file] 0]
}

# NETS TO ROUTE
read_db $input
set block [ord::get_db_block]
set tech [ord::get_db_tech]
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING"} continue
  dict set layer_widths [$layer getName] [list [expr {[$layer getWidth] / 2}] [expr {[$layer getWrongWayWidth] / 2}] [$layer getDirection]]
}
set listed {}
set in [open $::env(ECO_ROUTE_NETS)]
foreach line [split [read $in] "\n"] {
  set name [string trim $line]
  if {$name eq ""} continue
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "route_changed_nets: no net $name in $input" }
  if {[$net isSpecial]} { error "route_changed_nets: listed net $name is special" }
  if {[llength [$net getSWires]] > 0} { error "route_changed_nets: listed net $name has special wiring" }
  dict set listed $name 1
}
close $in
puts "route_changed_nets: [dict size $listed] nets to route ([elapsed])"

set before_nets [net_records $block]

# A listed net that still has its wire is routed again from scratch.
set taken_up 0
dict for {name -} $listed {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr taken_up
  }
}
puts "route_changed_nets: $taken_up listed nets had wires, taken up"
set before_placement [placement_records $block]
puts "route_changed_nets: input digested ([elapsed])"

# HOLD EVERY OTHER NET
# In this scratch copy each net that keeps its wire becomes special, with
# its shapes as special boxes. The router treats special wiring as fixed and
# never reads it back as its own, so its wrong-way jogs at the SRAM pins and
# ports (DRT-1010) stay out of the way, and global routing counts the boxes
# as blockages.
#
# A held wire on Metal1 or Metal2 over a new cell can cover the only access
# to its pins, and no iteration of the router clears that. Such nets, found
# over the cells that ECO_ROUTE_CELLS names, are routed with the listed ones.
set cell_buckets {}
set bucket_size 20000
if {[info exists ::env(ECO_ROUTE_CELLS)]} {
  set in [open $::env(ECO_ROUTE_CELLS)]
  foreach name [split [read $in] "\n"] {
    set name [string trim $name]
    if {$name eq ""} continue
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "route_changed_nets: no cell $name in $input" }
    set box [$inst getBBox]
    set cell [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    for {set bx [expr {[$box xMin] / $bucket_size}]} {$bx <= [$box xMax] / $bucket_size} {incr bx} {
      for {set by [expr {[$box yMin] / $bucket_size}]} {$by <= [$box yMax] / $bucket_size} {incr by} {
        dict lappend cell_buckets "$bx $by" $cell
      }
    }
  }
  close $in
}
set low_layers {Metal1 Metal2}
proc over_new_cell {shape} {
  global cell_buckets bucket_size low_layers tech block
  if {[lindex $shape 0] eq "rect"} {
    lassign $shape kind layer x1 y1 x2 y2
    if {$layer ni $low_layers} { return 0 }
  } else {
    lassign $shape kind name x y
    set via [$tech findVia $name]
    if {$via eq "NULL"} { set via [$block findVia $name] }
    if {[[$via getBottomLayer] getName] ni $low_layers} { return 0 }
    set box [$via getBBox]
    set x1 [expr {$x + [$box xMin]}]
    set y1 [expr {$y + [$box yMin]}]
    set x2 [expr {$x + [$box xMax]}]
    set y2 [expr {$y + [$box yMax]}]
  }
  for {set bx [expr {$x1 / $bucket_size}]} {$bx <= $x2 / $bucket_size} {incr bx} {
    for {set by [expr {$y1 / $bucket_size}]} {$by <= $y2 / $bucket_size} {incr by} {
      if {![dict exists $cell_buckets "$bx $by"]} continue
      foreach cell [dict get $cell_buckets "$bx $by"] {
        lassign $cell cx1 cy1 cx2 cy2
        if {$x1 < $cx2 && $x2 > $cx1 && $y1 < $cy2 && $y2 > $cy1} { return 1 }
      }
    }
  }
  return 0
}

set supply_nets [lmap net [$block getNets] {expr {[$net getSigType] in {POWER GROUND} ? [$net getName] : [continue]}}]
set held 0
set over_cells 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $listed [$net getName]]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set shapes [wire_shapes [wire_ops $wire]]
    if {[dict size $cell_buckets] > 0 && [lsearch -exact -index 0 $shapes rect] >= 0} {
      set found 0
      foreach shape $shapes {
        if {[over_new_cell $shape]} { set found 1; break }
      }
      if {$found} {
        dict set listed [$net getName] 1
        odb::dbWire_destroy $wire
        incr over_cells
        continue
      }
    }
    set swire [odb::dbSWire_create $net ROUTED]
    foreach shape $shapes {
      if {[lindex $shape 0] eq "rect"} {
        lassign $shape kind layer x1 y1 x2 y2
        odb::dbSBox_create $swire [$tech findLayer $layer] $x1 $y1 $x2 $y2 NONE
      } else {
        lassign $shape kind name x y
        set via [$tech findVia $name]
        if {$via eq "NULL"} { set via [$block findVia $name] }
        odb::dbSBox_create $swire $via $x $y NONE
      }
    }
    odb::dbWire_destroy $wire
  } elseif {[$net getITermCount] + [$net getBTermCount] > 1} {
    error "route_changed_nets: net [$net getName] has no wire and is not listed"
  }
  # The release's global routes are stored with the nets. Left on a held
  # net, the router reads them and stops (DRT-0218, guide is not connected
  # to design). Its pins are marked special too, as a DEF reader marks the
  # pins of a special net.
  $net clearGuides
  $net setSpecial
  foreach iterm [$net getITerms] { $iterm setSpecial }
  incr held
}
puts "route_changed_nets: $held nets held as special wiring, $over_cells more routed since their wires cross a new cell ([elapsed])"

# ACCESS POINTS
# The release's pin access is stored with the cells and masters under
# indices of its own full route. The router's write-back of its new access
# points crashed on them (signal 11 in dbITerm::setAccessPoint), so the
# scratch copy starts without any, as one read from DEF does.
set access_indices {}
foreach inst [$block getInsts] {
  set index [$inst getPinAccessIdx]
  if {$index < 0} continue
  dict set access_indices $index 1
  $inst setPinAccessIdx -1
  foreach iterm [$inst getITerms] { $iterm clearPrefAccessPoints }
}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    dict for {index -} $access_indices { $master clearPinAccess $index }
  }
}

# GLOBAL ROUTE
# Layers and adjustments of the global route stage.
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
set_global_routing_layer_adjustment TopMetal1 0.15
global_route -congestion_iterations 100 -congestion_report_file $work/congestion.rpt -verbose
puts "route_changed_nets: global route done ([elapsed])"

# DETAILED ROUTE
set drc_report $work/route_drc.rpt
file delete $drc_report
set end_iteration [expr {[info exists ::env(ECO_ROUTE_END_ITER)] ? $::env(ECO_ROUTE_END_ITER) : 64}]
detailed_route -output_drc $drc_report -droute_end_iter $end_iteration -verbose 1
puts "route_changed_nets: detailed route done ([elapsed])"
if {![file exists $drc_report]} { error "route_changed_nets: the router wrote no $drc_report" }
set in [open $drc_report]
set markers [read $in]
close $in
set violations [regexp -all -line {^\s*violation type:} $markers]
puts "route_changed_nets: $violations router violations"

# A held wire that covers the only access to a new cell's pin leaves a
# short or spacing marker that no iteration clears. The held nets named in
# the markers are listed for the next attempt, in which they are routed too.
if {$violations > 0} {
  set in_the_way {}
  foreach {match name} [regexp -all -inline {net:(\S+)} $markers] {
    if {[dict exists $listed $name] || $name in $in_the_way || $name in $supply_nets || [$block findNet $name] eq "NULL"} continue
    lappend in_the_way $name
  }
  set out [open $work/held_in_the_way.txt w]
  puts $out [join $in_the_way "\n"]
  close $out
  error "route_changed_nets: the router left $violations violations, see $drc_report; held nets in the markers: [llength $in_the_way], listed in $work/held_in_the_way.txt"
}

# Only the listed nets are ordinary nets here, so the antenna check covers
# exactly them. Its repair is a later step of the ECO.
set antenna_nets [check_antennas -report_file $work/antennas.rpt]
puts "route_changed_nets: $antenna_nets listed nets over the antenna ratio, see $work/antennas.rpt"

set routed {}
dict for {name -} $listed {
  set wire [[$block findNet $name] getWire]
  if {$wire eq "NULL"} { error "route_changed_nets: listed net $name was left unrouted" }
  dict set routed $name [wire_ops $wire]
}

# SPLICE
# The routed wires are copied op by op into a fresh copy of the input, with
# pins, layers and vias found by name. Vias that the router generated are
# made in that copy first.
set target_db [odb::dbDatabase_create]
odb::read_db $target_db $input
set target_block [[$target_db getChip] getBlock]
set target_tech [$target_db getTech]

proc target_via {name} {
  set via [$::target_block findVia $name]
  if {$via ne "NULL"} { return $via }
  set source [$::block findVia $name]
  set via [odb::dbVia_create $::target_block $name]
  if {[$source hasParams]} {
    $via setViaGenerateRule [$::target_tech findViaGenerateRule [[$source getViaGenerateRule] getName]]
    $via setViaParams [$source getViaParams]
  } else {
    foreach box [$source getBoxes] {
      odb::dbBox_create $via [$::target_tech findLayer [[$box getTechLayer] getName]] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
  }
  puts "route_changed_nets: via $name made for the router's wires"
  return $via
}

dict for {name ops} $routed {
  set target_net [$target_block findNet $name]
  if {[$target_net getWire] ne "NULL"} { odb::dbWire_destroy [$target_net getWire] }
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $target_net]
  set junctions {}
  set count [llength $ops]
  for {set i 0} {$i < $count} {incr i} {
    set op [lindex $ops $i]
    switch [lindex $op 0] {
      PATH - JUNCTION {
        lassign $op kind start type
        if {$kind eq "PATH"} {
          set layer [$target_tech findLayer $start]
          set start $layer
        } else {
          set start [dict get $junctions $start]
        }
        if {[lindex $ops $i+1 0] eq "RULE"} {
          set rule [[$target_block findNonDefaultRule [lindex $ops [incr i] 1]] getLayerRule $layer]
          $encoder newPath $start $type $rule
        } else {
          $encoder newPath $start $type
        }
      }
      POINT {
        lassign $op kind index x y ext has_ext
        if {$has_ext} {
          dict set junctions $index [$encoder addPoint $x $y $ext]
        } else {
          dict set junctions $index [$encoder addPoint $x $y]
        }
      }
      VIA {
        lassign $op kind index via_name via_kind exit
        if {$via_kind eq "tech"} {
          dict set junctions $index [$encoder addTechVia [$target_tech findVia $via_name]]
        } else {
          dict set junctions $index [$encoder addVia [target_via $via_name]]
        }
        set layer [$target_tech findLayer $exit]
      }
      RECT {
        $encoder addRect {*}[lrange $op 1 end]
      }
      ITERM {
        $encoder addITerm [[$target_block findInst [lindex $op 1]] findITerm [lindex $op 2]]
      }
      BTERM {
        $encoder addBTerm [$target_block findBTerm [lindex $op 1]]
      }
      default {
        error "route_changed_nets: op [lindex $op 0] in the routed wire of $name cannot be copied"
      }
    }
  }
  $encoder end
}
odb::write_db $target_db $output
odb::dbDatabase_destroy $target_db
puts "route_changed_nets: wrote $output ([elapsed])"

# CHECK THE WRITTEN DATABASE
set check_db [odb::dbDatabase_create]
odb::read_db $check_db $output
set check_block [[$check_db getChip] getBlock]
set after_nets [net_records $check_block]
set after_placement [placement_records $check_block]

if {$after_placement ne $before_placement} { error "route_changed_nets: instances or ports differ between $input and $output" }
if {[lsort [dict keys $after_nets]] ne [lsort [dict keys $before_nets]]} { error "route_changed_nets: the nets differ between $input and $output" }
set changed {}
dict for {name record} $before_nets {
  set after [dict get $after_nets $name]
  if {[dict exists $listed $name]} {
    set ops [dict get $routed $name]
    if {[lrange $after 0 2] ne [lrange $record 0 2] || [lindex $after 3] ne $ops || [lindex $after 4] ne [wire_shapes $ops] || [lindex $after 5] ne {}} {
      lappend changed $name
    }
  } elseif {$after ne $record} {
    lappend changed $name
  }
}
set held_before [write_records $work/held_before.txt [dict remove $before_nets {*}[dict keys $listed]]]
set held_after [write_records $work/held_after.txt [dict remove $after_nets {*}[dict keys $listed]]]
puts "route_changed_nets: held nets digest $held_before before, $held_after after"
if {[llength $changed] > 0} {
  error "route_changed_nets: [llength $changed] nets differ from what was held or routed, first [lrange $changed 0 9]"
}
if {$held_before ne $held_after} { error "route_changed_nets: the held nets' digests differ" }

# CONNECTIVITY
# Each listed net's wire shapes, via layers and pin shapes are joined where
# they touch on a layer. Every pin of the net must land in one group.
proc via_boxes {block name} {
  set via [[[$block getDb] getTech] findVia $name]
  if {$via eq "NULL"} { set via [$block findVia $name] }
  return [lmap box [$via getBoxes] {list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]}]
}

proc find_group {node} {
  upvar 1 parent parent
  while {$parent($node) != $node} { set node [set parent($node) $parent($parent($node))] }
  return $node
}

proc open_pins {block net} {
  array set parent {}
  set boxes {}
  set pins {}
  set node 0
  foreach shape [wire_shapes [wire_ops [$net getWire]]] {
    set parent($node) $node
    if {[lindex $shape 0] eq "rect"} {
      lappend boxes [list $node {*}[lrange $shape 1 end]]
    } else {
      lassign $shape kind name x y
      foreach box [via_boxes $block $name] {
        lassign $box layer x1 y1 x2 y2
        lappend boxes [list $node $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
      }
    }
    incr node
  }
  foreach iterm [$net getITerms] {
    set parent($node) $node
    lappend pins [list $node "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    foreach item [$iterm getGeometries] {
      lassign $item layer rect
      lappend boxes [list $node [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
    incr node
  }
  foreach bterm [$net getBTerms] {
    set parent($node) $node
    lappend pins [list $node [$bterm getName]]
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend boxes [list $node [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    incr node
  }
  set count [llength $boxes]
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $boxes $i] node layer x1 y1 x2 y2
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
      lassign [lindex $boxes $j] other other_layer u1 v1 u2 v2
      if {$other_layer ne $layer || $u1 > $x2 || $u2 < $x1 || $v1 > $y2 || $v2 < $y1} continue
      set parent([find_group $node]) [find_group $other]
    }
  }
  set group [find_group [lindex $pins 0 0]]
  set open {}
  foreach pin $pins {
    if {[find_group [lindex $pin 0]] != $group} { lappend open [lindex $pin 1] }
  }
  return $open
}

set opens 0
dict for {name -} $listed {
  set net [$check_block findNet $name]
  if {[$net getWire] eq "NULL"} { error "route_changed_nets: listed net $name has no wire in $output" }
  set open [open_pins $check_block $net]
  if {[llength $open] > 0} {
    puts "route_changed_nets: net $name is open at $open"
    incr opens
  }
}
if {$opens > 0} { error "route_changed_nets: $opens listed nets are open" }
odb::dbDatabase_destroy $check_db
puts "route_changed_nets: [dict size $listed] nets routed and connected, [expr {[dict size $before_nets] - [dict size $listed]}] nets unchanged ([elapsed])"
set out [open $work/routed_nets.txt w]
puts $out [join [lsort [dict keys $listed]] "\n"]
close $out
