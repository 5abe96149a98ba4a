#!/usr/bin/env python3
import argparse
import csv
import hashlib
import json
import math
import os
import re
import shlex
import statistics
import subprocess
import sys
import tempfile
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

# OpenROAD's own Python (openroad -python) provides odb.
import odb

PROJECT = Path(__file__).resolve().parent.parent
SRAM_MASTERS = ("RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist",
                "RM_IHPSG13_1P_256x16_c2_bm_bist")
CORNERS = (
    ("slow", "sg13g2_stdcell_slow_1p08V_125C", "slow_1p08V_125C", "10_final_slow.spef"),
    ("typical", "sg13g2_stdcell_typ_1p20V_25C", "typ_1p20V_25C", "10_final.spef"),
    ("fast", "sg13g2_stdcell_fast_1p32V_m40C", "fast_1p32V_m55C", "10_final_fast.spef"),
)
CLOCKS = ("clk_core", "clk_reg")
SUPPLY_V = 1.2
PEAK_FACTOR = 1.25
DERATING = 0.5
SUPPLY_SHARE = 0.7
TAPS_PER_RAIL = 5
SCAN_CHAINS = 8
TOLERANCE_UM = 0.001
BUFFER = re.compile(r"^sg13g2_(buf|dlygate)")
CLOCK_GATE = re.compile(r"^sg13g2_s?lgcp")


# OpenROAD's Python prints a traceback on sys.exit, so the script leaves by os._exit.
def fail(message):
    print(f"FAIL integration_tables: {message}", flush=True)
    os._exit(1)


def need(path):
    if not path.exists():
        fail(f"no {path}")
    return path


def environment_path(name):
    if name not in os.environ:
        fail(f"${name} is not set")
    return Path(os.environ[name])


# BUILD COMMIT
# A build folder keeps a sha1sum stamp of every source a stage read. The
# build is named after the oldest commit of the newest run of commits whose
# files all match those stamps, which is the commit that last changed them.
def build_commit(build):
    stamps = {}
    for stamp in sorted((need(build / "stamps")).rglob("*.sha")):
        words = stamp.read_text().split()
        if len(words) != 2:
            fail(f"unparsed stamp {stamp}")
        # A stamp of a command's output names no file.
        if words[1] != "-":
            stamps[words[1]] = words[0]
    if not stamps:
        fail(f"no stamps in {build / 'stamps'}")

    def git(*arguments):
        return subprocess.run(["git", "-C", str(PROJECT), *arguments], check=True, capture_output=True,
                              text=True).stdout

    content_hash = {}
    matching = []
    for commit in git("rev-list", "--first-parent", "HEAD").split():
        blobs = {}
        for line in git("ls-tree", "-r", commit, "--", *stamps).splitlines():
            meta, path = line.split("\t", 1)
            blobs[path] = meta.split()[2]
        same = len(blobs) == len(stamps)
        for path, blob in blobs.items():
            if not same:
                break
            if blob not in content_hash:
                content = subprocess.run(["git", "-C", str(PROJECT), "cat-file", "blob", blob], check=True,
                                         capture_output=True).stdout
                content_hash[blob] = hashlib.sha1(content).hexdigest()
            same = content_hash[blob] == stamps[path]
        if same:
            matching.append(commit)
        elif matching:
            break
    if not matching:
        fail(f"no commit on this branch matches the stamps of {build}; name it with --commit")
    return git("rev-parse", "--short", matching[-1]).strip()


# LAYOUT
def load_block(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, str(need(path)))
    block = database.getChip().getBlock()
    if block is None:
        fail(f"{path} holds no block")
    return block


def edge_of(box, die):
    sides = []
    if box[3] >= die[3] - TOLERANCE_UM:
        sides.append("north")
    if box[1] <= die[1] + TOLERANCE_UM:
        sides.append("south")
    if box[2] >= die[2] - TOLERANCE_UM:
        sides.append("east")
    if box[0] <= die[0] + TOLERANCE_UM:
        sides.append("west")
    return sides


def signal_pins(block, um):
    die_area = block.getDieArea()
    die = tuple(um(value) for value in (die_area.xMin(), die_area.yMin(), die_area.xMax(), die_area.yMax()))
    pins = []
    for term in block.getBTerms():
        if term.getSigType() in ("POWER", "GROUND"):
            continue
        boxes = [box for pin in term.getBPins() for box in pin.getBoxes()]
        if len(boxes) != 1:
            fail(f"pin {term.getName()} has {len(boxes)} shapes, expected one")
        box = boxes[0]
        shape = tuple(um(value) for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))
        sides = edge_of(shape, die)
        if len(sides) != 1:
            fail(f"pin {term.getName()} lies on {sides or 'no edge'} of the outline")
        pins.append({
            "name": term.getName(),
            "direction": term.getIoType().lower(),
            "side": sides[0],
            "layer": box.getTechLayer().getName(),
            "x": (shape[0] + shape[2]) / 2,
            "y": (shape[1] + shape[3]) / 2,
            "width": shape[2] - shape[0],
            "height": shape[3] - shape[1],
        })
    if not pins:
        fail("the block has no signal pins")
    order = {"north": 0, "south": 1, "east": 2, "west": 3}
    return sorted(pins, key=lambda pin: (order[pin["side"]], pin["x"], pin["y"])), die


def supply_pins(block, um):
    taps = []
    for name in ("VDD", "VSS"):
        term = block.findBTerm(name)
        if term is None:
            fail(f"no supply pin {name}")
        for pin in term.getBPins():
            for box in pin.getBoxes():
                taps.append({
                    "net": name,
                    "layer": box.getTechLayer().getName(),
                    "box": tuple(um(value) for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax())),
                })
    for name in ("VDD", "VSS"):
        count = sum(1 for tap in taps if tap["net"] == name)
        if count != TAPS_PER_RAIL:
            fail(f"{name} has {count} pin shapes, expected {TAPS_PER_RAIL}")
    return sorted(taps, key=lambda tap: (tap["box"][0], tap["net"]))


# TAP CURRENTS
# The IR analysis feeds each rail at its tap pins. A tap's current is the sum
# over the grid segments that leave its pin, one node on the pin's metal
# inside the pin and the other outside.
def tap_currents(taps, ir):
    for net in ("VDD", "VSS"):
        rail = [tap for tap in taps if tap["net"] == net]
        for tap in rail:
            tap["amperes"] = 0.0
            tap["segments"] = 0
        path = need(ir / f"{net}.current.csv")
        with open(path, newline="") as handle:
            rows = csv.reader(handle)
            header = [name.strip().lower() for name in next(rows, [])]
            columns = ("node0 layer", "node0 x location", "node0 y location", "node1 layer", "node1 x location",
                       "node1 y location", "current")
            for column in columns:
                if column not in header:
                    fail(f"{path} has no column '{column}'")
            index = [header.index(column) for column in columns]
            for number, row in enumerate(rows, start=2):
                try:
                    layer0, x0, y0, layer1, x1, y1, current = (row[position] for position in index)
                    x0, y0, x1, y1, current = float(x0), float(y0), float(x1), float(y1), abs(float(current))
                except (ValueError, IndexError):
                    fail(f"unparsed line {number} of {path}: {row}")
                for tap in rail:
                    box = tap["box"]
                    inside = [layer == tap["layer"] and box[0] - TOLERANCE_UM <= x <= box[2] + TOLERANCE_UM
                              and box[1] - TOLERANCE_UM <= y <= box[3] + TOLERANCE_UM
                              for layer, x, y in ((layer0, x0, y0), (layer1, x1, y1))]
                    if inside[0] != inside[1]:
                        tap["amperes"] += current
                        tap["segments"] += 1
        for tap in rail:
            if tap["segments"] == 0:
                fail(f"no grid segment of {path} leaves the {net} pin at {tap['box']}")


def topvia2(lef):
    values = {}
    layer = None
    # A layer's own definition has no semicolon after its name, unlike the
    # LAYER lines inside via and via-rule definitions.
    for line in need(lef).read_text().splitlines():
        words = line.replace(";", " ").split()
        definition = re.match(r"^LAYER\s+(\S+)\s*$", line)
        if definition:
            layer = definition.group(1)
        elif layer == "TopVia2" and words[:2] == ["DCCURRENTDENSITY", "AVERAGE"]:
            values["limit_ma"] = float(words[2])
        elif layer == "TopVia2" and words[:1] in (["WIDTH"], ["SPACING"]):
            values[words[0].lower()] = float(words[1])
        elif layer == "TopVia2" and words[:2] == ["ENCLOSURE", "BELOW"]:
            values["enclosure"] = max(float(words[2]), float(words[3]))
        elif words[:2] == ["END", "TopVia2"]:
            layer = None
    for key in ("limit_ma", "width", "spacing", "enclosure"):
        if key not in values:
            fail(f"{lef} gives no TopVia2 {key}")
    return values


def cuts_that_fit(side_um, via):
    per_row = math.floor((side_um - 2 * via["enclosure"] + via["spacing"]) / (via["width"] + via["spacing"]))
    return max(per_row, 0) ** 2


# SCAN CHAINS
# Each chain is followed from its scan_in pin through the SCD pins of its
# flops to its scan_out pin. Buffers on the way are passed through, and
# functional loads of a Q net are ignored.
def follow(net, seen):
    found = []
    pending = [net]
    while pending:
        current = pending.pop()
        if current.getId() in seen:
            fail(f"scan path loops at net {current.getName()}")
        seen.add(current.getId())
        for term in current.getBTerms():
            if term.getName().startswith("scan_out["):
                found.append(("port", term))
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster().getName()
            if iterm.getMTerm().getName() == "SCD":
                found.append(("flop", inst))
            elif BUFFER.match(master):
                output = inst.findITerm("X")
                if output is not None and output.getNet() is not None:
                    pending.append(output.getNet())
    return found


def clock_source(net, memo):
    trail = []
    while net is not None and net.getId() not in memo:
        trail.append(net.getId())
        ports = [term.getName() for term in net.getBTerms() if term.getIoType() == "INPUT"]
        if ports:
            memo[net.getId()] = ports[0]
            break
        driver = net.getFirstOutput()
        if driver is None:
            fail(f"clock net {net.getName()} has no driver")
        inst = driver.getInst()
        master = inst.getMaster().getName()
        if BUFFER.match(master):
            net = inst.findITerm("A").getNet()
        elif CLOCK_GATE.match(master):
            net = inst.findITerm("CLK").getNet()
        else:
            fail(f"clock net {net.getName()} is driven by {inst.getName()} ({master}), neither buffer nor gate")
    if net is None:
        fail("a clock path ends on an unconnected pin")
    for identifier in trail:
        memo[identifier] = memo[net.getId()]
    return memo[net.getId()]


def scan_chains(block):
    chains = []
    memo = {}
    for index in range(SCAN_CHAINS):
        term = block.findBTerm(f"scan_in[{index}]")
        if term is None or term.getNet() is None:
            fail(f"scan_in[{index}] is missing or unconnected")
        seen = set()
        flops = []
        clocks = set()
        net = term.getNet()
        while True:
            found = follow(net, seen)
            if len(found) != 1:
                fail(f"chain {index} branches or stops after {len(flops)} flops: {len(found)} successors")
            kind, target = found[0]
            if kind == "port":
                break
            flops.append(target)
            clocks.add(clock_source(target.findITerm("CLK").getNet(), memo))
            output = target.findITerm("Q")
            if output is None or output.getNet() is None:
                fail(f"scan flop {target.getName()} has no Q net")
            net = output.getNet()
        if target.getName() != f"scan_out[{index}]":
            fail(f"chain {index} from scan_in[{index}] ends at {target.getName()}")
        if len(clocks) != 1:
            fail(f"chain {index} has flops on {sorted(clocks)}")
        chains.append({"index": index, "clock": clocks.pop(), "length": len(flops)})
    return chains


def check_chain_records(chains, build, checks):
    listed = {}
    for line in need(build / "scan_chains.txt").read_text().splitlines():
        match = re.match(r"^chain (\d+) clock (\S+) length (\d+) ", line)
        if not match:
            fail(f"unparsed line of scan_chains.txt: {line}")
        listed[int(match.group(1))] = (match.group(2), int(match.group(3)))
    shifted = {}
    log = need(checks / "scan" / "run.log")
    for line in log.read_text().splitlines():
        match = re.match(r"^SCAN chain (\d+) length (\d+) measured (\d+) errors (\d+)", line)
        if match:
            shifted[int(match.group(1))] = tuple(int(value) for value in match.group(2, 3, 4))
    for chain in chains:
        index = chain["index"]
        if listed.get(index) != (chain["clock"], chain["length"]):
            fail(f"chain {index} traces as {chain['clock']} {chain['length']}, scan_chains.txt lists {listed.get(index)}")
        if index not in shifted:
            fail(f"{log} has no result for chain {index}")
        length, measured, errors = shifted[index]
        if length != chain["length"]:
            fail(f"{log} shifted chain {index} at {length} flops, the layout has {chain['length']}")
        chain["measured"] = measured
        chain["errors"] = errors


# CLOCK ARRIVALS
def clock_arrivals(build, work, corners):
    platform = environment_path("FLOW_HOME") / "platforms/ihp-sg13g2/lib"
    sram = environment_path("PDK_ROOT") / "ihp-sg13g2/libs.ref/sg13g2_sram/lib"

    def run(corner):
        name, stdcell, sram_corner, spef = corner
        libraries = [need(platform / f"{stdcell}.lib")]
        libraries += [need(sram / f"{master}_{sram_corner}.lib") for master in SRAM_MASTERS]
        output = work / f"clock_{name}.tsv"
        log = work / f"clock_{name}.log"
        if output.exists():
            output.unlink()
        environment = dict(os.environ, LATENCY_ODB=str(need(build / "10_final.odb")),
                           LATENCY_LIBERTY=" ".join(str(path) for path in libraries),
                           LATENCY_SPEF=str(need(build / spef)),
                           LATENCY_SDC=str(need(PROJECT / "flow/constraints/func.sdc")), LATENCY_OUT=str(output))
        with open(log, "w") as handle:
            result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "1",
                                     str(PROJECT / "scripts/clock_latency.tcl")], env=environment,
                                    stdout=handle, stderr=subprocess.STDOUT, cwd=work)
        text = log.read_text()
        if result.returncode != 0 or re.search(r"^\[ERROR|^Error", text, re.M) or not output.exists():
            return name, None
        return name, output

    # Every session ends before a failure is reported, so that none is left running.
    with ThreadPoolExecutor(max_workers=len(corners)) as pool:
        outputs = dict(pool.map(run, corners))
    for name, output in outputs.items():
        if output is None:
            fail(f"clock arrivals at {name} failed, see {work / f'clock_{name}.log'}")
    return {name: parse_arrivals(output) for name, output in outputs.items()}


def parse_arrivals(path):
    pins = {}
    worst = None
    for number, line in enumerate(path.read_text().splitlines(), start=1):
        words = line.split("\t")
        try:
            if words[0] == "pin" and len(words) == 6:
                early, late = float(words[4]), float(words[5])
                pins.setdefault((words[1], words[2]), []).append((early + late) / 2)
            elif words[0] == "worst" and len(words) == 8:
                worst = {"slack": float(words[1]), "start": words[2], "end": words[3],
                         "launch": tuple(float(value) for value in words[4:6]),
                         "capture": tuple(float(value) for value in words[6:8])}
            else:
                raise ValueError
        except ValueError:
            fail(f"unparsed line {number} of {path}: {line}")
    if worst is None:
        fail(f"{path} has no worst setup path")
    figures = {}
    for clock in CLOCKS:
        registers = pins.get((clock, "register"))
        if not registers:
            fail(f"{path} has no {clock} register")
        figures[clock] = {"count": len(registers), "mean": statistics.mean(registers), "min": min(registers),
                          "max": max(registers)}
        srams = pins.get((clock, "sram"))
        if srams:
            figures[clock].update(sram_min=min(srams), sram_max=max(srams), sram_count=len(srams),
                                  sram_offset=statistics.mean(registers) - statistics.mean(srams))
    figures["worst"] = worst
    return figures


# TABLES
def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += [" ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return lines


def section(name, caption, lines):
    return [f".. begin {name}", "", caption, "", *lines, "", f".. end {name}", ""]


def grouped(number):
    return f"{number:,.2f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", type=Path, required=True, help="flow folder with 10_final.odb")
    parser.add_argument("--signoff", type=Path, required=True, help="signoff's output folder of the same build")
    parser.add_argument("--checks", type=Path, required=True, help="the own checks' folder of the same build")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--commit", help="the build's commit, where its stamps match none")
    parser.add_argument("--work", type=Path, help="folder for the timing sessions' logs")
    arguments = parser.parse_args()
    for name in ("build", "signoff", "checks", "out", "work"):
        if getattr(arguments, name):
            setattr(arguments, name, getattr(arguments, name).resolve())

    commit = arguments.commit or build_commit(arguments.build)
    work = arguments.work or Path(tempfile.mkdtemp(prefix="integration_tables_"))
    work.mkdir(parents=True, exist_ok=True)
    report = json.loads(need(arguments.signoff / "report.json").read_text())
    if "power_mw" not in report.get("figures", {}):
        fail(f"{arguments.signoff / 'report.json'} has no power_mw")
    power_mw = report["figures"]["power_mw"]

    # The sign-off run must have judged this very database.
    digest = hashlib.sha256(need(arguments.build / "10_final.odb").read_bytes()).hexdigest()
    judged = [value for key, value in report.get("inputs", {}).items() if key.endswith("10_final.odb")]
    if judged != [digest]:
        fail(f"the sign-off run in {arguments.signoff} judged another 10_final.odb than the one in {arguments.build}")

    # LAYOUT FIGURES
    block = load_block(arguments.build / "10_final.odb")
    units = block.getDbUnitsPerMicron()

    def um(value):
        return value / units

    pins, die = signal_pins(block, um)
    taps = supply_pins(block, um)
    tap_currents(taps, arguments.signoff / "ir")
    via = topvia2(environment_path("PDK_ROOT") / "ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef")
    chains = scan_chains(block)
    check_chain_records(chains, arguments.build, arguments.checks)

    # The taps together must carry the whole workload current.
    expected_ma = power_mw / SUPPLY_V
    for net in ("VDD", "VSS"):
        total_ma = 1e3 * sum(tap["amperes"] for tap in taps if tap["net"] == net)
        if abs(total_ma - expected_ma) > 0.02 * expected_ma:
            fail(f"{net} taps carry {total_ma:.2f} mA, the workload power gives {expected_ma:.2f} mA")

    # TIMING FIGURES
    arrivals = clock_arrivals(arguments.build, work, CORNERS)

    # OUTPUT
    build_name = f"commit {commit}"
    command = ["openroad", "-python", "-no_splash", "scripts/integration_tables.py"]
    for option in ("build", "signoff", "checks", "out"):
        path = getattr(arguments, option).resolve()
        shown = path.relative_to(PROJECT) if path.is_relative_to(PROJECT) else path
        command += [f"--{option}", str(shown)]
    if arguments.commit:
        command += ["--commit", arguments.commit]
    lines = [f".. Generated by scripts/integration_tables.py from the build of {build_name}; do not edit. "
             f"Command: {shlex.join(command)}", ""]

    pin_rows = [(pin["name"], pin["direction"], pin["side"], pin["layer"], f"{pin['x']:.2f}", f"{pin['y']:.2f}")
                for pin in pins]
    sizes = sorted({(pin["layer"], round(pin["width"], 3), round(pin["height"], 3)) for pin in pins})
    size_text = ", ".join(f"{width:g} x {height:g} um on {layer}" for layer, width, height in sizes)
    lines += section("pins", f"Signal pins of the build of {build_name}, from west to east along each edge. "
                     f"Coordinates are pin centres in the die, in um (die {grouped(die[2])} x {grouped(die[3])} um). "
                     f"Pin shapes are {size_text}.",
                     table(("pin", "direction", "edge", "layer", "x", "y"), pin_rows))

    tap_rows = []
    for index, pair in enumerate(zip(*(iter(taps),) * 2)):
        for tap in pair:
            box = tap["box"]
            milliamperes = 1e3 * tap["amperes"]
            side = min(box[2] - box[0], box[3] - box[1])
            needed = math.ceil(PEAK_FACTOR * milliamperes / (via["limit_ma"] * DERATING * SUPPLY_SHARE))
            tap_rows.append((index, tap["net"], tap["layer"], grouped((box[0] + box[2]) / 2),
                             grouped((box[1] + box[3]) / 2), f"{box[2] - box[0]:g} x {box[3] - box[1]:g}",
                             f"{milliamperes:.1f}", f"{PEAK_FACTOR * milliamperes:.1f}", needed,
                             cuts_that_fit(side, via)))
    per_cut = via["limit_ma"] * DERATING * SUPPLY_SHARE
    lines += section("taps", f"Supply taps of the build of {build_name}. Currents are from sign-off's static IR "
                     f"analysis at the peak workload ({power_mw:.1f} mW at {SUPPLY_V} V) with every tap held at "
                     f"the supply. The TopVia2 cuts hold each cut to {per_cut:g} mA at 1.25 times the peak "
                     f"({SUPPLY_SHARE:g} of {DERATING:g} times the LEF's {via['limit_ma']:g} mA a cut).",
                     table(("tap", "rail", "layer", "x (um)", "y (um)", "pin (um)", "peak (mA)",
                            "1.25 x peak (mA)", "TopVia2 cuts", "cuts on the pin"), tap_rows))

    clock_rows = []
    for clock in CLOCKS:
        for name, *_ in CORNERS:
            figures = arrivals[name][clock]
            srams = f"{figures['sram_min']:.3f} to {figures['sram_max']:.3f}" if "sram_min" in figures else "none"
            offset = f"{figures['sram_offset']:.3f}" if "sram_offset" in figures else ""
            clock_rows.append((clock, name, figures["count"], f"{figures['mean']:.3f}", f"{figures['min']:.3f}",
                               f"{figures['max']:.3f}", f"{figures['max'] - figures['min']:.3f}", srams, offset))
    lines += section("clocks", f"Clock arrival in ns from the block's clock pin, in the build of {build_name} "
                     f"with its extracted parasitics at each corner. Each pin's arrival is midway between "
                     f"its early and late arrival under the 5% derates. The insertion delay is the registers' "
                     f"mean, and the SRAM offset is that mean less the SRAM clock pins' mean.",
                     table(("clock", "corner", "registers", "insertion delay", "earliest", "latest", "skew",
                            "SRAM clock pins", "SRAM offset"), clock_rows))

    chain_rows = [(chain["index"], f"scan_in[{chain['index']}]", f"scan_out[{chain['index']}]", chain["clock"],
                   f"{chain['length']:,}", "pass" if chain["errors"] == 0 and chain["measured"] == chain["length"]
                   else f"fail ({chain['errors']} errors)") for chain in chains]
    lines += section("chains", f"Scan chains of the build of {build_name}, traced in the layout, with the result "
                     f"of the shift simulation on its netlist.",
                     table(("chain", "input", "output", "clock", "flops", "shift"), chain_rows))

    arguments.out.write_text("\n".join(lines))

    # SUMMARY
    print(f"build of {build_name}: {len(pins)} signal pins, {len(taps)} tap pins, {len(chains)} chains")
    for row in clock_rows:
        print("clock " + " ".join(str(cell) for cell in row))
    for name, *_ in CORNERS:
        worst = arrivals[name]["worst"]
        launch, capture = worst["launch"], worst["capture"]
        print(f"worst setup between registers, {name}: slack {worst['slack']:.3f} ns, {worst['start']} to {worst['end']}, "
              f"launch {launch[0]:.3f}/{launch[1]:.3f}, capture {capture[0]:.3f}/{capture[1]:.3f} ns (early/late), "
              f"skew late to early {launch[1] - capture[0]:.3f} ns, midway {sum(launch) / 2 - sum(capture) / 2:.3f} ns")
    print(f"wrote {arguments.out}; timing logs in {work}")


if __name__ == "__main__":
    main()
