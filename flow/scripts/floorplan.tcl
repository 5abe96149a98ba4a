source $::env(PROJECT_DIR)/flow/scripts/common.tcl
load_stage 1_synth.odb
set block [ord::get_db_block]

# NETLIST CLEAN-UP
# ABC's buffers go before sizing, and repair adds what placement needs.
remove_buffers
repair_tie_fanout sg13g2_stdcell_slow_1p08V_125C/sg13g2_tielo/L_LO
repair_tie_fanout sg13g2_stdcell_slow_1p08V_125C/sg13g2_tiehi/L_HI

# OUTLINE
# The outline is frozen. Its derivation from 52% starting utilization is in
# the plan (section "Floorplan"): 240 rows of 3.78 um and 3,843 pairs of
# 0.48 um sites, with the core inset by 10 um.
set inset 10.0
set core_width 3689.28
set core_height 907.20
set die_width [expr {$core_width + 2 * $inset}]
set die_height [expr {$core_height + 2 * $inset}]

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[to_um [$master getWidth]] * [to_um [$master getHeight]]}]
  if {[$master isBlock]} { set macro_area [expr {$macro_area + $area}] } else { set cell_area [expr {$cell_area + $area}] }
}
puts [format "FLOORPLAN cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, die %.2f x %.2f um, utilization %.1f%%" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $inset $inset [expr {$inset + $core_width}] [expr {$inset + $core_height}]]

# The rows snap the core to the site grid, so the macros follow the core as built.
set core [$block getCoreArea]
set core_left [to_um [$core xMin]]
set core_bottom [to_um [$core yMin]]
set core_top [to_um [$core yMax]]
set core_width [expr {[to_um [$core xMax]] - $core_left}]

# TRACKS
# Metal1 to Metal5 on the cells' own grid, so that pins are reached on track.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28

# MACROS
# Grid 0 lies along the north core edge with its pins facing south, grid 1
# along the south edge mirrored so that its pins face north. The snapshot row
# hangs 60 um under grid 0, leaving the centre column free of macros.
set bank_width 702.83
set bank_height 136.97
set centre_gap 200.0
set bank_gap 40.0
set site_width 0.48
set centre [expr {$core_left + round($core_width / 2.0 / $site_width) * $site_width}]
set grid_x [list \
  [expr {$centre - $centre_gap / 2 - 2 * $bank_width - $bank_gap}] \
  [expr {$centre - $centre_gap / 2 - $bank_width}] \
  [expr {$centre + $centre_gap / 2}] \
  [expr {$centre + $centre_gap / 2 + $bank_width + $bank_gap}]]
set banks [macros_of RM_IHPSG13_2P_256x32_c2_bm_bist]
set snapshots [macros_of RM_IHPSG13_1P_256x32_c2_bm_bist]
set channel_map [macros_of RM_IHPSG13_1P_256x16_c2_bm_bist]
if {[llength $banks] != 8 || [llength $snapshots] != 2 || [llength $channel_map] != 1} {
  error "expected 8 grid banks, 2 snapshot buffers and 1 channel map"
}

proc put_macro {inst x y orientation} {
  set grid 0.005
  set x [expr {round($x / $grid) * $grid}]
  set y [expr {round($y / $grid) * $grid}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}

foreach inst [lrange $banks 0 3] x $grid_x {
  put_macro $inst $x [expr {$core_top - $bank_height}] R0
}
foreach inst [lrange $banks 4 7] x $grid_x {
  put_macro $inst $x $core_bottom MX
}
set snapshot_height 118.78
set snapshot_width 416.64
set map_width 236.8
set snapshot_y [expr {$core_top - $bank_height - 60.0 - $snapshot_height}]
put_macro [lindex $snapshots 0] [expr {$centre - $centre_gap / 2 - $snapshot_width}] $snapshot_y R0
put_macro [lindex $snapshots 1] [expr {$centre + $centre_gap / 2}] $snapshot_y R0
put_macro [lindex $channel_map 0] [expr {$centre - $centre_gap / 2 - $snapshot_width - 20.0 - $map_width}] $snapshot_y R0

# HALOS AND CHANNELS
# A hard halo of 10 um keeps cells off three sides of each macro. The pin edge
# keeps only 2 um, so that capture and write registers sit in a row along it.
proc add_blockage {x0 y0 x1 y1 soft} {
  set blockage [odb::dbBlockage_create [ord::get_db_block] [um $x0] [um $y0] [um $x1] [um $y1]]
  if {$soft} { $blockage setSoft }
}

foreach inst [concat $banks $snapshots $channel_map] {
  set box [$inst getBBox]
  set x0 [to_um [$box xMin]]
  set y0 [to_um [$box yMin]]
  set x1 [to_um [$box xMax]]
  set y1 [to_um [$box yMax]]
  if {[$inst getOrient] eq "MX"} {
    add_blockage [expr {$x0 - 10}] [expr {$y0 - 10}] [expr {$x1 + 10}] [expr {$y1 + 2}] 0
  } else {
    add_blockage [expr {$x0 - 10}] [expr {$y0 - 2}] [expr {$x1 + 10}] [expr {$y1 + 10}] 0
  }
}

# The rows, and with them the Metal1 rails, stop short of every macro. Rails
# drawn across a macro touch its own Metal1 and short it to the supply.
cut_rows -halo_width_x 2 -halo_width_y 2

# The gaps between banks are routing channels. Soft blockages at their mouths
# stop the placer from filling them with logic, and buffers may still go there.
set mouth 30.0
foreach x [list [expr {[lindex $grid_x 1] - $bank_gap}] [expr {$centre - $centre_gap / 2}] [expr {[lindex $grid_x 3] - $bank_gap}]] \
        width [list $bank_gap $centre_gap $bank_gap] {
  add_blockage $x [expr {$core_top - $bank_height - $mouth}] [expr {$x + $width}] $core_top 1
  add_blockage $x $core_bottom [expr {$x + $width}] [expr {$core_bottom + $bank_height + $mouth}] 1
}

# PINS
# Inputs from the range-Doppler processor enter in the grid 0 centre gap, and
# the detection, register and test ports leave in the grid 1 centre gap.
set north_pins {clk_core rst_core_n s_axis_*}
set south_pins {m_det_* reg_* clk_reg rst_reg_n test_mode scan_en scan_in* scan_out*}
set gap_x0 [expr {$centre - $centre_gap / 2 + 10}]
set gap_x1 [expr {$centre + $centre_gap / 2 - 10}]
set_io_pin_constraint -pin_names [get_ports $north_pins] -region top:$gap_x0-$gap_x1
set_io_pin_constraint -pin_names [get_ports $south_pins] -region bottom:$gap_x0-$gap_x1
place_pins -hor_layers Metal3 -ver_layers {Metal2 Metal4} -min_distance 0.96

save_stage 2_floorplan.odb
