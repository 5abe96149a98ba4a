set project $::env(PROJECT_DIR)
set build $::env(BUILD_DIR)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_masters {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist}
set_thread_count $::env(STAGE_THREADS)

# Signals route on Metal2 to TopMetal1. TopMetal2 is the chip's.
set min_routing_layer Metal2
set max_routing_layer TopMetal1

# CORNERS
define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach master $sram_masters {
  read_liberty -corner slow $sram/lib/${master}_slow_1p08V_125C.lib
  read_liberty -corner fast $sram/lib/${master}_fast_1p32V_m55C.lib
}

proc load_stage {odb {mode func}} {
  read_db $::build/$odb
  read_sdc $::project/flow/constraints/$mode.sdc
  source $::platform/setRC.tcl
}

proc save_stage {odb} {
  write_db $::build/$odb
}

# Macros in the order of their roles: grid 0 banks 0 to 3, grid 1 banks 0 to 3,
# snapshot buffers 0 and 1, channel map. Generate indices sort as numbers.
proc macros_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} { lappend found [list [$inst getName] $inst] }
  }
  return [lmap pair [lsort -dictionary -index 0 $found] {lindex $pair 1}]
}

proc um {value} { return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}] }
proc to_um {value} { return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}] }

# Every endpoint must be timed, and every clock must reach its registers.
proc check_constraints {} {
  sta::redirect_string_begin
  check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
  set found [string trim [sta::redirect_string_end]]
  if {$found ne ""} {
    puts $found
    error "check_setup found unconstrained or unclocked logic"
  }
}
