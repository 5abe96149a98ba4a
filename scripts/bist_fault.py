#!/usr/bin/env python3
import argparse
import json
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

PROJECT = Path(__file__).resolve().parent.parent
PDK = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
SRAM_MODELS = PDK / "sg13g2_sram/verilog"
SRAM_CORES = [SRAM_MODELS / "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
              SRAM_MODELS / "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]
SRAM_LIBERTY = PDK / "sg13g2_sram/lib"
CELL_LIBERTY = PDK / "sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"

# STATUS FIELDS
STATUS_ADDRESS = 0x004
BIST_RUNNING = 1 << 2
BIST_DONE = 1 << 3
BIST_FAIL = 1 << 4

# BIST_FAIL_MACRO bit, RTL instance and netlist pattern of each macro
MACROS = {}
for grid in range(2):
    for bank in range(4):
        MACROS[f"grid{grid}_bank{bank}"] = (4 * grid + bank, f"u_engine.g_grid[{grid}].g_bank[{bank}].u_bank.u_macro",
                                            rf"g_grid\W*{grid}\W+g_bank\W*{bank}\W.*u_macro")
for buffer in range(2):
    MACROS[f"snapshot{buffer}"] = (8 + buffer, f"u_engine.g_snapshot[{buffer}].u_buffer.u_macro",
                                   rf"g_snapshot\W*{buffer}\W.*u_macro")
MACROS["map"] = (10, "u_engine.u_map.u_macro", r"u_map\W.*u_macro")

# A latch of the same function stands in for the kit's clock gate, whose model
# is built of primitives.
CLOCK_GATE_MODEL = """
module sg13g2_slgcp_1 (input GATE, input SCE, input CLK, output GCLK);
  reg enable_latch;
  always_latch if (!CLK) enable_latch = GATE | SCE;
  assign GCLK = CLK & enable_latch;
endmodule
"""

# Standard cells become plain logic from their Liberty functions. The clock
# gate has no function there, so it stays an instance of the model above.
FLATTEN_SCRIPT = """
{sram_libraries}
read_liberty -ignore_miss_func {cells}
read_verilog {netlist}
hierarchy -top loddon_ase
flatten
opt_clean
write_verilog -noattr {flat}
"""

FAULT_MODULE = """
module bist_fault;
  int   macro = -1;
  logic ack_before = 1'b0;

  // FAULT
  initial begin
    void'($value$plusargs("fault_macro=%d", macro));
    case (macro)
{forces}
      default: $display("BIST_FAULT no macro %0d", macro);
    endcase
  end

  // STATUS READS
  // reg_rdata holds while reg_ack is 1, so the falling clk_reg edge after the
  // rise of reg_ack samples it clear of the bench's own sampling edge.
  always @(negedge {bench}.clk_reg) begin
    if ({bench}.reg_ack && !ack_before && !{bench}.reg_we && {bench}.reg_addr == 10'h{address:03x})
      $display("BIST_FAULT status %08h", {bench}.reg_rdata);
    ack_before <= {bench}.reg_ack;
  end
endmodule
"""


def fail(message):
    print(f"FAIL bist_fault: {message}")
    sys.exit(1)


def run(command, log, timeout):
    with open(log, "w") as out:
        try:
            result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=timeout,
                                    cwd=PROJECT, env=dict(os.environ, TMPDIR="/tmp"))
        except subprocess.TimeoutExpired:
            fail(f"{Path(command[0]).name} timed out after {timeout} s, see {log}")
    if result.returncode != 0:
        fail(f"{Path(command[0]).name} exited with {result.returncode}, see {log}")


def patched_sources(sources, patch, work):
    copy = work / "rtl"
    shutil.rmtree(copy, ignore_errors=True)
    for source in sources:
        target = copy / source.relative_to(PROJECT)
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copy(source, target)
    run(["patch", "-p1", "-d", str(copy), "-i", str(patch.resolve())], work / "patch.log", 60)
    print(f"MUTANT {patch.name} applied to a copy of the RTL")
    return [copy / source.relative_to(PROJECT) for source in sources]


def flatten(netlist, work):
    text = netlist.read_text()
    masters = sorted(set(re.findall(r"^\s*(RM_IHPSG13_\w+)\s", text, re.M)))
    libraries = [SRAM_LIBERTY / f"{master}_typ_1p20V_25C.lib" for master in masters]
    for library in libraries + [CELL_LIBERTY]:
        if not library.exists():
            fail(f"no Liberty file {library}")
    flat = work / "flat.v"
    script = work / "flatten.ys"
    script.write_text(FLATTEN_SCRIPT.format(
        sram_libraries="\n".join(f"read_liberty -lib {library}" for library in libraries),
        cells=CELL_LIBERTY, netlist=netlist, flat=flat))
    run(["yosys", "-q", "-l", str(work / "flatten.log"), str(script)], work / "yosys.log", 1200)

    # Every cell left unflattened needs a simulation model.
    instances = re.findall(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\($", flat.read_text(), re.M)
    left = sorted({master for master, _ in instances} - set(masters) - {"sg13g2_slgcp_1"})
    if left:
        fail(f"cells without a model after flattening: {' '.join(left)}")
    return flat, masters, [name for master, name in instances if master in masters]


def netlist_instance(name, instances):
    pattern = re.compile(MACROS[name][2])
    found = [instance for instance in instances if pattern.search(instance)]
    if len(found) != 1:
        fail(f"{len(found)} macro instances in the netlist match {pattern.pattern}, expected 1")
    instance = found[0]
    # An escaped name ends at white space.
    return instance + " " if instance.startswith("\\") else instance


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--macro", action="append", choices=sorted(MACROS),
                        help="macro with the faulty read-data bit, repeatable (default grid0_bank1 and grid1_bank2)")
    parser.add_argument("--bit", type=int, default=7, choices=range(16), help="A_DOUT bit held at 1")
    source = parser.add_mutually_exclusive_group()
    source.add_argument("--mutant", type=Path, help="RTL patch applied to a copy first")
    source.add_argument("--netlist", type=Path, help="gate-level netlist in place of the RTL")
    parser.add_argument("--design", type=Path, default=PROJECT / "design.json",
                        help="design description, for a patched copy of the sources")
    parser.add_argument("--work", type=Path, default=PROJECT / "build/checks/bist_fault")
    args = parser.parse_args()
    macros = args.macro or ["grid0_bank1", "grid1_bank2"]

    work = args.work.resolve()
    work.mkdir(parents=True, exist_ok=True)
    design = json.loads(args.design.read_text())
    bench = design["bench"]["top"]
    bench_files = [PROJECT / name for name in design["bench"]["files"]]
    sources = [PROJECT / name for name in design["files"]]
    for path in bench_files + sources + SRAM_CORES:
        if not path.exists():
            fail(f"missing {path}")
    tools = ["verilator"] + (["yosys"] if args.netlist else []) + (["patch"] if args.mutant else [])
    for tool in tools:
        if not shutil.which(tool):
            fail(f"{tool} not found")
    found = re.search(r"^\s*loddon_ase\s+(\w+)\s*\(", "".join(path.read_text() for path in bench_files), re.M)
    if not found:
        fail(f"no loddon_ase instance in {' '.join(map(str, bench_files))}")
    top = f"{bench}.{found[1]}"
    period = next(clock["period_ns"] for clock in design["clocks"] if clock["port"] == "clk_core")

    # DESIGN
    if args.netlist:
        if not args.netlist.exists():
            fail(f"no netlist {args.netlist}")
        flat, masters, instances = flatten(args.netlist.resolve(), work)
        design_files = [flat]
        paths = {name: netlist_instance(name, instances) for name in MACROS}
    else:
        if args.mutant:
            if not args.mutant.exists():
                fail(f"no patch {args.mutant}")
            sources = patched_sources(sources, args.mutant, work)
        design_files = sources
        masters = design["macros"]
        paths = {name: MACROS[name][1] for name in MACROS}
    models = [SRAM_MODELS / f"{master}.v" for master in masters] + SRAM_CORES
    for model in models:
        if not model.exists():
            fail(f"no model {model}")
    gate = work / "clock_gate.v"
    gate.write_text(CLOCK_GATE_MODEL)

    # FAULT MODULE
    forces = "\n".join(f"      {MACROS[name][0]}: force {top}.{paths[name]}.A_DOUT[{args.bit}] = 1'b1;"
                       for name in MACROS)
    fault = work / "bist_fault.sv"
    fault.write_text(FAULT_MODULE.format(forces=forces, bench=bench, address=STATUS_ADDRESS))

    # BUILD
    # The bench and the fault module are both top modules, and the fault module
    # reaches into the bench and the design by hierarchical name.
    build = work / "obj"
    run(["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
         "-Wno-MULTITOP", "-DFUNCTIONAL", "--x-initial", "unique", "--x-assign", "unique",
         "--prefix", "Vbench", "--output-split-cfuncs", "1000", "--output-groups", "4",
         "-MAKEFLAGS", "OPT_FAST=-O1 OPT_GLOBAL=-O1", "-j", "4", "--Mdir", str(build), "-o", "bench",
         str(gate)] + [str(path) for path in models + design_files + bench_files] + [str(fault)],
        work / "build.log", 2400)

    # RUNS
    # The bench's bist test expects fault-free macros, so with a fault it ends
    # at its STATUS check after the first run, with "BENCH FAIL: BIST on an
    # idle engine: STATUS ...". That ending is expected here and must quote the
    # STATUS that the check saw. The check judges STATUS itself, and any other
    # ending of the bench fails it.
    failed = 0
    for name in macros:
        log = work / f"{name}.log"
        run([str(build / "bench"), "+verilator+seed+1", "+test=bist", f"+period_ns={period}",
             f"+fault_macro={MACROS[name][0]}"], log, 600)
        output = log.read_text()
        reads = [int(value, 16) for value in re.findall(r"^BIST_FAULT status ([0-9a-f]{8})$", output, re.M)]
        finished = [status for status in reads if status & BIST_DONE and not status & BIST_RUNNING]
        ending = re.search(r"^BENCH (PASS|FAIL.*?)(?: \[test .*)?$", output, re.M)
        verdict = f"BENCH {ending[1]}" if ending else "no bench verdict"
        if not finished:
            print(f"FAIL bist_fault: {name}: no STATUS read after the BIST ({verdict}), see {log}")
            failed += 1
            continue

        status = finished[0]
        field = (status >> 16) & 0x7FF
        expected = 1 << MACROS[name][0]
        print(f"{name}: A_DOUT[{args.bit}] of {paths[name].strip()} held at 1, STATUS {status:08x} after the BIST, "
              f"{verdict}")
        if not (status & BIST_FAIL and field == expected):
            print(f"FAIL bist_fault: {name} not named alone in STATUS: BIST_FAIL {int(bool(status & BIST_FAIL))}, "
                  f"BIST_FAIL_MACRO = 0x{field:03x}, expected BIST_FAIL 1 and 0x{expected:03x}")
            failed += 1
        elif not verdict.startswith(f"BENCH FAIL: BIST on an idle engine: STATUS {status:08x},"):
            print(f"FAIL bist_fault: {name}: the bench did not end at its STATUS check after the BIST, see {log}")
            failed += 1
        else:
            print(f"PASS bist_fault: {name} named alone in STATUS (BIST_FAIL_MACRO = 0x{field:03x})")
    if failed:
        sys.exit(1)


if __name__ == "__main__":
    main()
