Loddon-ASE
==========

Loddon-ASE is the azimuth-elevation angle spectrum engine of an automotive imaging-radar processor, built as one flat block (`loddon_ase`) in IHP SG13G2 at 140 MHz. For every range-Doppler detection it takes a 192-channel virtual-array snapshot from an AXI4-Stream input, places the channels on a 64 x 16 azimuth-elevation grid, runs a two-dimensional FFT in place with two radix-2 butterflies, finds 3x3 local maxima of the power above a threshold, refines each by parabolic interpolation and sends one 64-bit record per peak. It has 45,673 logic cells (8,695 flip-flops) and 11 SRAM macros: two four-bank grid buffers, two snapshot buffers and the channel map.

![routed layout](doc/layout.png)

The picture is the routed block of the final run (route_grt_light with the four-round ECO stage of commit e77819c; 3,709.28 x 927.20 um), with grid 0 along the north edge, grid 1 along the south edge, and the snapshot and map row below grid 0.

**The block is not signed off.** The checks that fail are listed in signoff/pending with their figures and causes. The RTL is frozen at commit 14e2fb6 (outline, core and supply taps in doc/integration.rst).

Targets
-------

Figures are from the final run of commit e77819c (RTL frozen at 14e2fb6): the routed database of route_grt_light (runs/route_parasitics.rst), then the ECO stage in four rounds on extracted parasitics, two with a full reroute and two on incremental global routing (runs/eco_rounds.rst, run eco_incremental), finish and GDS, then one full `signoff run` with `--record` (both modes, default corners, DRC and LVS included). Its verdict was SIGNOFF FAIL: slack (setup at the slow corner) and electrical (two slew pins at slow) failed, and slack, clocks and electrical also failed on pending rows under which nothing failed any more (hold at fast, clock-pin slew at typical, capacitance); those rows are now removed. Every other check passed, and frozen, rebuilt, levels and record were not applicable. The own checks ran on the same database and sign-off output.

| target | limit | measured | run | status |
|---|---|---|---|---|
| setup, slow 1.08 V 125 C, 5% OCV | >= 0 | -0.127 ns, 2 of 18,451 endpoints, TNS -0.24 ns | final sign-off | open |
| setup, typical / fast; shift mode | >= 0 | +1.812 / +2.621 ns; +5.228 ns at slow | final sign-off | met |
| hold, slow / typical / fast | >= 0 | +0.155 / +0.098 / +0.052 ns (both modes) | final sign-off | met |
| placed setup, slow, ideal clocks | within 5% (-0.36 ns) | -0.13 ns, TNS -0.40 ns | place_rebuild_lef_vias | met |
| slew, capacitance | Liberty | 2 slew pins over at slow (none at typical and fast); no capacitance pin over | final sign-off | open |
| port buffers | a buffer at each switching port | every switching port buffered | final sign-off | met |
| clock-pin slew, typical | 150 ps | 119.6 ps worst of 8,695 pins | final sign-off | met |
| clk_core insertion delay, skew | | 2.09 ns, 0.68 ns (slow) | final sign-off | reported |
| port budgets and skew | sign-off's | pass (port skew 0.23 ns) | final sign-off | met |
| static IR drop, per rail | 1.6% at workload | 0.31% | final sign-off | met |
| IR with one grid's FFT | 1.6% | 0.53% | scripts/ir_fft_rows.py, final | met |
| supply current density at 1.25 x peak | 70% of half the LEF limit | 95.5% of that limit, worst layer | scripts/em_supply.py, final | met |
| clock-trunk average current | half the LEF limit, derated | 34.8% of the derated limit, 133 trunk nets | scripts/em_clock.py, final | met |
| starting utilization | 52% | 51.9% (60.0% placed and routed) | final sign-off | met |
| butterfly loop | <= 8 cycles | 7 edges | scripts/loop_latency.py, final | met |
| throughput | <= 3,000 cycles | 2,591 cycles per detection | final sign-off (bench) | met |
| cells | 62,000 | 45,673 logic cells | final sign-off | met |
| power | | 106.3 mW | final sign-off | reported |
| DRC, LVS | no marker | 0, clean (main rules; extra rules not run) | final sign-off | met |
| scan shift, every chain | | 8 of 8 chains, no SRAM enable in shift | scripts/scan_shift.py, final | met |
| four-state reset | | 11 of 11 control outputs known | scripts/xprop_reset.py, final | met |
| BIST on the final netlist | pass | pass (gatesim, all runs) | final sign-off | met |
| coverage, mutants | 90%, 85% and 70% | 100% / 100%, 90% and 85% | final sign-off | met |

Worst setup path at the slow corner (the ECO stage's extraction, which reads the same -0.127 ns as sign-off; logic stages shortened):

```
u_engine.u_fft.g_unit[0].u_butterfly.diff_im[2]/CLK   latency 2.268      2.268
fanout13420/X (buf_2)                  175 fF  slew 0.563               3.141
fanout17100/X (buf_2)                  187 fF  slew 0.490               5.261
...20 stages of the real-part adder
u_engine.u_fft.g_unit[0].u_butterfly.real_partial[16]/D  latency 2.048  slack -0.127
```

What is open: setup misses by 0.127 ns on two endpoints of butterfly 0's real-part adder, and two SRAM data pins (B_DIN[25] of grid 0 bank 2 and its BIST twin) are 0.047 ns over their slew limit at slow. The ECO stage now ends with two rounds on incremental global routing, which keep the guides of every net that the repair leaves alone; that closed hold, capacitance and the clock-pin slew (register clock pins on leaf nets clustered across the snapshot row get a buffer of their own), and brought setup from -0.708 to -0.127 ns. The last round repaired the butterfly path to +0.064 ns on placement estimates of its new fan-out nets, and it came out 0.19 ns worse once routed; a test of the same two rounds at 7 threads ended at +0.049 ns with no electrical miss. Five attempts at setup are recorded (runs/route_parasitics.rst, runs/eco_rounds.rst): ECO on wire-load nets -1.602 ns, clock-tree margins -1.951 ns, hybrid parasitics -0.920 ns, the two-round stage with long-wire buffers -0.708 ns, and four rounds with two incremental ones -0.127 ns. Next steps, not run: a fifth, incremental round (each costs about 55 minutes), and a larger setup margin on nets that a round times on estimates. In `make check-faults` on the final database each of the six planted faults fails its check with its own verdict: a broken scan chain, an SRAM enable in shift, a register without reset, an over-limit supply segment (425.2%), a heavy clock trunk (292.8% of the derated limit) and an extra butterfly stage (9 loop edges). The EM derating factor of 0.5 comes from the specification, and doc/em_derating.rst notes that it lies at the mild end of the reference documents' parameters. Six mutants survive. Each is listed in the mutants report, and none can be seen at the ports without a faulty macro or test-mode traffic.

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
