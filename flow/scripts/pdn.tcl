source $::env(PROJECT_DIR)/flow/scripts/common.tcl
load_stage 3_scan.odb
set block [ord::get_db_block]

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# OUTLINE
set die [$block getDieArea]
set die_width [to_um [$die xMax]]
set core [$block getCoreArea]
set core_left [to_um [$core xMin]]
set row_height [to_um [[[lindex [$block getRows] 0] getSite] getHeight]]
proc snap {value} { return [expr {round($value / 0.01) * 0.01}] }

# TAP STRAPS
# Supply enters at five taps per rail, at mid-height and at x = (2i + 1) W / 10
# of the frozen outline (W = 3,709.28 um).
# Each tap sits on a VDD and VSS pair of wide TopMetal1 straps, sized for the
# tap's own share of the current, the centre one for 1.4 times an even fifth.
# A strap of 11.2 um holds a fifth of 83 mA at 1.25 times peak to 35% of the
# TopMetal1 target even if all of it leaves the tap in one direction. The
# centre pair, at 1.4 times that width, still clears the nearest rail stubs.
set tap_spacing 4.0
set tap_centres {370.928 1112.784 1854.640 2596.496 3338.352}
set tap_widths {11.2 11.2 15.68 11.2 11.2}

# REGULAR STRAPS
# TopMetal1 pairs at a pitch of W / 20, centred at odd multiples of W / 40, so
# each tap pair lies midway between two regular pairs.
set top_width 6.0
set top_spacing 4.0
set top_pitch [snap [expr {$die_width / 20.0}]]
set top_offset [snap [expr {$die_width / 40.0 - $core_left - ($top_width + $top_spacing) / 2.0}]]

# SPINE STRAPS
# Horizontal Metal5 straps carry the tap current east and west between the
# TopMetal1 straps, over the whole spine.
set spine_width 5.0
set spine_pitch [expr {8 * $row_height}]
set spine_spacing [expr {$spine_pitch / 2.0 - $spine_width}]
set spine_offset [expr {$spine_pitch / 4.0}]

# RAIL STUBS
# Metal1 runs parallel to Metal5, so the rails reach it through Metal4 straps,
# a pair at every odd multiple of W / 160. None lies under a tap pair, so no
# tap current lands straight in a 0.44 um rail. At a pitch of W / 40 the rails
# in the densest logic came close to the Metal1 target, hence W / 80.
set stub_width 2.0
set stub_spacing 4.0
set stub_pitch [snap [expr {$die_width / 80.0}]]
set stub_offset [snap [expr {$die_width / 160.0 - $core_left - ($stub_width + $stub_spacing) / 2.0}]]

# CORE GRID
# TopMetal2 is the chip's.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal4 -width $stub_width -spacing $stub_spacing \
  -pitch $stub_pitch -offset $stub_offset -starts_with POWER
add_pdn_stripe -grid core -layer Metal5 -width $spine_width -spacing $spine_spacing \
  -pitch $spine_pitch -offset $spine_offset -starts_with POWER
add_pdn_stripe -grid core -layer TopMetal1 -width $top_width -spacing $top_spacing \
  -pitch $top_pitch -offset $top_offset -starts_with POWER
foreach width $tap_widths centre $tap_centres {
  add_pdn_stripe -grid core -layer TopMetal1 -width $width -spacing $tap_spacing \
    -number_of_straps 1 -pitch $top_pitch -offset [snap [expr {$centre - $core_left - ($width + $tap_spacing) / 2.0}]] \
    -starts_with POWER
}
add_pdn_connect -grid core -layers {Metal1 Metal4}
add_pdn_connect -grid core -layers {Metal4 Metal5}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# SRAM GRID
# The macros' VDD!, VDDARRAY! and VSS! pins run upright on Metal4. Horizontal
# Metal5 straps over each macro cross them and reach up to TopMetal1.
define_pdn_grid -name sram -macro -cells $sram_masters -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 4.0 -spacing 4.0 -pitch 24.0 -offset 4.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# SUPPLY TAPS
# Each tap is a square block pin on its tap strap, as wide as the strap.
set tap_y 463.60
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set term [odb::dbBTerm_create $net $net_name]
  $term setIoType INOUT
  $term setSigType [$net getSigType]
  $net setSpecial
  set straps {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal1"} continue
      if {[$box yMax] - [$box yMin] < [$box xMax] - [$box xMin]} continue
      lappend straps [list [$box xMin] [$box xMax]]
    }
  }
  foreach centre $tap_centres {
    set best {}
    foreach strap $straps {
      set distance [expr {abs(([lindex $strap 0] + [lindex $strap 1]) / 2 - [um $centre])}]
      if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance {*}$strap] }
    }
    lassign $best distance left right
    set half [expr {($right - $left) / 2}]
    set pin [odb::dbBPin_create $term]
    odb::dbBox_create $pin [[ord::get_db_tech] findLayer TopMetal1] \
      $left [expr {[um $tap_y] - $half}] $right [expr {[um $tap_y] + $half}]
    $pin setPlacementStatus FIRM
    puts [format "TAP %s at x %.2f um, %.2f um wide, %.2f um from the pair's centre" $net_name \
      [to_um [expr {($left + $right) / 2}]] [to_um [expr {$right - $left}]] [to_um $distance]]
  }
}

foreach net_name {VDD VSS} {
  check_power_grid -net $net_name -floorplanning
}

save_stage 4_pdn.odb
