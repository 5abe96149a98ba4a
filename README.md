Loddon-ASE
==========

Loddon-ASE is the azimuth-elevation angle spectrum engine of an automotive imaging-radar processor, built as one flat block (`loddon_ase`) in IHP SG13G2 at 140 MHz. For every range-Doppler detection it takes a 192-channel virtual-array snapshot from an AXI4-Stream input, places the channels on a 64 x 16 azimuth-elevation grid, runs a two-dimensional FFT in place with two radix-2 butterflies, finds 3x3 local maxima of the power above a threshold, refines each by parabolic interpolation and sends one 64-bit record per peak. It has 45,673 logic cells (8,695 flip-flops) and 11 SRAM macros: two four-bank grid buffers, two snapshot buffers and the channel map.

![routed layout](doc/layout.png)

The picture is the routed block of the clean `make signoff` of commit 8286fd4 (3,709.28 x 927.20 um), with grid 0 along the north edge, grid 1 along the south edge, and the snapshot and map row below grid 0.

**Release 1.0: the clean `make signoff` of commit 8286fd4.** `make signoff` from an empty build gave SIGNOFF PASS with 30 checks passed, and every own check passed (*Clean run of make signoff*). Frozen, rebuilt, levels and record were not applicable. `signoff run --release` on the same build also gave SIGNOFF PASS, with 31 checks passed and record among them (*Release run*). signoff/pending is empty.

The run started at commit 69e7131 and was stopped during the fifth ECO round. The same command, restarted at commit af67726, went on from the saved round-4 database, and the own checks ran at 8286fd4. The stages' sources have not changed since 69e7131, and the bench, the sign-off configuration and the checks not since 8286fd4, so the run is that of commit 8286fd4. Every stage up to the fifth ECO round came out byte-identical to the build of commit aaedc8d, which had passed sign-off after being built in several separate runs. The last round differs, because it now places its antenna diodes by rule. The RTL is frozen at commit 14e2fb6, and the outline, core and supply taps are fixed figures (*Loddon-ASE plan*, section "Floorplan").

**Release 1.1 (ECO 1, the stall counter): not signed off yet.** It adds STALL_COUNT at 0x008 (*Loddon-ASE interface*, section "Counters") as an ECO on the released database of release 1.0, whose sources and stage scripts are unchanged. The RTL, bench and model changes are patches in eco/, and the ECO stage imports the changed cones, adds 18 scan flops on three new clock leaves, repairs only new and changed nets and routes only those, holding every other wire of the release (*Loddon-ASE plan*, section "ECO 1: stall counter"). Its sign-off configuration, signoff/loddon_ase_eco1.toml, passed lock, design and bench (which CI also runs), coverage, mutants and its two planted faults in the sign-off of the first ECO build. The first complete build of the ECO database (stage scripts of commit 3b7f35c) failed sign-off on equivalence and the checks that follow from it: the cone comparison had judged a restructured cone on random patterns and missed that the register port's state machine must take 0x008 into the core (u_regs.state[4]), so a read of 0x008 hung on the final netlist. The comparison now proves every restructured cone, and the ECO was being rebuilt from the saved released database by `make eco1-restart`, whose route of the changed nets had not converged after five attempts of eight iterations (124, 11, 5, 107 and 4 violations) and was in its last attempt of 64 iterations when this was written (*ECO 1 on the released database*). That first build also lost margin against release 1.0, setup +0.094 ns at slow on the new counter and hold +0.042 ns at fast through 31 old clock nets that its route took up, and both are open. The targets table below is that of release 1.0.

Targets
-------

Figures are from the clean `make signoff` of commit 8286fd4 (*Clean run of make signoff*): synthesis, floorplan, scan, power grid, placement, clock tree, routing, the ECO stage in six rounds on extracted parasitics (*ECO rounds on extracted parasitics*), finish and GDS, then `signoff run --record` in both modes at the default corners with DRC and LVS, and the own checks on the same database.

| target | limit | measured | run | status |
|---|---|---|---|---|
| setup, slow 1.08 V 125 C, 5% OCV | >= 0 | +0.191 ns, TNS 0 | clean sign-off | met |
| setup, typical / fast | >= 0 | +1.780 / +2.600 ns | clean sign-off | met |
| shift mode, slow | >= 0 | +25.96 ns between registers; +2.922 ns on the 7 ns maximum delay from input rst_core_n to the reset pins of the BIST address registers | clean sign-off | met |
| hold, slow / typical / fast | >= 0 | +0.160 / +0.104 / +0.057 ns (function mode); +0.173 / +0.107 / +0.057 ns (shift) | clean sign-off | met |
| placed setup, slow, ideal clocks | within 5% (-0.36 ns) | -0.13 ns, TNS -0.40 ns | place_rebuild_lef_vias (same placement) | met |
| slew, capacitance | Liberty | no pin over at any corner; worst slew 0.575 of 0.595 ns (SRAM input), worst load 298.7 of 300 fF (a grid 1 read-data register) at slow | clean sign-off | met |
| port buffers | a buffer at each switching port | every switching port buffered | clean sign-off | met |
| clock-pin slew, typical | 150 ps | 125.1 ps worst of 8,695 pins | clean sign-off | met |
| clk_core insertion delay, skew | | 2.09 ns, 0.70 ns (slow) | clean sign-off | reported |
| port budgets and skew | sign-off's | pass (port skew 0.224 ns) | clean sign-off | met |
| static IR drop, per rail | 1.6% at workload | 0.32% | clean sign-off | met |
| IR with one grid's FFT | 1.6% | 0.53% (the script reads 0.49% for the workload itself, against sign-off's 0.32%) | scripts/ir_fft_rows.py, clean run | met |
| supply current density at 1.25 x peak | 70% of half the LEF limit | 96.4% of that limit on the Metal1 rails (67.5% of half the LEF limit) | scripts/em_supply.py, clean run | met |
| clock-trunk average current | half the LEF limit, derated | 34.4% of the derated limit, 133 trunk nets | scripts/em_clock.py, clean run | met |
| starting utilization | 52% | 51.6% at the floorplan stage on the requested core, 51.8% as built (60.1% placed and routed) | floorplan log; clean sign-off | met |
| die area | at most 3,440,000 um2 | 3,439,244 um2 (3,709.28 x 927.20 um) | clean sign-off (goals) | met |
| butterfly loop | <= 8 cycles | 7 edges | scripts/loop_latency.py, clean run | met |
| throughput | <= 3,000 cycles | 2,591 cycles per detection | clean sign-off (bench, goals) | met |
| cells | 62,000 planned, at most 93,000 in sign-off | 45,673 logic cells (buffers and ties aside), 91,616 synthesized cells in all | clean sign-off (size) | met |
| power | | 107.7 mW | clean sign-off | reported |
| DRC, LVS, antenna | no marker | 0 markers (590 main rules), LVS clean, 0 antenna nets; 0 markers with the extra rules (862 rules) | clean sign-off; make drc-extra | met |
| scan shift, every chain | | 8 of 8 chains, no SRAM enable in shift | scripts/scan_shift.py, clean run | met |
| four-state reset | | 11 of 11 control outputs known | scripts/xprop_reset.py, clean run | met |
| BIST on the final netlist | pass | pass (gatesim, all runs); a faulty macro in each grid named alone in STATUS (cells from their Liberty functions) | clean sign-off; scripts/bist_fault.py | met |
| coverage (lines, branches); mutants (all, control) | 90%, 90%; 85%, 70% | 100%, 100%; 93% (28 of 30), 95% (19 of 20) | clean sign-off | met |

Worst setup path at the slow corner (sign-off's report, logic stages shortened). The launch register hangs on the east tap tree and the capture register behind the gated output clock of the record queue, so the report counts 0.38 ns of skew against it, 0.34 ns after the reconvergence credit (*Loddon-ASE plan*, section "Clock tree"):

```
u_engine.u_det_out.read_pointer[1]/CLK   latency 2.207 (east tap 0)     2.207
read_pointer[1]/Q (sdfrbpq_1)            30 fF  slew 0.203              2.655
...16 stages of read-pointer fan-out and the record multiplexer
_105646_/Y (nor3_1)                      33 fF  slew 0.680              8.101
u_engine.u_det_out.m_det_data[34]/D      latency 1.826 (output gate)    slack +0.191
```

What is closed: every sign-off check in both modes at every default corner, from one clean run, and every own check. Setup had missed in five earlier attempts, the best at -0.127 ns after four ECO rounds (*Routed timing against sign-off's parasitics* and *ECO rounds on extracted parasitics*). The repairs of those rounds judged every net that they created or changed on its placement estimate, and the routed wires came out longer. The fifth round only swaps cells for stronger ones of the same function, so each net keeps its extracted wire while the repair judges it, and it keeps every SRAM pin 20% inside the SRAMs' limits (setup +0.095 ns). The sixth round places an antenna diode at every SRAM input whose net spans 150 um or more (311), buffers SRAM outputs near their limit and sizes for margin on the fifth round's extraction (setup +0.191 ns).

What is open, or weak:

- Hold is thin at the fast corner: +0.057 ns in both modes, on a scan link from the THRESHOLD register (u_agent.cfg_threshold[4]) to the SCD pin of a held column register of the peak unit.
- Load margins are thin at the slow corner. A read-data register of grid 1 bank 1 drives 298.7 fF against its limit of 300 fF, and an SRAM BIST data input sees a slew of 0.575 ns against 0.595 ns.
- The Metal1 supply rails reach 96.4% of the supply current-density limit at 1.25 times peak, which leaves 3.6%.
- Antennas are judged only by the kit's deck, through sign-off. The deck counts a gate as protected by a driver that only a higher metal joins, so long SRAM input nets on Metal3 and Metal4 pass it with more charge than the rule intends. A stricter reading found three pins over the ratio of 200 (216.6 at most) on the final GDS of aaedc8d. That reading is no longer run (*Antenna probe with a stricter deck*). The last ECO round now places a diode at every SRAM input whose net spans 150 um or more, and no other net has a margin beyond the deck's (*ECO rounds on extracted parasitics*, section "Antenna margin").
- The flow's own final report counts antenna diodes as fanout and shows five pins over 8, the worst the clock buffer clk_core_gate_feed_4 at 14. Sign-off counts diodes as capacitance, not fanout, and passes.
- DRC in the sign-off runs covers the kit's main rules. Sign-off leaves the extra rules out above 10,000 cells, as a release does. One sign-off drc run with them included passed on the release GDS with no marker (`make drc-extra`, *DRC with the kit's extra rules*). Density was not run, and the block has no fill.
- The Liberty views carry the block's timing at each corner without the 5% OCV derates that sign-off applies, so a top that reads them sees the block's arcs at nominal delay (*Hand-off views read back at the ports*).
- Three mutants survive sign-off's mutant run, because its benches run the kit's fault-free SRAM models and may not reach inside the design: 3 (full_first without reset; it is always written before it is read), 21 (STATUS.BIST_FAIL leaves out grid 0 bank 1) and 102 (fill_count cleared on bist_finished outside BIST_RUN; the pulse comes only in BIST_RUN). Mutant 21 has a test of its own outside sign-off: scripts/bist_fault.py holds one read-data bit of a macro at 1 and checks that STATUS names that macro alone. It passes for grid 0 bank 1 and grid 1 bank 2 on the RTL and the final netlist, and fails on a patch that reproduces the mutant (`make check-faults`). No test catches mutants 3 and 102 at the ports.
- The twelve bench runs took 60 s together in the clean sign-off, above the 40 s that the sign-off tool recommends. The channel-map loads that *Loddon-ASE interface* requires after every reset and BIST run take much of it, and the 32-snapshot workload stays, because power and with it the IR and EM checks average over it.

In `make check-faults` on the clean build each of the seven planted faults fails its check with its own verdict: a broken scan chain, an SRAM enable in shift, a register without reset, an over-limit supply segment (425.2%), a heavy clock trunk (292.7% of the derated limit), an extra butterfly stage (9 loop edges) and the change of mutant 21 (BIST_FAIL 0 with grid 0 bank 1 faulty).

The EM derating factor of 0.5 comes from the specification, and *Electromigration derating*, section "Derating factor", notes that it lies at the mild end of the reference documents' parameters.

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

The project needs the installed tools only: OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, GNU patch, the IHP SG13G2 kit in `$PDK_ROOT`, Python 3 with NumPy, and the `signoff` command, which is the project's sign-off.

| command | what it does |
|---|---|
| `.ci/run` | the CI test: lock, design, bench, mutants and coverage, then lock, design and bench of ECO 1's configuration, the flow through placement, the early sign-off run, the floorplan and scan check, and the own checks that need no layout (butterfly loop, four-state reset of the synthesized netlist, BIST with a faulty macro on the RTL) |
| `python3 model/ase_model.py --cases` | regenerates the test cases in tests/cases/ |
| `python3 model/ase_model.py --prove` | bank-conflict and write-before-read proof |
| `make place` | synthesis and the own stages through detailed placement |
| `make layout` | clock tree, routing, ECO, finishing, Liberty views and GDS (`ECO=0` skips the ECO stage) |
| `make signoff` | everything from a clean checkout, release 1.0 and then ECO 1, each with `signoff run --record` and the own checks |
| `make handoff` | `make layout`, then the hand-off package in build/handoff from the sign-off run and the checks, with an index (`make lef`, `lib`, `netlist`, `spef`, `sdc` build single views) |
| `make check-faults` | runs each own check on its planted fault, which it must fail |
| `make check-bist-fault` | the BIST with one faulty macro in each grid, on the RTL (`check-bist-fault-final` on the final netlist) |
| `make drc-extra` | sign-off's drc with the kit's extra rules included (about 90 minutes) |
| `make eco1-src` | the patched copy of the sources for ECO 1 in build/eco1/src |
| `make eco1-layout` | ECO 1 on the released database: synthesis of the copy, cone import, clock, scan, repair, route of the changed nets, fill, finishing, views and GDS in build/eco1 (`make eco1-restart` starts from the saved released database and signs off) |
| `make eco1-signoff`, `make eco1-checks`, `make eco1-handoff` | sign-off and own checks of the ECO database, and its hand-off package in build/handoff_eco1 |
| `make view-readback` | reads the hand-off views back under a one-instance top at three corners (`HANDOFF`, `SIGNOFF_OUT` select the views and the sign-off run) |
| `openroad -python -no_splash scripts/integration_tables.py --build build/flow --signoff build/signoff/loddon_ase --checks build/checks --out doc/integration_tables.rst` | regenerates the pin, tap, clock and chain tables of doc/integration.rst |

Every flow stage runs on a fixed number of threads (8, placement 4), so the same sources give the same database whatever `NUM_CORES` is; `NUM_CORES` sets only the sign-off run and the checks. Build outputs go to build/, which is not committed. Stages depend on content stamps of their sources, so a new checkout of unchanged files rebuilds nothing.
