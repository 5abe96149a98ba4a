Loddon-ASE
==========

Loddon-ASE is the azimuth-elevation angle spectrum engine of an automotive imaging-radar processor, built as one flat block (`loddon_ase`) in IHP SG13G2 at 140 MHz. For every range-Doppler detection it takes a 192-channel virtual-array snapshot from an AXI4-Stream input, places the channels on a 64 x 16 azimuth-elevation grid, runs a two-dimensional FFT in place with two radix-2 butterflies, finds 3x3 local maxima of the power above a threshold, refines each by parabolic interpolation and sends one 64-bit record per peak. It has 45,586 logic cells (8,715 flip-flops) and 11 SRAM macros: two four-bank grid buffers, two snapshot buffers and the channel map.

![routed layout](doc/layout.png)

The picture is the routed block of release 1.1 (the build of commit e742ae7, 3,709.28 x 927.20 um), with grid 0 along the north edge, grid 1 along the south edge, and the snapshot and map row below grid 0.

**Release 1.1: SIGNOFF PASS.** `signoff run --record` on the database of commit e742ae7 gave SIGNOFF PASS with 30 checks passed, and every own check passed. Frozen, rebuilt, levels and record were not applicable, and signoff/pending is empty. It is release 1.0 with STALL_COUNT at 0x008 and three mends at the ports, laid out anew from the RTL by the release's flow with one more ECO round (*Release 1.1 from the RTL*). A register reset no longer leaves a map access waiting in the core, so the reset configuration reaches the core within 12 clk_reg cycles. A MAP_LOADED that a core reset cuts no longer sets MAP_VALID after the reset. The functional assertions are off in test mode, where the state machines follow random inputs. *Loddon-ASE interface* gives both releases' behaviour in section "Releases". Sign-off now judges power, and with it the IR drop and the supply EM check, on the workload's sustained window of back-to-back detections instead of the whole run.

The build ran `make layout` from an empty build folder at commit d9faeb2 through the sixth ECO round, beside a trial build with a denser grid (commit 788a460). The grid went back to that of d9faeb2 at commit fa2d3d7, so every stage up to round 6 is that of the current sources, and round 7 ran at e742ae7, where the layout's sources last changed. A `make signoff` from an empty checkout in one command was not run for release 1.1.

**Release 1.0** is the clean `make signoff` of commit 8286fd4, with SIGNOFF PASS and every own check passed (*Clean run of make signoff*, *Release run*). Its database is not kept, and make at a later commit builds release 1.1.

**ECO 1** was an attempt to add STALL_COUNT by script on the released database of release 1.0. Its first build failed sign-off and its rebuild's route of the changed nets did not converge (*ECO 1 on the released database*). Its scripts and patches (eco/) and its sign-off configuration (signoff/loddon_ase_eco1.toml) are kept outside make and CI, and they run at commit 70af3b2.

Targets
-------

Figures are from the sign-off of release 1.1 (`make layout` at commit e742ae7 and `signoff run --record` with the own checks at commit 76f1560, *Release 1.1 from the RTL*): `make layout` from synthesis through floorplan, scan, power grid, placement, clock tree, routing, seven ECO rounds, finish and GDS, then `signoff run --record` in both modes at the default corners with DRC and LVS, and the own checks on the same database. The hand-off package of the same database was collected, and its views read back under a one-instance top at the three corners, at commit de7e2ad (`make handoff-collect`, `make view-readback`: pass, *Hand-off views read back at the ports*).

| target | limit | measured | run | status |
|---|---|---|---|---|
| setup, slow 1.08 V 125 C, 5% OCV | >= 0 | +0.153 ns, TNS 0 | sign-off | met |
| setup, typical / fast | >= 0 | +1.904 / +2.688 ns | sign-off | met |
| shift mode, setup at slow | >= 0 | +2.377 ns | sign-off | met |
| hold, slow / typical / fast | >= 0 | +0.231 / +0.147 / +0.093 ns in both modes | sign-off | met |
| placed setup, slow, ideal clocks | within 5% (-0.36 ns) | -0.03 ns, TNS -0.16 ns | make report on the placement | met |
| slew, capacitance | Liberty | no pin over at any corner; worst slew 0.542 of 0.595 ns (an SRAM data input), worst SRAM output load 57.1 of 64 fF at slow | sign-off | met |
| clock-pin slew, clocks, port budgets | sign-off's | pass (clocks, sdc, constrained, exceptions) | sign-off | met |
| static IR drop, per rail | 1.6% at workload | 0.35% on the sustained window (0.33% on the whole run) | sign-off; make power-whole-run | met |
| IR with one grid's FFT | 1.6% | 0.55% on the sustained window (0.53% on the whole run) | scripts/ir_fft_rows.py | met |
| supply current density at 1.25 x peak | 70% of half the LEF limit | 94.2% of that limit on the Metal1 rails on the sustained window (87.9% on the whole run) | scripts/em_supply.py | met |
| clock-trunk average current | half the LEF limit, derated | 41.1% of the derated limit, 144 trunk nets | scripts/em_clock.py | met |
| starting utilization | 52% | 51.6% at the floorplan stage on the requested core, 51.8% as built | floorplan log | met |
| die area | at most 3,440,000 um2 | 3,439,244 um2 (3,709.28 x 927.20 um) | sign-off (goals) | met |
| butterfly loop | <= 8 cycles | 7 edges | scripts/loop_latency.py | met |
| throughput | <= 3,000 cycles | 2,591 cycles per detection | sign-off (bench, goals) | met |
| cells | about 31,000 estimated, 31,000 planned, ceiling 62,000 logic cells; at most 93,000 synthesized cells in sign-off | 45,586 logic cells (buffers and ties aside), 47% over the estimate; 91,455 synthesized cells in all | synthesis; sign-off (size) | within the ceiling |
| power | | 117.0 mW on the sustained window (107.5 mW on the whole run) | sign-off; make power-whole-run | reported |
| DRC, LVS, antenna | no marker | 0 markers (main rules), LVS clean, 0 antenna nets | sign-off | met |
| scan shift, every chain | | 8 of 8 chains, no SRAM enable in shift | scripts/scan_shift.py | met |
| four-state reset | | 11 of 11 control outputs known | scripts/xprop_reset.py | met |
| BIST on the final netlist | pass | pass (gatesim, all runs); a faulty macro in each grid named alone in STATUS, on the RTL and the final netlist | sign-off (gatesim); scripts/bist_fault.py | met |
| coverage (lines, branches); mutants (all, control) | 90%, 90%; 85%, 70% | 100%, 100%; 93% (28 of 30), 95% (19 of 20) | sign-off | met |

Power is judged on the workload's sustained window, 151,861 to 651,404 ns of the 690,127 ns workload run, which the bench prints. On the whole run the same database reads 107.5 mW, 0.33% static drop and 87.9% on the Metal1 rails (`make power-whole-run`). The clock-trunk check counts every trunk at C V f, since the trunks toggle every cycle, so the window does not change it.

What is open, or weak:

- The Metal1 supply rails reach 94.2% of the supply current-density limit at 1.25 times peak on the sustained window, the thinnest margin of any target. Their densest segment lies 76 um west of the east tap, where the rails carry part of the tap's east-west current beside the Metal5 straps. A grid with Metal4 stubs at twice the density made it worse (97.2% on the whole run against 88.0%), so a stronger grid must add east-west metal near the taps, not stubs (*Release 1.1 from the RTL*).
- Hold at the fast corner is +0.093 ns, on scan links into the peak unit's held registers, after round 7 repaired it ahead of its full reroute at a margin of 0.1 ns.
- The Liberty views carry the block's timing without the 5% OCV derates that sign-off applies. Read back against the flat sign-off timing, release 1.1's views are optimistic at the ports by up to 0.401 ns on setup and 0.275 ns on hold at slow, both on the clk_core inputs (*Hand-off views read back at the ports*). *Loddon-ASE integration notes* gives the allowance of each port group and corner, which a chip-level run with the views must take.
- Antennas are judged only by the kit's deck, through sign-off. The deck counts a gate as protected by a driver that only a higher metal joins, so long SRAM input nets on Metal3 and Metal4 pass it with more charge than the rule intends. The sixth ECO round places a diode at every SRAM input whose net spans 150 um or more, and no other net has a margin beyond the deck's. The stricter reading (*Antenna probe with a stricter deck*) was not run on release 1.1.
- DRC in the sign-off run covers the kit's main rules. Sign-off leaves the extra rules out above 10,000 cells. `make drc-extra` passed on release 1.0's GDS with no marker (*DRC with the kit's extra rules*) and was not run on release 1.1's. Density was not run, and the block has no fill.
- Three mutants survive sign-off's mutant run, because its benches run the kit's fault-free SRAM models and may not reach inside the design: 3 (full_first without reset; it is always written before it is read), 22 (STATUS.BIST_FAIL leaves out grid 0 bank 1) and 102 (fill_count cleared on bist_finished outside BIST_RUN; the pulse comes only in BIST_RUN). Mutant 22 has a test of its own outside sign-off: scripts/bist_fault.py holds one read-data bit of a macro at 1 and checks that STATUS names that macro alone, and it fails on a patch that reproduces the mutant (`make check-faults`). No test catches mutants 3 and 102 at the ports.
- The twelve bench runs took 43 s together in the sign-off, above the 40 s that the sign-off tool recommends, and the bench now takes about five minutes to build with Verilator. The channel-map loads that *Loddon-ASE interface* requires after every reset and BIST run take much of the run time.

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
| `.ci/run` | the CI test: lock, design, bench, mutants and coverage, the flow through placement, the early sign-off run, the floorplan and scan check, and the own checks that need no layout (butterfly loop, four-state reset of the synthesized netlist, BIST with a faulty macro on the RTL) |
| `python3 model/ase_model.py --cases` | regenerates the test cases in tests/cases/ |
| `python3 model/ase_model.py --prove` | bank-conflict and write-before-read proof |
| `make place` | synthesis and the own stages through detailed placement |
| `make layout` | clock tree, routing, ECO, finishing, Liberty views and GDS (`ECO=0` skips the ECO stage) |
| `make signoff` | everything from a clean checkout: `make layout`, `signoff run --record` and the own checks |
| `make handoff` | `make layout`, then the hand-off package in build/handoff from the sign-off run and the checks, with an index (`make lef`, `lib`, `netlist`, `spef`, `sdc` build single views) |
| `make check-faults` | runs each own check on its planted fault, which it must fail |
| `make check-bist-fault` | the BIST with one faulty macro in each grid, on the RTL (`check-bist-fault-final` on the final netlist) |
| `make drc-extra` | sign-off's drc with the kit's extra rules included (about 90 minutes) |
| `make power-whole-run` | sign-off's power and IR on the whole workload run instead of its sustained window, with the supply EM and one-grid IR checks on them, for comparison |
| `make view-readback` | reads the hand-off views back under a one-instance top at three corners (`HANDOFF`, `SIGNOFF_OUT` select the views and the sign-off run) |
| `openroad -python -no_splash scripts/integration_tables.py --build build/flow --signoff build/signoff/loddon_ase --checks build/checks --out doc/integration_tables.rst` | regenerates the pin, tap, clock and chain tables of doc/integration.rst |

Every flow stage runs on a fixed number of threads (8, placement 4), so the same sources give the same database whatever `NUM_CORES` is; `NUM_CORES` sets only the sign-off run and the checks. Build outputs go to build/, which is not committed. Stages depend on content stamps of their sources, so a new checkout of unchanged files rebuilds nothing.
