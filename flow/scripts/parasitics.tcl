# PARASITICS FOR THE LATER STAGES
# Sourced after load_stage by the clock tree, global route and ECO stages.
#
# Vias: the platform's estimate gives every cut 2 ohm, while the technology
# LEF states 20 ohm for Via1 to Via4, 4 ohm for TopVia1 and 2.2 ohm for
# TopVia2. Sign-off extracts with the LEF's values, so the estimates here use
# them too. Units are the Liberty's: kohm.
foreach {via ohms} {Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
  set_layer_rc -via $via -resistance [expr {$ohms * 1e-3}]
}

# Extracted parasitics for each corner. The kit's extraction rules are
# nominal; sign-off scales the capacitance by 1.12 at the slow corner (max RC)
# and by 0.88 at the fast one (min RC), the spread of the kit's other rule
# sets, so the ECO stage judges the same way. The SPEF is written once and
# read at each corner with its capacitance unit scaled.
proc extract_corners {prefix} {
  foreach {via ohms} {Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
    [[ord::get_db_tech] findLayer $via] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 nominal
  extract_parasitics -ext_model_file $::platform/IHP_rcx_patterns.rules
  write_spef $prefix.spef
  set text [read [set in [open $prefix.spef]]]
  close $in
  if {[string first "*C_UNIT 1 PF" $text] < 0} { error "extraction wrote no *C_UNIT 1 PF line in $prefix.spef" }
  foreach {corner scale} {slow 1.12 fast 0.88} {
    set out [open ${prefix}_$corner.spef w]
    puts -nonewline $out [string map [list "*C_UNIT 1 PF" "*C_UNIT $scale PF"] $text]
    close $out
    read_spef -corner $corner ${prefix}_$corner.spef
  }
}
