# Each session loads one corner only, because the arrivals of a session with
# several corners mix their latencies.
foreach name {LATENCY_ODB LATENCY_LIBERTY LATENCY_SPEF LATENCY_SDC LATENCY_OUT} {
  if {![info exists ::env($name)]} { error "clock_latency: $name is not set" }
}
foreach path [concat $::env(LATENCY_ODB) $::env(LATENCY_LIBERTY) $::env(LATENCY_SPEF) $::env(LATENCY_SDC)] {
  if {![file exists $path]} { error "clock_latency: no file $path" }
}

# DESIGN
foreach lib $::env(LATENCY_LIBERTY) { read_liberty $lib }
read_db $::env(LATENCY_ODB)
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(LATENCY_SPEF)] 1]
read_spef $::env(LATENCY_SPEF)
sta::set_path_divider /
set ::clock_tree_built 1
read_sdc $::env(LATENCY_SDC)

# ARRIVALS
# Early and late arrival of the rising clock at a pin, in ns.
proc clock_arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set found {}
  foreach side {min max} {
    set times {}
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![string match "*(clock prop)*" [$path tag]]} continue
      lappend times [expr {1e9 * [$path arrival]}]
    }
    $paths finish
    if {[llength $times] == 0} { return {} }
    lappend found [expr {$side eq "min" ? [tcl::mathfunc::min {*}$times] : [tcl::mathfunc::max {*}$times]}]
  }
  return $found
}

sta::worst_slack_cmd max
set out [open $::env(LATENCY_OUT) w]
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  foreach pin [all_registers -clock $clock_name -clock_pins -edge_triggered] {
    set kind [expr {[get_property [get_cells -of_objects $pin] is_memory] ? "sram" : "register"}]
    set arrival [clock_arrival $pin]
    if {$arrival eq ""} { error "clock_latency: no propagated $clock_name arrival at [get_full_name $pin]" }
    puts $out [format "pin\t%s\t%s\t%s\t%.4f\t%.4f" $clock_name $kind [get_full_name $pin] {*}$arrival]
  }
}

# WORST SETUP PATH BETWEEN REGISTERS
# Launch late and capture early, as the path report counts them.
set end ""
set paths [sta::find_timing_paths -path_delay max -group_path_count 1 \
  -from [all_registers -clock_pins] -to [all_registers -data_pins]]
foreach candidate $paths {
  if {$candidate eq "" || [$candidate check_role] ne "setup"} continue
  if {$end eq "" || [$candidate slack] < [$end slack]} { set end $candidate }
}
if {$end eq ""} { error "clock_latency: no setup path found" }
set start_pin [get_property $end startpoint]
set end_pin [$end pin]
set launch [clock_arrival [get_pins -of_objects [get_cells -of_objects $start_pin] -filter "is_register_clock"]]
set capture [clock_arrival [get_pins -of_objects [get_cells -of_objects $end_pin] -filter "is_register_clock"]]
if {$launch eq "" || $capture eq ""} { error "clock_latency: the worst setup path has no clocked start or end" }
puts $out [format "worst\t%.4f\t%s\t%s\t%.4f\t%.4f\t%.4f\t%.4f" [expr {1e9 * [$end slack]}] \
  [get_full_name $start_pin] [get_full_name $end_pin] {*}$launch {*}$capture]
close $out
