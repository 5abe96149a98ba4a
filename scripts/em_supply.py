#!/usr/bin/env python3
import argparse
import csv
import os
import re
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

PROJECT = Path(__file__).resolve().parent.parent
TECH_LEF = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef"
PEAK_FACTOR = 1.25
DERATING = 0.5
SUPPLY_SHARE = 0.7
BIN_UM = 20.0
TOLERANCE_UM = 0.005

# LEF limits that the derating was worked from, to catch a changed LEF
PLANNED_LEF = {"Metal1": 1.0, "Metal2": 2.0, "Metal3": 2.0, "Metal4": 2.0, "Metal5": 2.0, "TopMetal1": 15.0,
               "Via1": 0.4, "Via2": 0.4, "Via3": 0.4, "Via4": 0.4, "TopVia1": 1.4}

# Supply shapes and instance outlines
DUMP_TCL = r"""
read_db {odb}
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set out [open {dump} w]
foreach name {{{nets}}} {{
  set net [$block findNet $name]
  if {{$net eq "NULL"}} {{ error "no net $name" }}
  foreach swire [$net getSWires] {{
    foreach box [$swire getWires] {{
      if {{[$box isVia]}} {{
        set via [$box getTechVia]
        if {{$via eq "NULL"}} {{ set via [$box getBlockVia] }}
        set cuts {{}}
        foreach shape [$via getBoxes] {{
          set layer [$shape getTechLayer]
          if {{$layer ne "NULL" && [$layer getType] eq "CUT"}} {{ dict incr cuts [$layer getName] }}
        }}
        dict for {{layer count}} $cuts {{
          puts $out "via $name $layer $count [expr {{[$box xMin] / double($units)}}] [expr {{[$box yMin] / double($units)}}] [expr {{[$box xMax] / double($units)}}] [expr {{[$box yMax] / double($units)}}]"
        }}
      }} else {{
        puts $out "wire $name [[$box getTechLayer] getName] 0 [expr {{[$box xMin] / double($units)}}] [expr {{[$box yMin] / double($units)}}] [expr {{[$box xMax] / double($units)}}] [expr {{[$box yMax] / double($units)}}]"
      }}
    }}
  }}
}}
foreach inst [$block getInsts] {{
  set kind [expr {{[[$inst getMaster] isBlock] ? "macro" : "cell"}}]
  set box [$inst getBBox]
  puts $out "$kind [$inst getName] - 0 [expr {{[$box xMin] / double($units)}}] [expr {{[$box yMin] / double($units)}}] [expr {{[$box xMax] / double($units)}}] [expr {{[$box yMax] / double($units)}}]"
}}
close $out
"""


def fail(message):
    print(f"FAIL em_supply: {message}")
    sys.exit(1)


def lef_limits(path):
    """DCCURRENTDENSITY of every routing and cut layer, in mA/um or mA per cut."""
    if not path.exists():
        fail(f"no technology LEF {path}")
    limits = {}
    kinds = {}
    layer = None
    for line in path.read_text().splitlines():
        words = line.split()
        if len(words) >= 2 and words[0] == "LAYER":
            layer = words[1]
        elif layer and len(words) >= 2 and words[0] == "TYPE":
            kinds[layer] = words[1]
        elif layer and words[:2] == ["DCCURRENTDENSITY", "AVERAGE"]:
            limits[layer] = float(words[2])
        elif layer and len(words) >= 2 and words[0] == "END" and words[1] == layer:
            layer = None
    for name, planned in PLANNED_LEF.items():
        if limits.get(name) != planned:
            fail(f"LEF gives {name} {limits.get(name)}, the plan's table {planned}: review the derating")
    return limits, kinds


def cut_layer(order, lower, upper):
    """Name of the cut layer between two adjacent routing layers."""
    position = order.index(lower)
    if order[position + 2] != upper:
        return None
    return order[position + 1]


class Shapes:
    def __init__(self):
        self.bins = defaultdict(list)

    def add(self, layer, box, payload):
        for bx in range(int(box[0] // BIN_UM), int(box[2] // BIN_UM) + 1):
            for by in range(int(box[1] // BIN_UM), int(box[3] // BIN_UM) + 1):
                self.bins[(layer, bx, by)].append((box, payload))

    def containing(self, layer, x, y):
        found = []
        for box, payload in self.bins.get((layer, int(x // BIN_UM), int(y // BIN_UM)), ()):
            if (box[0] - TOLERANCE_UM <= x <= box[2] + TOLERANCE_UM
                    and box[1] - TOLERANCE_UM <= y <= box[3] + TOLERANCE_UM):
                found.append((box, payload))
        return found

    def crossing(self, layer, x0, y0, x1, y1):
        """Shapes that overlap the rectangle spanned by two points."""
        left, right = sorted((x0, x1))
        bottom, top = sorted((y0, y1))
        found = []
        for bx in range(int(left // BIN_UM), int(right // BIN_UM) + 1):
            for by in range(int(bottom // BIN_UM), int(top // BIN_UM) + 1):
                for box, payload in self.bins.get((layer, bx, by), ()):
                    if (box[0] - TOLERANCE_UM <= right and left <= box[2] + TOLERANCE_UM
                            and box[1] - TOLERANCE_UM <= top and bottom <= box[3] + TOLERANCE_UM
                            and (box, payload) not in found):
                        found.append((box, payload))
        return found


def read_segments(path):
    """Rows of ir/NET.current.csv: both end nodes with their layers and the current in amperes."""
    if not path.exists():
        fail(f"no segment currents {path}")
    with open(path, newline="") as handle:
        rows = list(csv.reader(handle))
    if not rows:
        fail(f"{path} is empty")
    header = [name.strip().lower() for name in rows[0]]
    wanted = {"node0 layer": None, "node0 x location": None, "node0 y location": None, "node1 layer": None,
              "node1 x location": None, "node1 y location": None, "current": None}
    for name in wanted:
        if name not in header:
            fail(f"{path} has no column '{name}' (header {rows[0]})")
        wanted[name] = header.index(name)
    width = header.index("width") if "width" in header else None
    segments = []
    for number, row in enumerate(rows[1:], start=2):
        try:
            segments.append((row[wanted["node0 layer"]], float(row[wanted["node0 x location"]]),
                             float(row[wanted["node0 y location"]]), row[wanted["node1 layer"]],
                             float(row[wanted["node1 x location"]]), float(row[wanted["node1 y location"]]),
                             abs(float(row[wanted["current"]])),
                             float(row[width]) if width is not None else None))
        except (ValueError, IndexError):
            fail(f"unparsed line {number} of {path}: {row}")
    return segments


def plant(segments, fault):
    """Give the segment with the most current on a layer the current that the fault file names."""
    for line in fault.read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split()
        if len(words) != 3 or words[0] != "current":
            fail(f"unparsed fault line {line!r} in {fault}")
        layer, amperes = words[1], float(words[2])
        candidates = [index for index, segment in enumerate(segments) if segment[0] == segment[3] == layer]
        if not candidates:
            fail(f"no {layer} segment to plant a fault on")
        index = max(candidates, key=lambda candidate: segments[candidate][6])
        segments[index] = segments[index][:6] + (amperes,) + segments[index][7:]
        print(f"FAULT {layer} segment at ({segments[index][1]}, {segments[index][2]}) set to {amperes} A")
    return segments


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", type=Path, required=True)
    parser.add_argument("--ir", type=Path, required=True, help="signoff's ir folder with NET.current.csv")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--lef", type=Path, default=TECH_LEF)
    parser.add_argument("--work", type=Path, default=PROJECT / "build/checks/em_supply")
    parser.add_argument("--fault", type=Path, help="planted currents, for a run that must fail")
    args = parser.parse_args()

    limits, kinds = lef_limits(args.lef)
    order = [layer for layer in kinds if kinds[layer] in ("ROUTING", "CUT")]
    work = args.work.resolve()
    work.mkdir(parents=True, exist_ok=True)
    if not args.odb.exists():
        fail(f"no database {args.odb}")

    # SUPPLY SHAPES FROM THE DATABASE
    dump = work / "supply_shapes.txt"
    script = work / "dump.tcl"
    script.write_text(DUMP_TCL.format(odb=args.odb.resolve(), dump=dump, nets=" ".join(args.nets)))
    log = work / "dump.log"
    with open(log, "w") as out:
        try:
            result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", str(script)], stdout=out,
                                    stderr=subprocess.STDOUT, timeout=900)
        except subprocess.TimeoutExpired:
            fail(f"openroad timed out, see {log}")
    if result.returncode != 0 or not dump.exists() or re.search(r"^\[ERROR|^Error", log.read_text(), re.M):
        fail(f"openroad could not read the supply shapes, see {log}")
    shapes = {net: Shapes() for net in args.nets}
    macros = Shapes()
    for line in dump.read_text().splitlines():
        kind, net, layer, cuts, *box = line.split()
        box = tuple(float(value) for value in box)
        if kind in ("macro", "cell"):
            macros.add(kind, box, net)
        else:
            shapes[net].add(layer, box, (kind, int(cuts)))

    # DENSITY OF EVERY SEGMENT
    # Sign-off's currents are at the workload. Each is scaled to 1.25 times peak
    # and held to 70% of half the LEF value.
    worst = {}
    counted = defaultdict(int)
    macro_metal = 0
    pin_links = 0
    pin_link_ma = 0.0
    unmatched = []
    via_current = defaultdict(float)
    via_cuts = {}
    for net in args.nets:
        segments = read_segments(args.ir / f"{net}.current.csv")
        if args.fault:
            segments = plant(segments, args.fault)
        for layer0, x0, y0, layer1, x1, y1, amperes, width in segments:
            milliamperes = amperes * 1e3 * PEAK_FACTOR
            if layer0 != layer1:
                lower, upper = sorted((layer0, layer1), key=order.index)
                layer = cut_layer(order, lower, upper)
                if layer is None:
                    unmatched.append(f"{net} via {layer0}-{layer1} at ({x0}, {y0})")
                    continue
                # The two nodes of a via need not share a place, so either may find it.
                vias = [(box, payload[1]) for box, payload in shapes[net].containing(layer, x1, y1)
                        if payload[0] == "via"]
                vias = vias or [(box, payload[1]) for box, payload in shapes[net].containing(layer, x0, y0)
                                if payload[0] == "via"]
                # Beside a tap strap the grid model also joins an array to a node of the
                # strap above that lies next to it, so an edge whose nodes both miss
                # takes the array that lies between them.
                vias = vias or [(box, payload[1]) for box, payload in shapes[net].crossing(layer, x0, y0, x1, y1)
                                if payload[0] == "via"]
                if not vias:
                    if macros.containing("macro", x0, y0):
                        macro_metal += 1
                        continue
                    unmatched.append(f"{net} {layer} at ({x0}, {y0})")
                    continue
                # An array can carry several edges of the model, so its current is the
                # sum of theirs, judged below. An edge goes to the smallest array found.
                box, cuts = min(vias, key=lambda via: via[1])
                via_current[(net, layer, box)] += milliamperes
                via_cuts[(net, layer, box)] = cuts
                continue
            else:
                layer = layer0
                if width is None:
                    horizontal = abs(y1 - y0) < abs(x1 - x0)
                    widths = []
                    for box, payload in shapes[net].containing(layer, x0, y0):
                        if payload[0] != "wire":
                            continue
                        if not (box[0] - TOLERANCE_UM <= x1 <= box[2] + TOLERANCE_UM
                                and box[1] - TOLERANCE_UM <= y1 <= box[3] + TOLERANCE_UM):
                            continue
                        widths.append(box[3] - box[1] if horizontal else box[2] - box[0])
                    if not widths:
                        if macros.containing("macro", x0, y0):
                            macro_metal += 1
                            continue
                        # Links from a rail into a cell's supply pin, and within the pin, are the
                        # cell's own metal.
                        on_wire = [any(payload[0] == "wire" for _, payload in shapes[net].containing(layer, x, y))
                                   for x, y in ((x0, y0), (x1, y1))]
                        in_cell = [bool(macros.containing("cell", x, y)) for x, y in ((x0, y0), (x1, y1))]
                        if any(on_wire) or all(in_cell):
                            pin_links += 1
                            pin_link_ma = max(pin_link_ma, milliamperes)
                            continue
                        unmatched.append(f"{net} {layer} ({x0}, {y0}) to ({x1}, {y1})")
                        continue
                    width = max(widths)
                size = width
                unit = "um"
            limit = limits[layer] * DERATING * SUPPLY_SHARE
            percent = milliamperes / size / limit * 100
            counted[layer] += 1
            if layer not in worst or percent > worst[layer][0]:
                worst[layer] = (percent, milliamperes / size, unit, limit, net, (x0, y0))

    for (net, layer, box), milliamperes in via_current.items():
        cuts = via_cuts[(net, layer, box)]
        limit = limits[layer] * DERATING * SUPPLY_SHARE
        percent = milliamperes / cuts / limit * 100
        counted[layer] += 1
        if layer not in worst or percent > worst[layer][0]:
            worst[layer] = (percent, milliamperes / cuts, "cut", limit, net, ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2))

    # RESULTS
    if unmatched:
        for line in unmatched[:10]:
            print(f"unmatched segment: {line}")
        fail(f"{len(unmatched)} segments match no supply wire or via of the database")
    if not worst:
        fail("no segment was checked")
    print(f"{'layer':<10} {'segments':>9} {'worst':>16} {'limit':>16} {'% of limit':>10}  place")
    for layer in sorted(worst, key=order.index):
        percent, density, unit, limit, net, (x, y) = worst[layer]
        print(f"{layer:<10} {counted[layer]:>9} {density:>9.4f} mA/{unit:<3} {limit:>9.4f} mA/{unit:<3} "
              f"{percent:>10.1f}  {net} ({x:.2f}, {y:.2f})")
    if pin_links:
        print(f"note: {pin_links} links from a rail into a cell's supply pin are not checked "
              f"(largest {pin_link_ma:.4f} mA at 1.25 x peak)")
    if macro_metal:
        print(f"note: {macro_metal} segments lie in macro pins and are the macro's own metal, not checked")
    over = [layer for layer in worst if worst[layer][0] > 100.0]
    figure = max(value[0] for value in worst.values())
    if over:
        print(f"FAIL em_supply: {figure:.1f}% of the supply limit at 1.25 x peak, over on {' '.join(over)}")
        sys.exit(1)
    print(f"PASS em_supply: {figure:.1f}% of the supply limit at 1.25 x peak on the worst layer")


if __name__ == "__main__":
    main()
