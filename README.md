Loddon-ASE
==========

Loddon-ASE is the azimuth-elevation angle spectrum engine of an automotive imaging-radar processor, built as one flat block (`loddon_ase`) in IHP SG13G2 at 140 MHz. For every range-Doppler detection it takes a 192-channel virtual-array snapshot from an AXI4-Stream input, places the channels on a 64 x 16 azimuth-elevation grid, runs a two-dimensional FFT in place with two radix-2 butterflies, finds 3x3 local maxima of the power above a threshold, refines each by parabolic interpolation and sends one 64-bit record per peak. It has 45,673 logic cells (8,695 flip-flops) and 11 SRAM macros: two four-bank grid buffers, two snapshot buffers and the channel map.

![routed layout](doc/layout.png)

The picture is the routed block of the final run (route_grt_light, after the ECO stage; 3,709.28 x 927.20 um), with grid 0 along the north edge, grid 1 along the south edge, and the snapshot and map row below grid 0.

**The block is not signed off.** The checks that fail are listed in signoff/pending with their figures and causes. The RTL is frozen at commit 14e2fb6 (outline, core and supply taps in doc/integration.rst).

Targets
-------

Figures are from the final run of commit f871f6d (RTL frozen at 14e2fb6), database route_grt_light (runs/route_parasitics.rst): synthesis to placement, clock tree, global and detailed route, one ECO round on extracted parasitics, finish and GDS, then one full `signoff run` with `--record` (both modes, default corners, DRC and LVS included). Its verdict was SIGNOFF FAIL: slack failed on setup at the slow corner, and because the pending list still carried a hold row under which nothing failed (that row is now removed); electrical is open; every other check passed, and frozen, rebuilt, levels and record were not applicable. The own checks ran on the same database and sign-off output.

| target | limit | measured | run | status |
|---|---|---|---|---|
| setup, slow 1.08 V 125 C, 5% OCV | >= 0 | -1.602 ns, 103 of 18,451 endpoints, TNS -63.8 ns | final sign-off | open |
| setup, typical / fast; shift mode | >= 0 | +1.770 / +2.600 ns; +3.140 ns at slow | final sign-off | met |
| hold, slow / typical / fast | >= 0 | +0.091 / +0.059 / +0.026 ns | final sign-off | met |
| placed setup, slow, ideal clocks | within 5% (-0.36 ns) | -0.13 ns, TNS -0.40 ns | place_rebuild_lef_vias | met |
| slew, capacitance | Liberty | 30 slew, 8 capacitance pins over | final sign-off | open |
| port buffers | a buffer at each switching port | 131 ports without | final sign-off | open |
| clock-pin slew, typical | 150 ps | 132 ps | final sign-off | met |
| clk_core insertion delay, skew | | 2.10 ns, 0.73 ns (slow) | final sign-off | reported |
| port budgets and skew | sign-off's | pass (port skew 0.24 ns) | final sign-off | met |
| static IR drop, per rail | 1.6% at workload | 0.31% | final sign-off | met |
| IR with one grid's FFT | 1.6% | 0.52% | scripts/ir_fft_rows.py, final | met |
| supply current density at 1.25 x peak | 70% of half the LEF limit | 95.4% of that limit, worst layer | scripts/em_supply.py, final | met |
| clock-trunk average current | half the LEF limit, derated | 41.9% of the derated limit, 133 trunk nets | scripts/em_clock.py, final | met |
| starting utilization | 52% | 51.9% (59.6% placed and routed) | final sign-off | met |
| butterfly loop | <= 8 cycles | 7 edges | scripts/loop_latency.py, final | met |
| throughput | <= 3,000 cycles | 2,591 cycles per detection | final sign-off (bench) | met |
| cells | 62,000 | 45,673 logic cells | final sign-off | met |
| power | | 106.0 mW | final sign-off | reported |
| DRC, LVS | no marker | 0, clean (main rules; extra rules not run) | final sign-off | met |
| scan shift, every chain | | 8 of 8 chains, no SRAM enable in shift | scripts/scan_shift.py, final | met |
| four-state reset | | 11 of 11 control outputs known | scripts/xprop_reset.py, final | met |
| BIST on the final netlist | pass | pass (gatesim, all runs) | final sign-off | met |
| coverage, mutants | 90%, 85% and 70% | 100% / 100%, 90% and 85% | final sign-off | met |

Worst setup path at the slow corner (sign-off's report, clock tree stages left out):

```
u_engine.u_peak.ring[1]/Q (sdfrbpq_2)      2.789
fanout10367/X (buf_8)        173 fF        7.088
fanout16463/X (buf_1)   9    316 fF  slew 1.986  +1.519   8.607
fanout10366/X (buf_4)                        +0.820   9.427
u_engine.u_peak.tap_right_mid[16]/D                    10.312   required 8.710   slack -1.602
```

What is open: setup misses by 1.60 ns. The worst path runs through an sg13g2_buf_1 that the ECO stage's repair_design put on a 316 fF net: the ECO stage does not bar that cell, as placement does. The next worst end in single gates that drive long wires to the west banks' write and read-address registers. On placement estimates these nets read 0.07 to 0.23 pF; extracted, they read 0.18 to 0.67 pF, so no stage before the ECO saw them. The ECO's setup repair could only resize those gates, because buffering failed on them (RSZ-0075). The butterflies sit about 1 mm east of centre, which is where global placement settles them. The same wires give the 30 slew misses. The flow inserts no port buffers (131 ports). In `make check-faults`, the planted clock-trunk fault stops on an unparsed line in its fault file, so that run does not show the clock-trunk check failing, and the loop fault after it was not reached. The other four planted faults fail as they should. Next steps, none of them run yet: bar sg13g2_buf_1 in the ECO stage, buffer the ports at placement, and run a second ECO round. The EM derating factor of 0.5 comes from the specification, and doc/em_derating.rst notes that it lies at the mild end of the reference documents' parameters. Six mutants survive. Each is listed in the mutants report, and none can be seen at the ports without a faulty macro or test-mode traffic.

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
| `make handoff` | clock tree, routing, ECO, finishing, Liberty views and GDS (`ECO=0` skips the ECO stage) |
| `make signoff` | everything from a clean checkout, then `signoff run` and the own checks (`make checks`) |

Build outputs go to build/, which is not committed. Stages depend on content stamps of their sources, so a new checkout of unchanged files rebuilds nothing.
