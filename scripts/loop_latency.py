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
SRAM_MODELS = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
TESTBENCH = PROJECT / "tb/loop/loop_latency_tb.sv"
LIMIT = 8

# The RTL instantiates the kit's clock gate, whose model is built of primitives
# that Verilator does not take.
CLOCK_GATE_MODEL = """
module sg13g2_slgcp_1 (input GATE, input SCE, input CLK, output GCLK);
  reg enable_latch;
  always_latch if (!CLK) enable_latch = GATE | SCE;
  assign GCLK = CLK & enable_latch;
endmodule
"""


def fail(message):
    print(f"FAIL loop_latency: {message}")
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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--case", default="workload")
    parser.add_argument("--butterflies", type=int, default=2)
    parser.add_argument("--design", type=Path, default=PROJECT / "design.json",
                        help="design description, for a patched copy of the sources")
    parser.add_argument("--work", type=Path, default=PROJECT / "build/checks/loop")
    parser.add_argument("--patch", type=Path, help="RTL patch applied to a copy, for a planted fault")
    args = parser.parse_args()

    work = args.work.resolve()
    work.mkdir(parents=True, exist_ok=True)
    case = PROJECT / "tests/cases" / args.case
    for name in ("beats.hex", "map.hex"):
        if not (case / name).exists():
            fail(f"no {name} in {case}")
    design = json.loads(args.design.read_text())
    sources = [PROJECT / name for name in design["files"]]
    missing = [str(source) for source in sources if not source.exists()]
    if missing:
        fail(f"missing RTL {' '.join(missing)}")
    if args.patch:
        copy = work / "src"
        shutil.rmtree(copy, ignore_errors=True)
        for source in sources:
            target = copy / source.relative_to(PROJECT)
            target.parent.mkdir(parents=True, exist_ok=True)
            shutil.copy(source, target)
        run(["patch", "-p1", "-d", str(copy), "-i", str(args.patch.resolve())], work / "patch.log", 60)
        sources = [copy / source.relative_to(PROJECT) for source in sources]
        print(f"FAULT {args.patch.name} applied to a copy of the RTL")

    masters = design["macros"]
    models = [SRAM_MODELS / f"{master}.v" for master in masters]
    models += [SRAM_MODELS / "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
               SRAM_MODELS / "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]
    gate = work / "clock_gate.v"
    gate.write_text(CLOCK_GATE_MODEL)

    # BUILD AND RUN
    # Assertions are off, since the RTL's loop assertion would stop a failing
    # run before the figure is printed. The bench runs them.
    build = work / "obj"
    run(["verilator", "--binary", "--timing", "--no-assert", "-Wno-fatal", "-Wno-lint", "-Wno-style",
         "--top-module", "loop_latency_tb", "-j", "4", "--Mdir", str(build), "-o", "loop_latency",
         f"-GNUM_BUTTERFLIES={args.butterflies}", f"-GCASE_DIR=\"tests/cases/{args.case}\"",
         str(gate)] + [str(model) for model in models] + [str(source) for source in sources] + [str(TESTBENCH)],
        work / "build.log", 1200)
    log = work / "run.log"
    run([str(build / "loop_latency")], log, 600)
    output = log.read_text()

    # RESULTS
    error = re.search(r"^LOOP ERROR .*$", output, re.M)
    if error:
        fail(error[0])
    banks = re.findall(r"^LOOP grid (\d) bank (\d) writes (\d+) without_read (\d+) min (-?\d+) max (-?\d+)$",
                       output, re.M)
    expected = re.search(r"^LOOP writes_per_fft (\d+)$", output, re.M)
    if len(banks) != 8 or not expected:
        fail(f"the testbench reported {len(banks)} of 8 banks, see {log}")
    for grid in ("0", "1"):
        writes = sum(int(bank[2]) for bank in banks if bank[0] == grid)
        if writes != int(expected[1]):
            fail(f"grid {grid} took {writes} FFT writes, expected {expected[1]}")
    orphans = sum(int(bank[3]) for bank in banks)
    if orphans:
        fail(f"{orphans} FFT writes had no earlier read of their word")
    shortest = min(int(bank[4]) for bank in banks)
    longest = max(int(bank[5]) for bank in banks)
    print(f"loop_edges {longest}")
    print(f"read-to-write-back over {2 * int(expected[1])} butterfly writes on both grids, "
          f"{args.butterflies} butterflies: {shortest} to {longest} edges")
    if longest > LIMIT:
        print(f"FAIL loop_latency: loop_edges {longest} over the limit of {LIMIT}")
        sys.exit(1)
    print(f"PASS loop_latency: loop_edges {longest}, limit {LIMIT}")


if __name__ == "__main__":
    main()
