"""Strict antenna probe of the final GDS.

Runs a copy of the kit's KLayout antenna deck in which only antenna diodes
over 0.16 um2 protect a gate, so that a driver joined only by a higher metal
no longer counts. The copy is made at run time in the output folder. Each
marked gate is traced to its instance pin and net. Run with the Python that
has the klayout module ($PYTHON_EXE).
"""
import argparse
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ET

import klayout.db as kdb

LIMIT = 200.0


def strict_deck(kit_deck, script_dir, out_path):
    text = open(kit_deck).read()
    count = 0
    for pattern, replacement in (
        (r"area\(d\) > 0\.16 \? 1 : 0", "0"),
        (r"\{ var =>", '{ "d" => diode, var =>'),
        (r"area\(#\{var\}\)", "area(d) > 0.16 ? 0 : area(#{var})"),
    ):
        text, found = re.subn(pattern, replacement, text)
        if found == 0:
            sys.exit(f"antenna probe: the kit's deck has no '{pattern}', the strict copy cannot be made")
        count += found
    text, found = re.subn(r"(?m)^ *script_dir = .*$", f"script_dir = '{script_dir}'", text)
    if found == 0:
        sys.exit("antenna probe: the kit's deck sets no script_dir")
    open(out_path, "w").write(text)
    return count


def read_sites(lyrdb):
    """Gate polygons with their worst cumulative ratio, one entry a polygon."""
    root = ET.parse(lyrdb).getroot()
    sites = {}
    for item in root.iter("item"):
        values = [value.text for value in item.find("values")]
        match = re.match(r"polygon: \(([-\d.]+),([-\d.]+)(;[^)]*)\)", values[0])
        if not match:
            sys.exit(f"antenna probe: unparsed marker '{values[0]}'")
        points = [tuple(map(float, p.split(","))) for p in (match.group(1) + "," + match.group(2) + match.group(3)).split(";")]
        ratios = [float(v.split("float: ")[1]) for v in values[1:] if v and ("sum_" in v or "_ratio" in v)]
        if not ratios:
            sys.exit(f"antenna probe: marker without a ratio at {values[0]}")
        x = sum(p[0] for p in points) / len(points)
        y = sum(p[1] for p in points) / len(points)
        key = (round(x, 3), round(y, 3))
        sites[key] = max(sites.get(key, 0.0), max(ratios))
    return sites


def read_sizes(lef_files):
    sizes = {}
    macro = None
    for path in lef_files:
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_components(def_file):
    text = open(def_file).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = text[text.index("\nCOMPONENTS "):text.index("END COMPONENTS")]
    comps = []
    for match in re.finditer(r"\n\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", section):
        name, master, x, y, orient = match.groups()
        comps.append((name, master, int(x) / units, int(y) / units, orient))
    return text, comps


def local_point(x, y, comp, size):
    _, _, ox, oy, orient = comp
    width, height = size
    dx, dy = x - ox, y - oy
    if orient == "N":
        return dx, dy
    if orient == "S":
        return width - dx, height - dy
    if orient == "FN":
        return width - dx, dy
    if orient == "FS":
        return dx, height - dy
    sys.exit(f"antenna probe: orientation {orient} of {comp[0]} is not handled")


class CellTracer:
    """Nets from gate poly to pin labels inside one layout cell."""

    def __init__(self, gds, cell_name):
        self.layout = kdb.Layout()
        self.layout.read(gds)
        cell = self.layout.cell(cell_name)
        if cell is None:
            sys.exit(f"antenna probe: no cell {cell_name} in {gds}")
        self.l2n = kdb.LayoutToNetlist(kdb.RecursiveShapeIterator(self.layout, cell, []))
        conductors = [self.layer(number) for number in (5, 6, 8, 19, 10, 29, 30, 49, 50, 66, 67)]
        self.gate = conductors[0]
        for layer in conductors:
            self.l2n.connect(layer)
        for lower, upper in zip(conductors, conductors[1:]):
            self.l2n.connect(lower, upper)
        for metal, number in ((conductors[2], 8), (conductors[4], 10), (conductors[6], 30), (conductors[8], 50)):
            self.l2n.connect(metal, self.l2n.make_text_layer(self.layout.layer(number, 25), f"text{number}"))
        self.l2n.extract_netlist()

    def layer(self, number):
        return self.l2n.make_layer(self.layout.layer(number, 0), f"layer{number}")

    def pin_at(self, x, y):
        net = self.l2n.probe_net(self.gate, kdb.DPoint(x, y))
        if net is None:
            return None
        return net.expanded_name().replace("<", "[").replace(">", "]")


def net_of(def_text, inst, pin):
    """The net on a pin; inst is the name as the DEF writes it."""
    start = def_text.index("\nNETS ")
    at = def_text.find(f"( {inst} {pin} )", start)
    if at < 0:
        return "?"
    head = def_text.rfind("\n    - ", start, at)
    return def_text[head + 7:].split(None, 1)[0].replace("\\", "")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", default="loddon_ase")
    parser.add_argument("--out", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--cell-gds", action="append", default=[], help="MASTER=GDS for tracing")
    parser.add_argument("--lyrdb", help="read an earlier run's markers instead of running the deck")
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    lyrdb = args.lyrdb
    if not lyrdb:
        deck_dir = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks")
        # KLayout takes a relative report path from the layout's folder, and
        # ends with status 0 when it cannot write there.
        out = os.path.abspath(args.out)
        deck = os.path.join(out, "strict.drc")
        strict_deck(os.path.join(deck_dir, "antenna.drc"), deck_dir, deck)
        lyrdb = os.path.join(out, "antenna.lyrdb")
        if os.path.exists(lyrdb):
            os.remove(lyrdb)
        with open(os.path.join(args.out, "klayout.log"), "w") as log:
            status = subprocess.call(["klayout", "-b", "-r", deck, "-rd", f"input={os.path.abspath(args.gds)}", "-rd", f"topcell={args.top}",
                                      "-rd", f"report={lyrdb}"], stdout=log, stderr=subprocess.STDOUT)
        if status != 0 or not os.path.exists(lyrdb):
            sys.exit(f"antenna probe: KLayout ended with {status} and report {'present' if os.path.exists(lyrdb) else 'missing'}")

    sites = read_sites(lyrdb)
    sizes = read_sizes(args.lef)
    def_text, comps = read_components(args.def_file)
    layouts = dict(entry.split("=", 1) for entry in args.cell_gds)
    tracers = {}

    rows = []
    for (x, y), ratio in sorted(sites.items(), key=lambda item: -item[1]):
        inside = [c for c in comps if c[1] in sizes and not c[1].startswith("sg13g2_fill")
                  and 0 <= local_point(x, y, c, sizes[c[1]])[0] <= sizes[c[1]][0]
                  and 0 <= local_point(x, y, c, sizes[c[1]])[1] <= sizes[c[1]][1]]
        if len(inside) != 1:
            rows.append((ratio, x, y, "?", "?", "?", f"{len(inside)} instances at the site"))
            continue
        comp = inside[0]
        name, master = comp[0].replace("\\", ""), comp[1]
        gds = layouts.get(master) or layouts.get("*")
        if gds is None:
            sys.exit(f"antenna probe: no layout given for {master}")
        key = (gds, master)
        if key not in tracers:
            tracers[key] = CellTracer(gds, master)
        lx, ly = local_point(x, y, comp, sizes[master])
        pin = tracers[key].pin_at(lx, ly)
        if pin is None:
            rows.append((ratio, x, y, name, master, "?", "gate not traced"))
            continue
        rows.append((ratio, x, y, name, master, pin, net_of(def_text, comp[0], pin)))

    # One row a pin: the fingers of one gate are separate markers.
    merged = {}
    for row in rows:
        key = row[3:6] if row[5] != "?" else row[1:3]
        if key not in merged or row[0] > merged[key][0]:
            merged[key] = row
    rows = sorted(merged.values(), key=lambda row: -row[0])
    over = [row for row in rows if row[0] > LIMIT]
    with open(os.path.join(args.out, "sites.txt"), "w") as report:
        report.write("ratio      x um      y um  instance/pin (master)  net\n")
        for ratio, x, y, name, master, pin, net in rows:
            report.write(f"{ratio:6.1f} {x:9.2f} {y:9.2f}  {name}/{pin} ({master})  {net}\n")
    for ratio, x, y, name, master, pin, net in over:
        print(f"{ratio:6.1f} at {x:.2f} {y:.2f}: {name}/{pin} ({master}), net {net}")
    worst = max((row[0] for row in rows), default=0.0)
    verdict = "PASS" if not over else "FAIL"
    print(f"ANTENNA PROBE {verdict}: {len(over)} gate sites over {LIMIT:.0f}, worst {worst:.1f}")
    return 0 if not over else 1


if __name__ == "__main__":
    sys.exit(main())
