Loddon-ASE
==========

Loddon-ASE is the azimuth-elevation angle spectrum engine of an automotive imaging-radar processor, built as one flat block (`loddon_ase`) in IHP SG13G2 at 140 MHz. For every range-Doppler detection it takes a 192-channel virtual-array snapshot from an AXI4-Stream input, places the channels on a 64 x 16 azimuth-elevation grid, runs a two-dimensional FFT in place with two radix-2 butterflies, finds 3x3 local maxima of the power above a threshold, refines each by parabolic interpolation and sends one 64-bit record per peak. It has 45,673 logic cells (8,695 flip-flops) and 11 SRAM macros: two four-bank grid buffers, two snapshot buffers and the channel map.

![routed layout](doc/layout.png)

The picture is the routed block of the final run (route_grt_light with the six-round ECO stage of commit aaedc8d; 3,709.28 x 927.20 um), with grid 0 along the north edge, grid 1 along the south edge, and the snapshot and map row below grid 0.

**Status: not yet signed off.** The specification signs the block off when one `make signoff` from a clean checkout gives SIGNOFF PASS and the own checks pass. The database of commit aaedc8d gave SIGNOFF PASS (also with `--release`), but it was assembled over several sessions, so it does not meet that definition. The clean run started from an empty build at commit 69e7131 (runs/clean_run.rst). Its stages from synthesis to the fourth ECO round came out byte-identical to those of aaedc8d; ECO rounds 5 and 6, finishing, sign-off and the own checks are still to run. Only round 6 has changed since aaedc8d (its diodes are now placed by rule), and a preview of it on the round-5 database of aaedc8d passed every sign-off check but record, whose two bench figures moved with the shorter bench (setup +0.191 ns, hold +0.057 ns; runs/clean_run.rst). Until these have run, the figures below are those of aaedc8d and signoff/pending is empty, because no sign-off run of the clean build has failed yet. The RTL is frozen at commit 14e2fb6, and the outline, core and supply taps are fixed figures (*Loddon-ASE plan*, section "Floorplan").

Targets
-------

Figures are from the sign-off of commit aaedc8d (RTL frozen at 14e2fb6): the routed database of route_grt_light (runs/route_parasitics.rst), then the ECO stage in six rounds on extracted parasitics: two with a full reroute, two on incremental global routing, one that only sizes cells on the extraction, and a last one that adds antenna diodes and sizes for margin (runs/eco_rounds.rst, sections "Sizing round" and "Antenna round"); then finish and GDS, then one full `signoff run` with `--record` (both modes, default corners, DRC and LVS included). Its verdict was SIGNOFF PASS: 30 checks passed; frozen, rebuilt, levels and record were not applicable. A second run with `--release` on the same database also gave SIGNOFF PASS (31 checks, the figures within 2% of runs/signoff.csv; runs/eco_rounds.rst, section "Sign-off of the six-round run"). The own checks ran on the same database and sign-off output.

| target | limit | measured | run | status |
|---|---|---|---|---|
| setup, slow 1.08 V 125 C, 5% OCV | >= 0 | +0.199 ns, TNS 0 | final sign-off | met |
| setup, typical / fast; shift mode | >= 0 | +1.817 / +2.623 ns; +2.958 ns at slow (input rst_core_n to the BIST address registers) | final sign-off | met |
| hold, slow / typical / fast | >= 0 | +0.154 / +0.098 / +0.050 ns (both modes) | final sign-off | met |
| placed setup, slow, ideal clocks | within 5% (-0.36 ns) | -0.13 ns, TNS -0.40 ns | place_rebuild_lef_vias | met |
| slew, capacitance | Liberty | no pin over at any corner; worst slew 0.515 of 0.595 ns (SRAM input), worst load 55.5 of 64 fF (SRAM output), both at slow | final sign-off | met |
| port buffers | a buffer at each switching port | every switching port buffered | final sign-off | met |
| clock-pin slew, typical | 150 ps | 123.5 ps worst of 8,695 pins | final sign-off | met |
| clk_core insertion delay, skew | | 2.09 ns, 0.68 ns (slow) | final sign-off | reported |
| port budgets and skew | sign-off's | pass (port skew 0.22 ns) | final sign-off | met |
| static IR drop, per rail | 1.6% at workload | 0.31% | final sign-off | met |
| IR with one grid's FFT | 1.6% | 0.53% | scripts/ir_fft_rows.py, final | met |
| supply current density at 1.25 x peak | 70% of half the LEF limit | 95.5% of that limit, worst layer | scripts/em_supply.py, final | met |
| clock-trunk average current | half the LEF limit, derated | 33.8% of the derated limit, 133 trunk nets | scripts/em_clock.py, final | met |
| starting utilization | 52% | 51.6% at the floorplan stage (51.8% on the core as built; 60.0% placed and routed) | floorplan log; final sign-off | met |
| butterfly loop | <= 8 cycles | 7 edges | scripts/loop_latency.py, final | met |
| throughput | <= 3,000 cycles | 2,591 cycles per detection | final sign-off (bench) | met |
| cells | 62,000 planned, at most 93,000 in sign-off | 45,673 logic cells (buffers and ties aside), 91,616 synthesized cells in all | final sign-off (size) | met |
| power | | 106.3 mW | final sign-off | reported |
| DRC, LVS | no marker | 0, clean (main rules); extra rules 0 markers | final sign-off; make drc-extra | met |
| scan shift, every chain | | 8 of 8 chains, no SRAM enable in shift | scripts/scan_shift.py, final | met |
| four-state reset | | 11 of 11 control outputs known | scripts/xprop_reset.py, final | met |
| BIST on the final netlist | pass | pass (gatesim, all runs) | final sign-off | met |
| coverage (lines, branches); mutants (all, control) | 90%, 90%; 85%, 70% | 100%, 100%; 93% (28 of 30), 95% (19 of 20) | final sign-off | met |

Worst setup path at the slow corner (sign-off's report; the ECO stage's own extraction read the same +0.199 ns; logic stages shortened):

```
u_engine.u_fft.g_unit[0].u_butterfly.w_re_add[0]/CLK  latency 2.242       2.242
w_re_add[0]/Q (sdfrbpq_1)               50 fF  slew 0.328               2.786
fanout13235/X (buf_4)                  109 fF  slew 0.189               3.197
...25 further stages of the imaginary-part adder
u_engine.u_fft.g_unit[0].u_butterfly.imag_partial[26]/D  latency 2.024  slack +0.199
```

What was closed at aaedc8d: every sign-off check, in both modes at every default corner. Setup had missed in five earlier attempts (runs/route_parasitics.rst, runs/eco_rounds.rst: ECO on wire-load nets -1.602 ns, clock-tree margins -1.951 ns, hybrid parasitics -0.920 ns, two rounds with long-wire buffers -0.708 ns, four rounds with two incremental ones -0.127 ns). The repairs of those rounds judged every net that they created or changed on its placement estimate, and the routed wires came out longer. The fifth round only swaps cells for stronger ones of the same function, so each net keeps its extracted wire while the repair judges it, and it keeps every SRAM pin 20% inside the SRAMs' limits: setup +0.095 ns at sign-off of commit bba02ec. The sixth round put antenna diodes on the seven nets that the strict antenna probe had marked on that GDS (the committed round now places them by a rule, above), buffered six SRAM outputs that the fifth round's route had moved near their limit, and sized for margin on the fifth round's extraction: setup +0.199 ns.

What is open, or weak:

- Hold is thin at the fast corner: +0.050 ns, on a scan path (write_data_q[9] of grid 0 bank 1 to the SCD pin of an interpolator register). Each new route has moved the worst setup path by about 0.1 ns against the repair's own figure, and SRAM output loads by up to 23%.
- Antennas are judged only by the kit's deck, through sign-off. The deck counts a gate as protected by a driver that only a higher metal joins, so long SRAM input nets on Metal3 and Metal4 pass it with more charge than the rule intends. A stricter reading found three pins over the ratio of 200 (216.6 at most) on the final GDS of aaedc8d; it is no longer run (runs/antenna_probe.rst). The last ECO round now places a diode at every SRAM input whose net spans 150 um or more (311 on the database of aaedc8d), and no other net has a margin beyond the deck's (runs/eco_rounds.rst, section "Antenna margin").
- The flow's own report counts antenna diodes as fanout and shows five pins over 8 (clk_core_gate_feed_4 at 14); sign-off counts diodes as capacitance, not fanout, and passes.
- DRC in the sign-off runs covers the kit's main rules. Sign-off leaves the extra rules out above 10,000 cells, as a release does. One sign-off drc run with the extra rules included (`make drc-extra`) passed on the GDS of aaedc8d (862 rules, no marker, 95 minutes) and on that of the preview of the new last round (runs/drc_extra_rules.rst). It has not yet run on the clean run's own GDS. Density (for a GDS after fill) was not run, and the block has no fill.
- Three mutants survive, and no port-level test can catch them with the kit's fault-free SRAM models: 3 (full_first without reset; it is always written before it is read), 21 (STATUS.BIST_FAIL leaves out grid 0 bank 1; every bank sees the same march, so the fail bits differ only with a faulty macro) and 102 (fill_count cleared on bist_finished outside BIST_RUN; the pulse comes only in BIST_RUN). For mutant 21 a trial bench that forced one read-data bit at the macro pin made STATUS name the bank and killed the mutant on sign-off's mutant netlist; that bench was not kept, so no run of it is recorded, but sign-off's design check forbids a bench that reaches inside the design, and one hierarchical name cannot reach the macro in the RTL, the mutant and the netlists alike. A fault-injecting SRAM model would replace the kit's model in every sign-off simulation, so it was not adopted. The test that catches mutant 94 runs the engine with test_mode = 1 and scan_en = 0, outside scan, and relies on the SRAM enables being held at 0 there.
- The twelve bench runs take about 53 s together (67 s before shorter map loads and fewer extra snapshots in four runs), above the 40 s that the sign-off tool recommends. About 27 channel-map loads, which the specification requires after every reset and BIST run, take much of the rest, and the 32-snapshot workload stays, because power and with it the IR and EM checks average over it.

In `make check-faults` on the database of aaedc8d each of the six planted faults fails its check with its own verdict: a broken scan chain, an SRAM enable in shift, a register without reset, an over-limit supply segment (425.2%), a heavy clock trunk (292.7% of the derated limit) and an extra butterfly stage (9 loop edges). The EM derating factor of 0.5 comes from the specification, and *Electromigration derating*, section "Derating factor", notes that it lies at the mild end of the reference documents' parameters.

Documents
---------

| document | contents |
|---|---|
| doc/plan.rst | the plan: units, schedule, FFT bank mapping, floorplan, clocking, power grid |
| doc/interface.rst | ports, registers, record format and every rule the testbench checks |
| doc/design_review.rst | the review findings and the test or run that covers each |
| doc/em_derating.rst | electromigration derating inputs |
| doc/integration.rst | notes for chip integration |
| runs/ | the table of runs and a record of each run that decided something |

Building and testing
--------------------

The project needs the installed tools only: OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, the IHP SG13G2 kit in `$PDK_ROOT`, Python 3 with NumPy, and the `signoff` command, which is the project's sign-off.

| command | what it does |
|---|---|
| `.ci/run` | the CI test: lock, design, bench, mutants and coverage, the flow through placement, the early sign-off run and the floorplan and scan check |
| `python3 model/ase_model.py --cases` | regenerates the test cases in tests/cases/ |
| `python3 model/ase_model.py --prove` | bank-conflict and write-before-read proof |
| `make place` | synthesis and the own stages through detailed placement |
| `make layout` | clock tree, routing, ECO, finishing, Liberty views and GDS (`ECO=0` skips the ECO stage) |
| `make signoff` | everything from a clean checkout, then `signoff run --record` and the own checks (`make checks`) |
| `make handoff` | `make layout`, then the hand-off package in build/handoff from the sign-off run and the checks, with an index (`make lef`, `lib`, `netlist`, `spef`, `sdc` build single views) |
| `make check-faults` | runs each own check on its planted fault, which it must fail |
| `make drc-extra` | sign-off's drc with the kit's extra rules included (about 95 minutes) |
| `openroad -python -no_splash scripts/integration_tables.py --build build/flow --signoff build/signoff/loddon_ase --checks build/checks --out doc/integration_tables.rst` | regenerates the pin, tap, clock and chain tables of doc/integration.rst |

Every flow stage runs on a fixed number of threads (8, placement 4), so the same sources give the same database whatever `NUM_CORES` is; `NUM_CORES` sets only the sign-off run and the checks. Build outputs go to build/, which is not committed. Stages depend on content stamps of their sources, so a new checkout of unchanged files rebuilds nothing.
