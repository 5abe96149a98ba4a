Release 1.1 from the RTL
========================

Release 1.1 holds STALL_COUNT (merged from the ECO 1 patches) and three mends
of the RTL: a register reset no longer leaves a waiting map access in the core
(commit d9faeb2), a MAP_LOADED that a core reset cuts no longer sets MAP_VALID,
and the functional assertions are off in test mode. Sign-off now judges power,
and with it IR drop and the supply EM script, on the workload's sustained
window (steady_from_ns to steady_to_ns, 151,861 to 651,404 ns of a 690,127 ns
run). The block was laid out anew from the RTL, since the machine that held
release 1.0's database had been replaced and the change of the power grid
that the window might call for cannot be made by an ECO on a routed database.

Two grids, one netlist
----------------------

On release 1.0 the Metal1 rails stood at 96.4% of their target on the whole
run. Without a routed database to measure the window on, we took two builds
of the same netlist side by side, each with ``make layout`` on 8 threads:

- A, commit d9faeb2: the release's grid, Metal4 rail stubs at W / 80.
- B, commit 788a460: stubs at W / 160, meant to halve the rail spans.

Both came out of placement and the tree alike (setup +0.001 ns, hold +0.050
ns at fast). B's stubs took 11% of the Metal4 tracks, and timing paid for it
through every stage up to round 3:

.. list-table::
   :header-rows: 1

   * - stage (setup at slow, ns)
     - A, W / 80
     - B, W / 160
   * - global route
     - -1.787 (Metal4 19.2% used)
     - -2.425 (Metal4 23.6% used)
   * - detailed route, extracted
     - -3.750, TNS -215.7
     - -5.856, TNS -237.2
   * - ECO rounds 1 to 6
     - -0.743, -1.488, -0.265, +0.028, +0.028, +0.163
     - -1.873, -1.592, -0.062, -0.007, +0.154, +0.160
   * - SRAM pins after round 6
     - A_ADDR[1] of grid 0 bank 2 at 0.5968 ns (limit 0.5952)
     - A_DOUT[6] of grid 1 bank 0 at 72.2 fF (limit 64)

The worst segments before each route were single gates on wires that the
router had detoured (0.17 to 0.44 pF), which the ECO rounds buffer.

Sign-off's power and IR then ran on both, with and without the window, and
``scripts/em_supply.py`` read the currents:

.. list-table::
   :header-rows: 1

   * - build
     - power, whole run
     - power, window
     - Metal1, whole run
     - Metal1, window
   * - A, W / 80
     - 107.46 mW
     - 116.98 mW
     - 88.0%
     - 94.2%
   * - B, W / 160
     - 107.63 mW
     - not run
     - 97.2%
     - not run

Closer stubs made the rails worse, not better. The densest rail segment lies
at (3,262.12, 408.24) um in both, 76 um west of the east tap and near
mid-height, not in the densest logic. The rails run beside the Metal5 spine
straps and are tied to them at every stub, so they carry part of each tap's
east-west current. Doubling the ties couples them more tightly to it. On A
the window raises every supply figure by about 7% and leaves the rails within
their target, so no rail or strap went over, and the release keeps the W / 80
grid (commit fa2d3d7). B's figure on the whole run was already above A's
window figure, so B's window run was not made.

em_supply first failed on B with 222 Via4 edges that matched no via of the
database. Next to a tap strap the IR model joins a Metal4 node on a stub to a
Metal5 node 1.4 um beside the via array. Such an edge now takes the array
between its nodes, and each array is judged on the sum of its edges' currents
(on A the Via4 figure went from 6.0% to 20.5% of its target with the window,
and Metal1 is unchanged).

Round 7
-------

Round 6 buffers SRAM outputs near their load limit before its full reroute,
and that route put one SRAM pin of each build over a limit. Round 7
(``flow/scripts/eco_outputs.tcl``) buffers each SRAM output within 20% of
64 fF and each net whose slew at an SRAM input is within 5% of 0.5952 ns,
next to the SRAM pin, on the routed database of A. It added 7 sg13g2_buf_4
(3 outputs, 4 input nets). It took four runs:

.. list-table::
   :header-rows: 1

   * - run
     - route
     - setup at slow, hold at fast (ns)
     - result
   * - 1 (fa2d3d7)
     - changed nets' wires taken up, the detailed router reroutes from the new global routes
     - +0.168, -0.018
     - hold missed on scan links into the peak unit's held registers, whose wires the route had moved
   * - 2 (fda2944)
     - as 1, with hold repaired first at a margin of 0.1 ns at fast on round 6's extraction (318 buffers)
     - +0.168, +0.034
     - sign-off parasitics failed: eight clock trunk nets, which carry a non-default rule, were partly unextracted
   * - 3 (2d8f139)
     - every signal wire taken up, as in rounds 3 to 6, hold repaired first as in 2
     - not extracted
     - stopped: the route left five antenna nets
   * - 4 (e742ae7)
     - as 3, with round 6's antenna repair after the route
     - +0.153, +0.093
     - the release's database

The second run's sign-off was stopped once parasitics had failed. It had
passed size, structure, antenna, grid, electrical, slack and corners. The
round adds 325 cells in all (7 SRAM pin buffers and 318 hold buffers).
Sign-off
--------

``signoff run signoff/loddon_ase.toml --record -j 10`` on the database of
round 7 (commit e742ae7), run at commit 76f1560:

.. code-block:: text

   PASS  ir           2 of 2 items passed, 1021 s
   PASS  gatesim      24 of 24 items passed, 1031 s
   PASS  drc          3 of 3 items passed, 1065 s
   PASS  mutants      2 of 2 items passed, 1116 s
   figures: ... synth_cells=91455 ... power_mw=117.02 period_ns=7.14 setup_slack_ns=0.1528 hold_slack_ns=0.092868 ...
   SIGNOFF PASS loddon_ase: 30 passed; not applicable: frozen, rebuilt, levels, record

Worst slacks (ns) from sign-off's reports, both modes alike for hold:

=========== ======= ======= =======
check       slow    typical fast
=========== ======= ======= =======
setup       +0.153  +1.904  +2.688
hold        +0.231  +0.147  +0.093
=========== ======= ======= =======

The own checks on the same database:

.. code-block:: text

   PASS scan_shift: 8 of 8 chains shift exactly their length over 1483 cycles, no SRAM enable during shift on 11 macros
   PASS xprop_reset: 11 of 11 control outputs known for 1000 clk_core cycles after both resets
   PASS loop_latency: loop_edges 7, limit 8
   PASS bist_fault: grid0_bank1 named alone in STATUS (BIST_FAIL_MACRO = 0x002)
   PASS bist_fault: grid1_bank2 named alone in STATUS (BIST_FAIL_MACRO = 0x040)
   PASS em_clock: 144 trunk nets, worst 41.1% of the derated limit (73.4% of 0.28 x LEF)
   PASS em_supply: 94.2% of the supply limit at 1.25 x peak on the worst layer
   PASS ir_fft_rows: 0.55% worst drop with one grid's FFT, limit 1.6%

Power on the window and on the whole run
----------------------------------------

``make power-whole-run`` ran sign-off's power and IR on the same database
without the window, and the supply EM and one-grid IR checks on them:

=============================== ================ ===================
figure                          whole run        sustained window
=============================== ================ ===================
power                           107.50 mW        117.02 mW
static IR drop (sign-off)       0.33%            0.35%
IR with one grid's FFT          0.53%            0.55%
Metal1 rails, 1.25 x peak       87.9%            94.2%
Metal5 straps                   73.6%            79.6%
Metal4 stubs                    66.0%            71.6%
TopMetal1                       28.0%            30.3%
clock trunks                    41.1%            41.1%
=============================== ================ ===================

The clock-trunk check counts each trunk at C V f, so it has no window. No rail or strap went over
its target, so the grid was not changed.

Hand-off views
--------------

``make handoff-collect`` collected the package of this database, and ``make
view-readback`` read its LEF and three Liberty views back under a one-instance
top at the three corners, at commit de7e2ad (*Hand-off views read back at the
ports*, section "Release 1.1 views"). The read-back passed. Against the flat
sign-off timing the views are optimistic by up to 0.401 ns on setup and 0.275
ns on hold at slow, both on the clk_core inputs, and the integration notes give
the figure of each port group and corner.

Not run
-------

- ``make drc-extra`` and the stricter antenna reading, on release 1.1's GDS.
- ``make signoff`` from an empty checkout in one command. The stages up to
  round 6 ran at d9faeb2, whose stage sources equal the current ones, and
  round 7 at e742ae7.
