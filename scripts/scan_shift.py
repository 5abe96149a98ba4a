#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

PROJECT = Path(__file__).resolve().parent.parent
PDK = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
CELL_LIBERTY = PDK / "sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
SRAM_LIBERTY = PDK / "sg13g2_sram/lib"
TESTBENCH = PROJECT / "tb/scan/scan_shift_tb.sv"
CHAINS = 8

# Yosys builds no model for the latch-based clock gate, so it is written here.
CLOCK_GATE_MODEL = """
module sg13g2_slgcp_1 (input GATE, input SCE, input CLK, output GCLK);
  reg enable_latch;
  always_latch if (!CLK) enable_latch = GATE | SCE;
  assign GCLK = CLK & enable_latch;
endmodule
"""


def fail(message):
    print(f"FAIL scan_shift: {message}")
    sys.exit(1)


def run(command, log, timeout, cwd=None):
    with open(log, "w") as out:
        try:
            result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=timeout,
                                    cwd=cwd, env=dict(os.environ, TMPDIR="/tmp"))
        except subprocess.TimeoutExpired:
            fail(f"{command[0]} timed out after {timeout} s, see {log}")
    if result.returncode != 0:
        fail(f"{command[0]} exited with {result.returncode}, see {log}")


def export_netlist(odb, work):
    netlist = work / "netlist.v"
    script = work / "export.tcl"
    script.write_text(f"read_db {odb}\nwrite_verilog {netlist}\n")
    run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "4", str(script)],
        work / "export.log", 600)
    return netlist


def read_chains(path):
    if not path.exists():
        fail(f"no chain description {path}")
    lengths = {}
    for line in path.read_text().splitlines():
        if not line.strip():
            continue
        found = re.fullmatch(r"chain (\d+) clock (\w+) length (\d+)( last \S+)?", line.strip())
        if not found:
            fail(f"unparsed line in {path}: {line!r}")
        lengths[int(found[1])] = (found[2], int(found[3]))
    if sorted(lengths) != list(range(CHAINS)):
        fail(f"{path} describes chains {sorted(lengths)}, expected 0 to {CHAINS - 1}")
    return lengths


# NETLIST EDIT FOR A PLANTED FAULT
def parse_instances(text):
    instances = {}
    pattern = re.compile(r"^\s*(sg13g2_\w+)\s+(\S+)\s*\((.*?)\);", re.S | re.M)
    for found in pattern.finditer(text):
        pins = dict(re.findall(r"\.(\w+)\(([^()]*)\)", found[3]))
        instances[found[2]] = (found[1], {pin: net.strip() for pin, net in pins.items()}, found.span())
    return instances


def chain_flops(instances, chain):
    scan_input = {}
    buffer_input = {}
    for name, (cell, pins, _) in instances.items():
        if cell.startswith("sg13g2_sdf"):
            scan_input.setdefault(pins.get("SCD"), []).append(name)
        elif cell.startswith(("sg13g2_buf", "sg13g2_dlygate")):
            buffer_input.setdefault(pins.get("A"), []).append(name)
    net = f"scan_in[{chain}]"
    order = []
    while True:
        # The scan input may hang on a buffer tree that repair built on the net,
        # or behind the delay cells of hold repair.
        nets = [net]
        for tree_net in nets:
            nets.extend(instances[name][1]["X"] for name in buffer_input.get(tree_net, []))
        flops = [flop for tree_net in nets for flop in scan_input.get(tree_net, [])]
        if len(flops) != 1:
            return order
        order.append(flops[0])
        net = instances[flops[0]][1]["Q"]


def plant_fault(netlist, fault, work):
    spec = [line.split() for line in fault.read_text().splitlines() if line.strip() and not line.startswith("#")]
    text = netlist.read_text()
    instances = parse_instances(text)
    for words in spec:
        if len(words) == 4 and words[0] == "tie":
            pattern, pin, value = re.compile(words[1]), words[2], words[3]
            count = 0

            def tie(found):
                nonlocal count
                if not pattern.search(found[2]):
                    return found[0]
                count += 1
                return re.sub(rf"\.{pin}\([^()]*\)", lambda _: f".{pin}({value})", found[0])

            text = re.sub(r"^\s*(RM_IHPSG13_\w+|sg13g2_\w+)\s+(\S+)\s*\(.*?\);", tie, text, flags=re.S | re.M)
            if count == 0:
                fail(f"fault pattern {words[1]} matches no instance")
            print(f"FAULT {pin} tied to {value} on {count} instances matching {words[1]}")
            continue
        if len(words) != 4 or words[0] != "chain" or words[2] != "skip":
            fail(f"unparsed fault line {' '.join(words)!r} in {fault}")
        chain, position = int(words[1]), int(words[3])
        order = chain_flops(instances, chain)
        if position < 1 or position >= len(order):
            fail(f"chain {chain} has {len(order)} flops, cannot skip flop {position}")
        skipped = instances[order[position - 1]]
        following = instances[order[position]]
        start, end = following[2]
        net = skipped[1]["SCD"] + (" " if skipped[1]["SCD"].startswith("\\") else "")
        edited = re.sub(r"\.SCD\([^()]*\)", lambda _: f".SCD({net})", text[start:end])
        text = text[:start] + edited + text[end:]
        print(f"FAULT chain {chain}: flop {position} ({order[position - 1]}) bypassed")
    planted = work / "netlist_fault.v"
    planted.write_text(text)
    return planted


# MODELS
def cell_models(work):
    models = work / "cells.v"
    run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {CELL_LIBERTY}; write_verilog -noattr {models}"],
        work / "cells.log", 300)
    text = models.read_text()
    if "module sg13g2_slgcp_1" in text:
        fail("the Liberty now models sg13g2_slgcp_1, review the own model")
    models.write_text(text + CLOCK_GATE_MODEL)
    return models


def sram_models(netlist_text, work):
    """Each macro becomes a monitor that reports an enable seen at a rising edge of its clock."""
    masters = sorted(set(re.findall(r"^\s*(RM_IHPSG13_\w+)\s", netlist_text, re.M)))
    if not masters:
        fail("the netlist holds no SRAM macro")
    models = work / "srams.v"
    bodies = []
    for master in masters:
        liberty = SRAM_LIBERTY / f"{master}_typ_1p20V_25C.lib"
        if not liberty.exists():
            fail(f"no Liberty for {master}")
        stub = work / f"{master}.v"
        run(["yosys", "-q", "-p", f"read_liberty -lib {liberty}; write_verilog -blackboxes {stub}"],
            work / f"{master}.log", 120)
        text = re.sub(r"\(\*.*?\*\)\s*", "", stub.read_text())
        outputs = re.findall(r"^\s*output\s+(?:\[(\d+):0\]\s+)?(\w+);", text, re.M)
        enables = re.findall(r"^\s*input\s+(\w*MEN);", text, re.M)
        if not enables:
            fail(f"{master} has no enable pin in its Liberty")
        lines = []
        for msb, name in outputs:
            lines.append(f"  assign {name} = '0;")
        lines.append("  int edges = 0;")
        for enable in enables:
            clock = enable[:-3] + "CLK"
            lines.append(f"  always @(posedge {clock}) begin")
            lines.append("    edges++;")
            lines.append(f"    if ({enable} !== 1'b0) $display(\"SCAN enable {enable}=%b at %0t in %m\", {enable}, $time);")
            lines.append("  end")
        lines.append("  final $display(\"SCAN macro %m clock edges %0d\", edges);")
        body = "\n".join(lines) + "\nendmodule"
        bodies.append(re.sub(r"endmodule\s*$", body, text.strip()))
    models.write_text("\n\n".join(bodies) + "\n")
    return models, masters


# SIMULATION
def simulate(netlist, cells, srams, lengths, work, seed):
    build = work / "obj"
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--x-initial", "unique", "--top-module", "scan_shift_tb", "-j", "4",
               "-O1", "--Mdir", str(build), "-o", "scan_shift",
               str(cells), str(srams), str(netlist), str(TESTBENCH)]
    run(command, work / "build.log", 1800)
    plusargs = [f"+length{chain}={length}" for chain, (_, length) in sorted(lengths.items())]
    log = work / "run.log"
    run([str(build / "scan_shift"), f"+verilator+seed+{seed}", "+verilator+rand+reset+2"] + plusargs,
        log, 900)
    return log.read_text()


def main():
    parser = argparse.ArgumentParser()
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--odb", type=Path)
    source.add_argument("--netlist", type=Path)
    parser.add_argument("--chains", type=Path, required=True)
    parser.add_argument("--work", type=Path, default=PROJECT / "build/checks/scan")
    parser.add_argument("--fault", type=Path)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    work = args.work.resolve()
    work.mkdir(parents=True, exist_ok=True)
    if args.odb:
        if not args.odb.exists():
            fail(f"no database {args.odb}")
        netlist = export_netlist(args.odb.resolve(), work)
    else:
        if not args.netlist.exists():
            fail(f"no netlist {args.netlist}")
        netlist = args.netlist.resolve()
    lengths = read_chains(args.chains)
    if args.fault:
        netlist = plant_fault(netlist, args.fault, work)

    cells = cell_models(work)
    srams, masters = sram_models(netlist.read_text(), work)
    output = simulate(netlist, cells, srams, lengths, work, args.seed)

    # RESULTS
    chains = re.findall(r"^SCAN chain (\d+) length (\d+) measured (\d+) errors (\d+)$", output, re.M)
    summary = re.search(r"^SCAN shifted (\d+) cycles", output, re.M)
    if len(chains) != CHAINS or not summary:
        fail(f"the simulation reported {len(chains)} of {CHAINS} chains, see {work / 'run.log'}")
    enables = re.findall(r"^SCAN enable .*$", output, re.M)
    edges = [int(count) for count in re.findall(r"^SCAN macro .* clock edges (\d+)$", output, re.M)]
    macros = len(re.findall(r"^\s*RM_IHPSG13_\w+\s", netlist.read_text(), re.M))

    broken = []
    for chain, length, measured, errors in chains:
        clock = lengths[int(chain)][0]
        print(f"chain {chain} ({clock}): length {length}, measured {measured}, {errors} bits wrong")
        if int(measured) != int(length) or int(errors) != 0:
            broken.append(chain)
    for line in enables[:20]:
        print(line)
    if len(edges) != macros or min(edges, default=0) == 0:
        fail(f"the enable monitor saw clock edges on {sum(1 for e in edges if e)} of {macros} macros")

    if broken or enables:
        problems = []
        if broken:
            problems.append(f"chains broken {len(broken)} ({' '.join(broken)})")
        if enables:
            problems.append(f"SRAM enables seen during shift {len(enables)}")
        print(f"FAIL scan_shift: {', '.join(problems)}")
        sys.exit(1)
    print(f"PASS scan_shift: 8 of 8 chains shift exactly their length over {summary[1]} cycles, "
          f"no SRAM enable during shift on {macros} macros")


if __name__ == "__main__":
    main()
