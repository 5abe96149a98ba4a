set corner $::env(PORT_CORNER)
set mode $::env(PORT_MODE)

# LIBRARIES OF THE CORNER
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set suffix [dict get {slow {slow_1p08V_125C slow_1p08V_125C} typ {typ_1p20V_25C typ_1p20V_25C} fast {fast_1p32V_m40C fast_1p32V_m55C}} $corner]
read_liberty $platform/lib/sg13g2_stdcell_[lindex $suffix 0].lib
foreach master {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist} {
  read_liberty $sram/lib/${master}_[lindex $suffix 1].lib
}

# DATABASE AND PARASITICS
read_db $::env(PORT_ODB)
read_spef $::env(PORT_SPEF)

# CONSTRAINTS AS SIGNED OFF
# SIGNOFF_MODE holds scan_en in function mode, as sign-off does.
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc $::env(PROJECT_DIR)/flow/constraints/$mode.sdc
foreach clock [all_clocks] { set_propagated_clock $clock }
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# PORT SLACKS
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}
set ports [lsort -dictionary -index 0 [lmap port [concat [all_inputs] [all_outputs]] { list [get_full_name $port] $port }]]
set timed 0
set out [open $::env(PORT_REPORT) w]
puts $out "# $mode, [lindex $suffix 0], [file tail $::env(PORT_SPEF)]; - for no timed path, case= for a held port"
puts $out [format "%-20s %-9s %10s %10s" port direction setup_ns hold_ns]
foreach entry $ports {
  lassign $entry name port
  set direction [get_property $port direction]
  if {$name in $clock_ports || $direction ni {input output}} continue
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
  puts $out [format "%-20s %-9s %10s %10s" $name $direction {*}$slacks]
  incr timed
}
close $out
puts "port slacks: $timed ports in $::env(PORT_REPORT)"
