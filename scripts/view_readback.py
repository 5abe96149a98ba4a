#!/usr/bin/env python3
import argparse
import concurrent.futures
import fnmatch
import hashlib
import json
import os
import re
import subprocess
import sys
import time
import tomllib
import traceback
from pathlib import Path

SCRIPT = Path(__file__).resolve().with_name("view_readback.tcl")
METHODS = ("mean", "edge", "ideal")
SUPPLY = ("POWER", "GROUND")
LEF_DIRECTIONS = {"INPUT": "input", "OUTPUT": "output", "INOUT": "bidirect"}
SESSION_TIMEOUT_S = 900
SHOWN = 20


class Failure(Exception):
    pass


class Console:
    def __init__(self):
        self.lines = []

    def say(self, text=""):
        print(text, flush=True)
        self.lines.append(text)


console = Console()


# INPUTS

def arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", type=Path, required=True, help="folder with BLOCK.lef and BLOCK_CORNER.lib")
    parser.add_argument("--signoff", type=Path, required=True, help="sign-off run folder")
    parser.add_argument("--limits", type=Path, required=True, help="limits file with the port budgets")
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--flat", type=Path, help="folder with MODE/CORNER/ports.rpt of the flat analysis")
    parser.add_argument("--previous", type=Path, help="work folder of an earlier read-back")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--tolerance", type=float, default=0.001)
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--jobs", type=int, default=3)
    return parser.parse_args()


def read_json(path):
    try:
        return json.loads(path.read_text())
    except (OSError, ValueError) as error:
        raise Failure(f"cannot read {path}: {error}")


def read_limits(path, mode):
    try:
        limits = tomllib.loads(path.read_text())
    except (OSError, ValueError) as error:
        raise Failure(f"cannot read {path}: {error}")
    timing = limits.get("timing", {})
    clocks = [entry for entry in timing.get("clock", []) if mode in entry.get("modes", [mode])]
    ports = [entry for entry in timing.get("port", []) if mode in entry.get("modes", [mode])]
    if not clocks or not ports:
        raise Failure(f"{path} has no clock or port entry for mode {mode}")
    return clocks, ports, timing.get("max_delay_ns")


def first_entry(entries, name, key):
    for entry in entries:
        if key in entry and fnmatch.fnmatchcase(name, entry["name"]):
            return entry
    return None


def mean_arrivals(report, clocks, mode):
    """Sign-off's mean clock arrival at the port registers, by corner and clock."""
    arrivals = {}
    for clock in clocks:
        pattern = re.compile(rf"clock_arrival_{re.escape(clock)}_{re.escape(mode)}_(.+)_ns")
        for figure, value in report.get("figures", {}).items():
            match = pattern.fullmatch(figure)
            if match:
                arrivals.setdefault(match.group(1), {})[clock] = float(value)
    if not arrivals:
        raise Failure(f"the sign-off report has no clock arrival in mode {mode}")
    for corner, values in arrivals.items():
        missing = sorted(set(clocks) - set(values))
        if missing:
            raise Failure(f"the sign-off report has no arrival of {', '.join(missing)} at {corner}")
    return arrivals


def signoff_exceptions(path):
    """Ports held by case analysis, and ports bounded only by set_max_delay, in sign-off's constraints."""
    try:
        text = path.read_text()
    except OSError as error:
        raise Failure(f"cannot read {path}: {error}")
    held, bounded = {}, set()
    for statement in text.replace("\\\n", " ").splitlines():
        words = statement.split(None, 1)
        if not words:
            continue
        if words[0] == "set_case_analysis":
            match = re.fullmatch(r"set_case_analysis\s+(\S+)\s+\[get_ports\s+\{([^}]*)\}\]\s*", statement)
            if not match:
                raise Failure(f"unparsed line in {path}: {statement}")
            for port in match.group(2).split():
                held[port] = match.group(1)
        elif words[0] == "set_max_delay" and " -to " not in statement:
            source = statement.split(" -from ", 1)[1] if " -from " in statement else ""
            if "get_ports" in source and not re.search(r"get_clocks|get_pins|get_cells", source):
                for names in re.findall(r"get_ports\s+\{([^}]*)\}", source):
                    bounded.update(names.split())
    return held, bounded


# PINS

def read_pins(path):
    block, lef, liberty, arcs = None, {}, {}, []
    for line in path.read_text().splitlines():
        kind, _, rest = line.partition(" ")
        fields = rest.split(" ", 2)
        if kind == "block" and len(fields) == 1:
            block = rest
        elif kind == "lef" and len(fields) == 3:
            lef[fields[0]] = (fields[1], LEF_DIRECTIONS.get(fields[2], fields[2]))
        elif kind == "liberty" and len(fields) == 2:
            liberty[fields[0]] = fields[1]
        elif kind == "arc" and len(fields) == 3:
            arcs.append(tuple(fields))
        else:
            raise Failure(f"unparsed line in {path}: {line}")
    if block is None or not lef or not liberty:
        raise Failure(f"{path} holds no block, LEF pin or Liberty pin")
    return block, lef, liberty, arcs


def compare_pins(lef, liberty, lef_name, liberty_name):
    problems = []
    for pin in sorted(set(lef) - set(liberty)):
        problems.append(f"pin {pin} of {lef_name} is missing from {liberty_name}")
    for pin in sorted(set(liberty) - set(lef)):
        problems.append(f"pin {pin} of {liberty_name} is missing from {lef_name}")
    for pin in sorted(set(lef) & set(liberty)):
        use, direction = lef[pin]
        if use not in SUPPLY and direction != liberty[pin]:
            problems.append(f"pin {pin} is {direction} in {lef_name} and {liberty[pin]} in {liberty_name}")
    return problems


# CONSTRAINTS

def classify(lef, arcs, held, bounded, clock_entries, port_entries, max_delay, liberty_name):
    """Sort the block's signal pins into clocks, held, bounded and budgeted ports."""
    clock_of = {}
    clock_pins = set()
    for source, target, role in arcs:
        if source != "-":
            clock_pins.add(source)
            clock_of.setdefault(target, set()).add(source)
    signal = {pin: direction for pin, (use, direction) in lef.items() if use not in SUPPLY}
    problems = []

    clocks = {}
    for pin in sorted(clock_pins):
        entry = first_entry(clock_entries, pin, "period_ns")
        if entry is None:
            problems.append(f"clock pin {pin} of {liberty_name} has no clock in the limits")
            continue
        clocks[pin] = (entry["period_ns"], first_entry(clock_entries, pin, "uncertainty_ns")["uncertainty_ns"])

    for pin in sorted((set(held) | bounded) - set(signal)):
        problems.append(f"sign-off constrains port {pin}, which the views do not have")
    if bounded and max_delay is None:
        problems.append("the limits give no max_delay_ns for the bounded inputs")

    ports = {}
    for pin, direction in sorted(signal.items()):
        if pin in clock_pins:
            continue
        if pin in held:
            ports[pin] = {"direction": direction, "kind": "held", "value": held[pin]}
            continue
        related = sorted(clock_of.get(pin, ()))
        if len(related) != 1:
            problems.append(f"port {pin} has {len(related)} related clocks in {liberty_name}, not one")
            continue
        kind = "bounded" if pin in bounded else "budgeted"
        ports[pin] = {"direction": direction, "kind": kind, "clock": related[0]}

    # Ports without a budget of their own (the scan chains) take that of
    # their clock's other ports, as the block's own constraints do.
    key = {"input": "input_ns", "output": "output_ns"}
    by_clock = {}
    for pin, port in ports.items():
        if port["kind"] != "budgeted":
            continue
        if port["direction"] not in key:
            problems.append(f"port {pin} is {port['direction']}, and only inputs and outputs have budgets")
            continue
        entry = first_entry(port_entries, pin, key[port["direction"]])
        if entry:
            port["budget"] = tuple(entry[key[port["direction"]]])
            by_clock.setdefault((port["clock"], port["direction"]), set()).add(port["budget"])
    for pin, port in ports.items():
        if port["kind"] == "budgeted" and port["direction"] in key and "budget" not in port:
            budgets = by_clock.get((port["clock"], port["direction"]), set())
            if len(budgets) != 1:
                problems.append(f"port {pin} has no budget in the limits, and its clock's other ports have {len(budgets)}")
                continue
            port["budget"] = next(iter(budgets))

    for pin, port in ports.items():
        if port["direction"] == "input":
            driver = first_entry(port_entries, pin, "driver")
            port["driver"] = driver["driver"] if driver else None
        else:
            load = first_entry(port_entries, pin, "load_ff")
            port["load_ff"] = load["load_ff"] if load else None
    clock_drivers = {pin: first_entry(port_entries, pin, "driver") for pin in clocks}
    return clocks, clock_drivers, ports, problems


def ports_list(names):
    return "[get_ports {" + " ".join(sorted(names, key=natural)) + "}]"


def write_sdc(path, clocks, clock_drivers, ports, arrivals, propagated, max_delay):
    lines = ["# CLOCKS"]
    for clock, (period, uncertainty) in clocks.items():
        lines.append(f"create_clock -name {clock} -period {period} [get_ports {clock}]")
        lines.append(f"set_clock_uncertainty -setup {uncertainty[1]} [get_clocks {clock}]")
        lines.append(f"set_clock_uncertainty -hold {uncertainty[0]} [get_clocks {clock}]")
    if propagated:
        lines.append("set_propagated_clock [all_clocks]")

    lines += ["", "# HELD PORTS"]
    for pin, port in ports.items():
        if port["kind"] == "held":
            lines.append(f"set_case_analysis {port['value']} [get_ports {{{pin}}}]")

    lines += ["", "# DRIVERS AND LOADS"]
    drivers, loads = {}, {}
    for clock, entry in clock_drivers.items():
        if entry:
            drivers.setdefault(entry["driver"], []).append(clock)
    for pin, port in ports.items():
        if port.get("driver"):
            drivers.setdefault(port["driver"], []).append(pin)
        if port.get("load_ff") is not None:
            loads.setdefault(port["load_ff"], []).append(pin)
    for driver, names in drivers.items():
        lines.append(f"set_driving_cell -lib_cell {driver} {ports_list(names)}")
    for load, names in loads.items():
        lines.append(f"set_load {load / 1000:.4f} {ports_list(names)}")

    # The mean method moves each budget by the mean clock arrival at the port
    # registers, the point that sign-off counts the budgets from.
    lines += ["", "# BUDGETS"]
    for pin, port in ports.items():
        if port["kind"] != "budgeted":
            continue
        shift = arrivals[port["clock"]]
        low, high = port["budget"]
        command = "set_input_delay" if port["direction"] == "input" else "set_output_delay"
        sign = 1 if port["direction"] == "input" else -1
        lines.append(f"{command} -clock {port['clock']} -max {high + sign * shift:.6f} [get_ports {{{pin}}}]")
        lines.append(f"{command} -clock {port['clock']} -min {low + sign * shift:.6f} [get_ports {{{pin}}}]")

    bounded = [pin for pin, port in ports.items() if port["kind"] == "bounded"]
    if bounded:
        lines += ["", "# BOUNDED INPUTS"]
        for pin in bounded:
            lines.append(f"set_input_delay -clock {ports[pin]['clock']} 0.0 [get_ports {{{pin}}}]")
        lines.append(f"set_max_delay {max_delay} -ignore_clock_latency -from {ports_list(bounded)}")
        lines.append(f"set_false_path -hold -from {ports_list(bounded)}")
    path.write_text("\n".join(lines) + "\n")


def write_top(path, module, block, lef):
    buses = {}
    for pin, (use, direction) in lef.items():
        if use in SUPPLY:
            continue
        match = re.fullmatch(r"(.+)\[(\d+)\]", pin)
        base, index = (match.group(1), int(match.group(2))) if match else (pin, None)
        buses.setdefault(base, (direction, []))[1].append(index)
    declarations, connections = [], []
    for base, (direction, indices) in sorted(buses.items()):
        kind = {"input": "input", "output": "output"}.get(direction, "inout")
        width = "" if indices == [None] else f"[{max(indices)}:{min(indices)}] "
        declarations.append(f"  {kind} {width}{base}")
        connections.append(f"    .{base}({base})")
    path.write_text(f"module {module} (\n" + ",\n".join(declarations) + "\n);\n"
                    f"  {block} u_block (\n" + ",\n".join(connections) + "\n  );\nendmodule\n")


# SESSIONS

def run_session(name, settings, work, threads):
    log = work / "logs" / f"{name}.log"
    command = ["openroad", "-no_init", "-no_splash", "-exit", "-threads", str(threads), str(SCRIPT)]
    start = time.monotonic()
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, env=dict(os.environ, **settings), cwd=work, stdout=handle,
                                    stderr=subprocess.STDOUT, timeout=SESSION_TIMEOUT_S)
    except subprocess.TimeoutExpired:
        return f"session {name} timed out after {SESSION_TIMEOUT_S} s, see {log}"
    except OSError as error:
        return f"session {name} could not start: {error}"
    lines = log.read_text(errors="replace").splitlines()
    errors = [line for line in lines if line.startswith(("[ERROR", "Error"))]
    if result.returncode or errors:
        reason = errors[0] if errors else (lines[-1] if lines else "no output")
        return f"session {name} ended with status {result.returncode}: {reason}"
    warnings = sum(line.startswith("[WARNING") for line in lines)
    return f"session {name} took {time.monotonic() - start:.1f} s, {warnings} warnings"


def run_all(sessions, work, threads, jobs):
    problems = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        results = pool.map(lambda item: run_session(item[0], item[1], work, threads), sessions)
        for (name, _), outcome in zip(sessions, results):
            if outcome.startswith(f"session {name} took"):
                console.say(f"view_readback: {outcome}")
            else:
                problems.append(outcome)
    return problems


# RESULTS

def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def read_slacks(path):
    """Port slack report: port, direction, setup and hold slack, with - or case=V where there is none."""
    try:
        text = path.read_text()
    except OSError as error:
        raise Failure(f"cannot read {path}: {error}")
    slacks = {}
    for line in text.splitlines():
        fields = line.split()
        if not fields or line.startswith("#") or fields[0] == "port":
            continue
        if len(fields) != 4:
            raise Failure(f"unparsed line in {path}: {line}")
        values = []
        for field in fields[2:]:
            if re.fullmatch(r"-?\d+\.\d+", field):
                values.append(float(field))
            elif field == "-" or field.startswith("case="):
                values.append(field)
            else:
                raise Failure(f"unparsed line in {path}: {line}")
        slacks[fields[0]] = tuple(values)
    if not slacks:
        raise Failure(f"{path} holds no port")
    return slacks


def judge(slacks, ports, method, corner):
    # Only the mean budgets are held to a positive slack. Counted from the
    # clock edge, the budgets leave out the clock tree, so those two methods
    # fail by design and are shown for comparison alone.
    problems = []
    for pin, port in ports.items():
        if pin not in slacks:
            problems.append(f"port {pin} is missing from the {method} report at {corner}")
            continue
        for side, value in zip(("setup", "hold"), slacks[pin]):
            if port["kind"] == "held":
                if value != f"case={port['value']}":
                    problems.append(f"port {pin} is not held at {port['value']} at {corner} ({method})")
            elif isinstance(value, str):
                if not (side == "hold" and port["kind"] == "bounded"):
                    problems.append(f"port {pin} has no {side} slack at {corner} ({method})")
            elif value < 0 and method == "mean":
                problems.append(f"port {pin} has {side} slack {value:+.3f} ns at {corner} ({method})")
    return problems


def group_of(pin, port, bounded_label):
    if port["kind"] == "bounded":
        return bounded_label
    return f"{port['clock']} {'in' if port['direction'] == 'input' else 'out'}"


def worst(slacks, pins, side):
    values = [(slacks[pin][side], pin) for pin in pins if pin in slacks and isinstance(slacks[pin][side], float)]
    return min(values) if values else None


def gaps(view, flat, pins, side):
    values = [view[pin][side] - flat[pin][side] for pin in pins
              if pin in view and pin in flat
              and isinstance(view[pin][side], float) and isinstance(flat[pin][side], float)]
    return (min(values), max(values)) if values else None


def tables(results, flat, ports, corners):
    bounded = sorted((pin for pin, port in ports.items() if port["kind"] == "bounded"), key=natural)
    label = ", ".join(bounded)
    groups = {}
    for pin, port in sorted(ports.items(), key=lambda item: natural(item[0])):
        if port["kind"] != "held":
            groups.setdefault(group_of(pin, port, label), []).append(pin)
    groups = {group: groups[group] for group in sorted(groups, key=lambda group: (group == label, group))}
    width = max(len(name) for name in groups) + 2
    lines = []

    title = "flat / view (view minus flat per port)" if flat else "view"
    lines.append(f"Worst slack in ns with the mean budgets, {title}")
    lines.append(f"{'ports':{width}}{'check':7}" + "".join(f"{corner:34}" for corner in corners))
    for group, pins in groups.items():
        for side, check in enumerate(("setup", "hold")):
            cells = []
            for corner in corners:
                view = worst(results[("mean", corner)], pins, side)
                if view is None:
                    cells.append("-")
                elif flat:
                    reference = worst(flat[corner], pins, side)
                    span = gaps(results[("mean", corner)], flat[corner], pins, side)
                    cells.append(f"{reference[0]:.3f} / {view[0]:.3f} ({span[0]:+.2f} to {span[1]:+.2f})"
                                 if reference and span else f"- / {view[0]:.3f}")
                else:
                    cells.append(f"{view[0]:.3f} {view[1]}")
            if any(cell != "-" for cell in cells):
                lines.append(f"{group:{width}}{check:7}" + "".join(f"{cell:34}" for cell in cells))

    for corner in corners:
        columns = (["flat"] if flat else []) + list(METHODS)
        lines += ["", f"Worst slack in ns at {corner}, by way of applying the budgets"]
        lines.append(f"{'ports':{width}}{'check':7}" + "".join(f"{column:>9}" for column in columns))
        for group, pins in groups.items():
            for side, check in enumerate(("setup", "hold")):
                sources = ([flat[corner]] if flat else []) + [results[(method, corner)] for method in METHODS]
                values = [worst(source, pins, side) for source in sources]
                if all(value is None for value in values):
                    continue
                cells = "".join(f"{value[0]:9.3f}" if value else f"{'-':>9}" for value in values)
                lines.append(f"{group:{width}}{check:7}{cells}")
    return [line.rstrip() for line in lines]


def compare(results, previous, prefixes, ports):
    differences, count, missing = [], 0, []
    for (method, corner), slacks in results.items():
        path = previous / f"{method}_{prefixes[corner]}.rpt"
        earlier = read_slacks(path)
        missing += [f"{pin} ({path.name})" for pin in set(slacks) ^ set(earlier)]
        for pin in sorted(set(slacks) & set(earlier), key=natural):
            if ports.get(pin, {}).get("kind") == "held":
                continue
            for side, check in enumerate(("setup", "hold")):
                now, before = slacks[pin][side], earlier[pin][side]
                count += 1
                if isinstance(now, float) and isinstance(before, float):
                    differences.append((abs(now - before), pin, check, method, corner, before, now))
                elif now != before:
                    differences.append((float("inf"), pin, check, method, corner, before, now))
    return count, sorted(differences, reverse=True), sorted(missing)


# MAIN

def main(args):
    work = args.work.resolve()
    if "FLOW_HOME" not in os.environ:
        raise Failure("FLOW_HOME is not set")

    report = read_json(args.signoff / "report.json")
    block = report.get("top")
    if not block:
        raise Failure(f"{args.signoff / 'report.json'} names no top level")
    clock_entries, port_entries, max_delay = read_limits(args.limits, args.mode)
    clock_names = sorted({entry["name"] for entry in clock_entries})
    arrivals = mean_arrivals(report, clock_names, args.mode)
    corners = list(arrivals)
    console.say(f"view_readback: sign-off run {args.signoff}, {block}, verdict {report.get('verdict')}")

    # VIEWS
    lef = args.views / f"{block}.lef"
    prefixes = {corner: corner.split("_")[0] for corner in corners}
    libs = {corner: args.views / f"{block}_{prefixes[corner]}.lib" for corner in corners}
    for path in [lef, *libs.values()]:
        if not path.is_file():
            raise Failure(f"view {path} cannot be read: no such file")
        digest = hashlib.sha256(path.read_bytes()).hexdigest()[:16]
        console.say(f"view_readback: {path} sha256 {digest}...")
    for corner in corners:
        values = ", ".join(f"{clock} {arrivals[corner][clock]:.4f}" for clock in clock_names)
        console.say(f"view_readback: mean arrival at {corner}: {values} ns")

    # Only the files of this run are removed, so that a stale report can never
    # be read as a new one.
    module = f"{block}_top"
    stems = [f"{step}_{prefix}" for prefix in prefixes.values() for step in ("pins", *METHODS)]
    stale = [f"{stem}{suffix}" for stem in stems for suffix in (".txt", ".sdc", ".rpt")]
    stale += [f"logs/{stem}.log" for stem in stems] + [f"{module}.v", "tables.txt"]
    for name in stale:
        (work / name).unlink(missing_ok=True)

    # PINS
    base = {"FLOW_HOME": os.environ["FLOW_HOME"], "READBACK_LEF": str(lef.resolve())}
    sessions = [(f"pins_{prefixes[corner]}", dict(base, READBACK_CORNER=corner, READBACK_LIB=str(libs[corner].resolve()),
                                                    READBACK_PINS=str(work / f"pins_{prefixes[corner]}.txt")))
                for corner in corners]
    problems = run_all(sessions, work, args.threads, args.jobs)
    if problems:
        raise Failure(*(f"view cannot be read: {problem}" for problem in problems))

    pins, setups = {}, {}
    for corner in corners:
        name, lef_pins, liberty_pins, arcs = read_pins(work / f"pins_{prefixes[corner]}.txt")
        if name != block:
            problems.append(f"{lef.name} holds {name}, not the sign-off run's {block}")
        problems += compare_pins(lef_pins, liberty_pins, lef.name, libs[corner].name)
        held, bounded = signoff_exceptions(args.signoff / "timing" / args.mode / corner / "effective.sdc")
        clocks, clock_drivers, ports, found = classify(lef_pins, arcs, held, bounded, clock_entries,
                                                       port_entries, max_delay, libs[corner].name)
        problems += found
        pins[corner] = lef_pins
        setups[corner] = (clocks, clock_drivers, ports)
        kinds = {kind: sum(port["kind"] == kind for port in ports.values()) for kind in ("budgeted", "bounded", "held")}
        signal = sum(use not in SUPPLY for use, _ in lef_pins.values())
        console.say(f"view_readback: {libs[corner].name}: {signal} signal pins, {len(lef_pins) - signal} supply pins, "
                    f"clocks {' '.join(clocks)}, {kinds['budgeted']} budgeted, {kinds['bounded']} bounded, "
                    f"{kinds['held']} held")
    if problems:
        raise Failure(*problems)

    # TIMING
    write_top(work / f"{module}.v", module, block, pins[corners[0]])
    sessions = []
    for corner in corners:
        clocks, clock_drivers, ports = setups[corner]
        for method in METHODS:
            name = f"{method}_{prefixes[corner]}"
            shift = arrivals[corner] if method == "mean" else dict.fromkeys(clocks, 0.0)
            write_sdc(work / f"{name}.sdc", clocks, clock_drivers, ports, shift, method != "ideal", max_delay)
            sessions.append((name, dict(base, READBACK_CORNER=corner, READBACK_LIB=str(libs[corner].resolve()),
                                        READBACK_NETLIST=str(work / f"{module}.v"), READBACK_TOP=module,
                                        READBACK_SDC=str(work / f"{name}.sdc"),
                                        READBACK_REPORT=str(work / f"{name}.rpt"))))
    problems = run_all(sessions, work, args.threads, args.jobs)
    if problems:
        raise Failure(*problems)

    results = {}
    for corner in corners:
        ports = setups[corner][2]
        for method in METHODS:
            results[(method, corner)] = read_slacks(work / f"{method}_{prefixes[corner]}.rpt")
            problems += judge(results[(method, corner)], ports, method, corner)

    # TABLES
    flat = None
    if args.flat:
        flat = {corner: read_slacks(args.flat / args.mode / corner / "ports.rpt") for corner in corners}
    ports = setups[corners[0]][2]
    table = tables(results, flat, ports, corners)
    (work / "tables.txt").write_text("\n".join(table) + "\n")
    console.say()
    for line in table:
        console.say(line)
    console.say()
    if not flat:
        console.say("view_readback: no flat port reports given, so the tables show the views alone")

    # EARLIER READ-BACK
    if args.previous:
        count, differences, missing = compare(results, args.previous, prefixes, ports)
        beyond = [entry for entry in differences if entry[0] > args.tolerance + 1e-9]
        largest = f"{differences[0][0]:.3f} ns" if differences and differences[0][0] != float("inf") else "none"
        changed = sum(entry[0] > 1e-9 for entry in differences)
        console.say(f"view_readback: against {args.previous}: {count} slacks, {changed} changed, largest change "
                    f"{largest}, {len(beyond)} beyond {args.tolerance} ns, {len(missing)} ports in one only")
        for _, pin, check, method, corner, before, now in beyond[:SHOWN]:
            console.say(f"view_readback:   {pin} {check} {method} {corner}: {before} -> {now}")
        for entry in missing[:SHOWN]:
            console.say(f"view_readback:   port in one read-back only: {entry}")

    # VERDICT
    mean = [(results[("mean", corner)][pin][side], pin, check, corner)
            for corner in corners for pin in results[("mean", corner)]
            for side, check in enumerate(("setup", "hold"))
            if isinstance(results[("mean", corner)][pin][side], float)]
    if problems:
        raise Failure(*problems)
    lines = [f"{check} {value:+.3f} ns ({pin}, {corner})" for check in ("setup", "hold")
             for value, pin, _, corner in [min(entry for entry in mean if entry[2] == check)]]
    console.say(f"PASS view_readback: {len(corners)} corners, {len(ports)} ports, worst with mean budgets "
                + " and ".join(lines))


if __name__ == "__main__":
    args = arguments()
    args.work.mkdir(parents=True, exist_ok=True)
    (args.work / "logs").mkdir(exist_ok=True)
    status = 0
    try:
        main(args)
    except Failure as failure:
        for problem in failure.args[:SHOWN]:
            console.say(f"FAIL view_readback: {problem}")
        if len(failure.args) > SHOWN:
            console.say(f"FAIL view_readback: and {len(failure.args) - SHOWN} more")
        status = 1
    except Exception as error:
        traceback.print_exc()
        console.say(f"FAIL view_readback: crashed with {type(error).__name__}: {error}")
        status = 1
    (args.work / "report.txt").write_text("\n".join(console.lines) + "\n")
    sys.exit(status)
