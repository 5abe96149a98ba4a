#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from em_supply import TECH_LEF, lef_limits  # noqa: E402

PROJECT = Path(__file__).resolve().parent.parent
KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref"
PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/ihp-sg13g2"
SRAM_MASTERS = ["RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist",
                "RM_IHPSG13_1P_256x16_c2_bm_bist"]
VDD_MAX = 1.32
DERATING = 0.5
LOW_READING = 0.28

# Trunk nets are the clock port's net and the nets of buffers named after the
# clock, as the clock tree stage names the trunk, tap and SRAM branch buffers
# that it places. Buffers that clock tree synthesis adds below the taps have
# other names and end the walk.
TCL = r"""
read_db {odb}
read_liberty {cell_liberty}
{sram_liberty}
{parasitics}
report_units
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

foreach clock {{{clocks}}} {{
  set term [$block findBTerm $clock]
  if {{$term eq "NULL" || [$term getNet] eq "NULL"}} {{ error "no clock port $clock" }}
  set pending [list [$term getNet]]
  set seen {{}}
  while {{[llength $pending]}} {{
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {{[dict exists $seen [$net getName]]}} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {{
      if {{![$iterm isInputSignal]}} continue
      set inst [$iterm getInst]
      if {{![string match "${{clock}}_*" [$inst getName]]}} continue
      foreach output [$inst getITerms] {{
        if {{[$output isOutputSignal] && [$output getNet] ne "NULL"}} {{ lappend pending [$output getNet] }}
      }}
    }}

    puts "CLOCKNET $clock [$net getName]"
    report_net -digits 6 [string map {{[ \\[ ] \\]}} [$net getName]]
    set wire [$net getWire]
    if {{$wire eq "NULL"}} {{
      puts "NOWIRE [$net getName]"
      continue
    }}
    set paths [odb::dbWirePathItr]
    $paths begin $wire
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    while {{[$paths getNextPath $path]}} {{
      while {{[$paths getNextShape $path_shape]}} {{
        set shape [$path_shape cget -shape]
        if {{[$shape isVia]}} {{
          set via [$shape getTechVia]
          if {{$via eq "NULL"}} {{ set via [$shape getVia] }}
          set cuts {{}}
          foreach box [$via getBoxes] {{
            set layer [$box getTechLayer]
            if {{$layer ne "NULL" && [$layer getType] eq "CUT"}} {{ dict incr cuts [$layer getName] }}
          }}
          dict for {{layer count}} $cuts {{ puts "SEGMENT [$net getName] $layer cut $count" }}
        }} else {{
          set width [expr {{min([$shape getDX], [$shape getDY]) / double($units)}}]
          set length [expr {{max([$shape getDX], [$shape getDY]) / double($units)}}]
          puts "SEGMENT [$net getName] [[$shape getTechLayer] getName] $width $length"
        }}
      }}
    }}
  }}
}}
"""


def fail(message):
    print(f"FAIL em_clock: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", type=Path, required=True)
    parser.add_argument("--spef", type=Path, help="signoff's slow-corner SPEF; without it, placement estimates")
    parser.add_argument("--clocks", nargs="+", default=["clk_core", "clk_reg"])
    parser.add_argument("--work", type=Path, default=PROJECT / "build/checks/em_clock")
    parser.add_argument("--fault", type=Path, help="planted load, for a run that must fail")
    args = parser.parse_args()

    limits, _ = lef_limits(TECH_LEF)
    design = json.loads((PROJECT / "design.json").read_text())
    frequency = {clock["port"]: 1e3 / clock["period_ns"] for clock in design["clocks"]}
    for clock in args.clocks:
        if clock not in frequency:
            fail(f"design.json gives no period for {clock}")
    for path in (args.odb,) + ((args.spef,) if args.spef else ()):
        if not path.exists():
            fail(f"no file {path}")
    work = args.work.resolve()
    work.mkdir(parents=True, exist_ok=True)

    if args.spef:
        parasitics = f"read_spef {args.spef.resolve()}"
    else:
        parasitics = f"source {PLATFORM / 'setRC.tcl'}\nestimate_parasitics -placement"
    sram_liberty = "\n".join(f"read_liberty {KIT / 'sg13g2_sram/lib' / (master + '_slow_1p08V_125C.lib')}"
                             for master in SRAM_MASTERS)
    script = work / "em_clock.tcl"
    script.write_text(TCL.format(odb=args.odb.resolve(), parasitics=parasitics, sram_liberty=sram_liberty,
                                 cell_liberty=KIT / "sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib",
                                 clocks=" ".join(args.clocks)))
    log = work / "em_clock.log"
    with open(log, "w") as out:
        try:
            result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", str(script)], stdout=out,
                                    stderr=subprocess.STDOUT, timeout=900, env=dict(os.environ, TMPDIR="/tmp"))
        except subprocess.TimeoutExpired:
            fail(f"openroad timed out, see {log}")
    text = log.read_text()
    if result.returncode != 0 or re.search(r"^\[ERROR|^Error", text, re.M):
        fail(f"openroad failed, see {log}")

    # CAPACITANCE OF EACH NET
    unit = re.search(r"^\s*capacitance\s+1([munpf]?)F", text, re.M)
    if not unit:
        fail(f"no capacitance unit in {log}")
    farads = {"": 1.0, "m": 1e-3, "u": 1e-6, "n": 1e-9, "p": 1e-12, "f": 1e-15}[unit[1]]
    nets = {}
    for block in re.split(r"^CLOCKNET ", text, flags=re.M)[1:]:
        clock, name = block.split("\n", 1)[0].split()
        pin = re.search(r"Pin capacitance:\s*[\d.eE+-]+-([\d.eE+-]+)", block) or \
            re.search(r"Pin capacitance:\s*([\d.eE+-]+)", block)
        wire = re.search(r"Wire capacitance:\s*(?:[\d.eE+-]+-)?([\d.eE+-]+)", block)
        if not pin or not wire:
            fail(f"no capacitance reported for {name}, see {log}")
        nets[name] = {"clock": clock, "pin": float(pin[1]) * farads, "wire": float(wire[1]) * farads,
                      "routed": "NOWIRE" not in block, "segments": []}
    for name, layer, width, _ in re.findall(r"^SEGMENT (\S+) (\S+) (\S+) (\S+)$", text, re.M):
        nets[name]["segments"].append((layer, width))
    if not nets:
        fail("no clock net found")
    if args.fault:
        for line in args.fault.read_text().splitlines():
            if not line.strip() or line.startswith("#"):
                continue
            words = line.split()
            if len(words) != 3 or words[0] != "capacitance":
                fail(f"unparsed fault line {line!r} in {args.fault}")
            if words[1] not in nets:
                fail(f"fault line {line!r} in {args.fault} names no clock net of the design")
            nets[words[1]]["wire"] += float(words[2]) * 1e-12
            print(f"FAULT {words[2]} pF added to {words[1]}")

    # AVERAGE CURRENT AND DENSITY
    # I = C * VDD * f, with the whole net's capacitance on every segment.
    unrouted = [name for name, net in nets.items() if not net["routed"] or not net["segments"]]
    unannotated = [name for name, net in nets.items() if net["routed"] and net["wire"] <= 0.0]
    print(f"{'net':<34} {'C pF':>7} {'I mA':>7} {'worst layer':>12} {'width':>7} {'mA/um':>7} "
          f"{'% x0.5':>7} {'% x0.28':>8}")
    worst_percent = 0.0
    for name, net in sorted(nets.items(), key=lambda item: item[0]):
        capacitance = net["pin"] + net["wire"]
        milliamperes = capacitance * VDD_MAX * frequency[net["clock"]] * 1e6 * 1e3
        worst = None
        for layer, width in net["segments"]:
            if width == "cut":
                continue
            density = milliamperes / float(width)
            percent = density / (limits[layer] * DERATING) * 100
            if worst is None or percent > worst[0]:
                worst = (percent, layer, float(width), density)
        for layer, count in [(layer, count) for layer, count in
                             re.findall(rf"^SEGMENT {re.escape(name)} (\S+) cut (\d+)$", text, re.M)]:
            density = milliamperes / int(count)
            percent = density / (limits[layer] * DERATING) * 100
            if worst is None or percent > worst[0]:
                worst = (percent, layer, float(count), density)
        if worst is None:
            print(f"{name:<34} {capacitance * 1e12:>7.3f} {milliamperes:>7.4f}  not routed")
            continue
        low = worst[0] * DERATING / LOW_READING
        print(f"{name:<34} {capacitance * 1e12:>7.3f} {milliamperes:>7.4f} {worst[1]:>12} {worst[2]:>7.2f} "
              f"{worst[3]:>7.4f} {worst[0]:>7.1f} {low:>8.1f}")
        worst_percent = max(worst_percent, worst[0])

    if not args.spef:
        print("note: wire capacitance estimated from placement")
    print("note: via rows give the width column as a cut count")
    if unrouted:
        fail(f"{len(unrouted)} trunk nets have no routed wire: {' '.join(unrouted[:8])}")
    if unannotated:
        fail(f"{len(unannotated)} routed trunk nets have no wire capacitance: {' '.join(unannotated[:8])}")
    if worst_percent > 100.0:
        print(f"FAIL em_clock: {worst_percent:.1f}% of the derated limit on a clock-trunk net")
        sys.exit(1)
    print(f"PASS em_clock: {len(nets)} trunk nets, worst {worst_percent:.1f}% of the derated limit "
          f"({worst_percent * DERATING / LOW_READING:.1f}% of 0.28 x LEF)")


if __name__ == "__main__":
    main()
