#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

PROJECT = Path(__file__).resolve().parent.parent
KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref"
PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/ihp-sg13g2"
SRAM_MASTERS = ["RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist",
                "RM_IHPSG13_1P_256x16_c2_bm_bist"]
GRID_MASTER = "RM_IHPSG13_2P_256x32_c2_bm_bist"
SUPPLY_V = 1.2
LIMIT_PCT = 1.6
CLOCK_HZ = 140e6

# Sign-off's activity keys are instance.pin in transitions per second, and
# STA takes transitions per ns.
TCL = r"""
read_db {odb}
read_liberty {cell_liberty}
{sram_liberty}
read_sdc {sdc}
{parasitics}

# WORKLOAD ACTIVITY
namespace eval ::so {{}}
source {activity}
set missing 0
foreach key [array names ::so::activity] {{
  lassign $::so::activity($key) density duty
  set dot [string last . $key]
  if {{$dot < 0}} {{
    set_power_activity -input_ports [get_ports [string map {{[ \\[ ] \\]}} $key]] -density [expr {{$density * 1e-9}}] -duty $duty
    continue
  }}
  set name "[string range $key 0 [expr {{$dot - 1}}]]/[string range $key [expr {{$dot + 1}}] end]"
  set pin [sta::find_pin [string map {{[ \\[ ] \\]}} $name]]
  if {{$pin eq "NULL" || $pin eq ""}} {{
    incr missing
    continue
  }}
  set_power_activity -pins $pin -density [expr {{$density * 1e-9}}] -duty $duty
}}
puts "IR activity [array size ::so::activity] pins, $missing not in the design"

proc drop {{case}} {{
  puts "IR case $case"
  foreach net {{VDD VSS}} voltage {{{supply} 0.0}} {{
    set_pdnsim_net_voltage -net $net -voltage $voltage
    analyze_power_grid -net $net
  }}
}}

drop workload

# FFT WINDOWS
# Every bank of the active grid reads on port A and writes on port B in every
# cycle of its FFT. Both enables are held high, and the port's other pins
# switch at their workload rate divided by the enable's workload duty, at most
# once a cycle. All other pins keep their workload average. This leaves out a
# rise of the butterflies and the peak scan during an FFT, which run close to
# their average over back-to-back detections. The idle grid's average includes
# its own FFT, which is pessimistic.
foreach grid {{0 1}} {{
  foreach inst [get_cells -filter "ref_name == {grid_master}"] {{
    set name [get_full_name $inst]
    if {{![regexp {{g_grid\[(\d)\]}} $name -> index]}} {{ error "grid bank $name has no grid index" }}
    set active [expr {{$index == $grid}}]
    foreach port {{A B}} {{
      set key "$name.${{port}}_MEN"
      if {{![info exists ::so::activity($key)]}} {{ error "no workload activity for $key" }}
      lassign $::so::activity($key) men_density men_duty
      set scale [expr {{$active && $men_duty > 0 ? 1.0 / $men_duty : 1.0}}]
      foreach pin [get_pins -of_objects $inst -filter "direction == input"] {{
        set pin_name [get_property $pin lib_pin_name]
        if {{![string match ${{port}}_* $pin_name]}} continue
        set key "$name.$pin_name"
        if {{![info exists ::so::activity($key)]}} continue
        lassign $::so::activity($key) density duty
        if {{[string match *CLK $pin_name]}} continue
        if {{$pin_name eq "${{port}}_MEN" && $active}} {{
          set_power_activity -pins $pin -density 0.0 -duty 1.0
        }} else {{
          set density [expr {{min($density * $scale, {clock_hz})}}]
          set_power_activity -pins $pin -density [expr {{$density * 1e-9}}] -duty $duty
        }}
      }}
    }}
  }}
  drop fft_grid_$grid
}}
"""


def fail(message):
    print(f"FAIL ir_fft_rows: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", type=Path, required=True)
    parser.add_argument("--activity", type=Path, required=True, help="signoff's activity/activity.tcl")
    parser.add_argument("--spef", type=Path, help="typical-corner SPEF; without it, placement estimates")
    parser.add_argument("--sdc", type=Path, default=PROJECT / "flow/constraints/func.sdc")
    parser.add_argument("--work", type=Path, default=PROJECT / "build/checks/ir_rows")
    args = parser.parse_args()

    for path in (args.odb, args.activity, args.sdc) + ((args.spef,) if args.spef else ()):
        if not path.exists():
            fail(f"no file {path}")
    work = args.work.resolve()
    work.mkdir(parents=True, exist_ok=True)

    if args.spef:
        parasitics = f"read_spef {args.spef.resolve()}"
    else:
        parasitics = f"source {PLATFORM / 'setRC.tcl'}\nestimate_parasitics -placement"
    sram_liberty = "\n".join(f"read_liberty {KIT / 'sg13g2_sram/lib' / (master + '_typ_1p20V_25C.lib')}"
                             for master in SRAM_MASTERS)
    script = work / "ir_fft_rows.tcl"
    script.write_text(TCL.format(odb=args.odb.resolve(), activity=args.activity.resolve(), sdc=args.sdc.resolve(),
                                 cell_liberty=KIT / "sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib",
                                 sram_liberty=sram_liberty, parasitics=parasitics, supply=SUPPLY_V,
                                 grid_master=GRID_MASTER, clock_hz=CLOCK_HZ))
    log = work / "ir_fft_rows.log"
    with open(log, "w") as out:
        try:
            result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "4", str(script)],
                                    stdout=out, stderr=subprocess.STDOUT, timeout=1800,
                                    env=dict(os.environ, TMPDIR="/tmp"))
        except subprocess.TimeoutExpired:
            fail(f"openroad timed out, see {log}")
    text = log.read_text()
    if result.returncode != 0 or re.search(r"^\[ERROR|^Error", text, re.M):
        fail(f"openroad failed, see {log}")

    # RESULTS
    # Each case reports its power, then the drop of VDD and of VSS.
    cases = re.findall(r"^IR case (\S+)$", text, re.M)
    drops = re.findall(r"^Net\s*:\s*(\S+).*?^Total power\s*:\s*(\S+) W.*?^Worstcase IR drop\s*:\s*(\S+) V",
                       text, re.M | re.S)
    activity = re.search(r"^IR activity (\d+) pins, (\d+) not in the design$", text, re.M)
    if len(cases) != 3 or len(drops) != 6 or not activity:
        fail(f"expected 3 cases and 6 drop reports, found {len(cases)} and {len(drops)}, see {log}")
    print(f"activity: {activity[1]} pins from the workload, {activity[2]} not found in the database")
    if not args.spef:
        print("note: wire parasitics estimated from placement")
    print(f"{'case':<14} {'power mW':>9} {'VDD drop %':>11} {'VSS drop %':>11}")
    worst = {}
    for index, case in enumerate(cases):
        power = float(drops[2 * index][1]) * 1e3
        percent = [float(drops[2 * index + rail][2]) / SUPPLY_V * 100 for rail in (0, 1)]
        print(f"{case:<14} {power:>9.2f} {percent[0]:>11.2f} {percent[1]:>11.2f}")
        worst[case] = max(percent)
    over = [case for case in ("fft_grid_0", "fft_grid_1") if worst[case] > LIMIT_PCT]
    figure = max(worst["fft_grid_0"], worst["fft_grid_1"])
    if over:
        print(f"FAIL ir_fft_rows: {figure:.2f}% worst drop with one grid's FFT ({', '.join(over)}), "
              f"limit {LIMIT_PCT}%")
        sys.exit(1)
    print(f"PASS ir_fft_rows: {figure:.2f}% worst drop with one grid's FFT, limit {LIMIT_PCT}%")


if __name__ == "__main__":
    main()
