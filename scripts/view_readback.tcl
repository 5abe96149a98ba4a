set corner $::env(READBACK_CORNER)

# KIT AND VIEWS
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $::env(READBACK_LEF)
read_liberty $platform/lib/sg13g2_stdcell_$corner.lib
read_liberty $::env(READBACK_LIB)

# PINS AND ARCS OF THE VIEWS
# The abstract is the last library read, and it must hold the block alone.
set masters [[lindex [[ord::get_db] getLibs] end] getMasters]
if {[llength $masters] != 1} {
  error "[file tail $::env(READBACK_LEF)] holds [llength $masters] macros, not one"
}
set block [[lindex $masters 0] getName]
set cell [get_lib_cells -quiet */$block]
if {[llength $cell] != 1} {
  error "[file tail $::env(READBACK_LIB)] holds no cell $block"
}

if {[info exists ::env(READBACK_PINS)]} {
  set out [open $::env(READBACK_PINS) w]
  puts $out "block $block"
  foreach mterm [[lindex $masters 0] getMTerms] {
    puts $out "lef [$mterm getName] [$mterm getSigType] [$mterm getIoType]"
  }
  foreach port [get_lib_pins -of_objects $cell] {
    if {[$port is_bus] || [$port is_bundle]} continue
    puts $out "liberty [get_name $port] [get_property $port direction]"
  }
  foreach arcs [$cell timing_arc_sets] {
    set from [$arcs from]
    set from_name [expr {$from eq "NULL" ? "-" : [get_name $from]}]
    puts $out "arc $from_name [get_name [$arcs to]] [$arcs role]"
  }
  close $out
  exit 0
}

# ONE-INSTANCE TOP
read_verilog $::env(READBACK_NETLIST)
link_design $::env(READBACK_TOP)
read_sdc $::env(READBACK_SDC)

# WORST PATHS OF EACH CLOCK
report_checks -path_delay max -group_path_count 1 -format full_clock_expanded -digits 4
report_checks -path_delay min -group_path_count 1 -format full_clock_expanded -digits 4

# PORT SLACKS
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}
set ports [lsort -dictionary -index 0 [lmap port [concat [all_inputs] [all_outputs]] { list [get_full_name $port] $port }]]
set out [open $::env(READBACK_REPORT) w]
puts $out "# [file tail $::env(READBACK_LIB)], [file tail $::env(READBACK_SDC)]; - for no timed path, case= for a held port"
puts $out [format "%-20s %-9s %10s %10s" port direction setup_ns hold_ns]
foreach entry $ports {
  lassign $entry name port
  if {$name in $clock_ports} continue
  set held [sta::pin_sim_logic_value [sta::get_port_pin_error port $name]]
  set slacks {}
  foreach side {slack_max slack_min} {
    set value [get_property $port $side]
    if {$held in {0 1}} {
      lappend slacks case=$held
    } elseif {[string is double -strict $value] && ![string match -nocase *inf* $value]} {
      lappend slacks [format %.3f $value]
    } else {
      lappend slacks -
    }
  }
  puts $out [format "%-20s %-9s %10s %10s" $name [get_property $port direction] {*}$slacks]
}
close $out
