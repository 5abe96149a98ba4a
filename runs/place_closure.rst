Placement closure
=================

Recorded in commit 2930eb2.

The first floorplan placed at -1.07 ns (TNS -276 ns) at the slow corner, with scan
flops, clock gates, 5% derates, uncertainty and ideal clocks. The target for the
trial netlist is 5% of the period (-0.36 ns). We changed the constraints, the chain
stitching and the repair sequence, and placed the RTL with the shorter interpolator,
peak unit and sequencer. Every run below is on 4 threads, which the Makefile now
fixes for the placement stage.

Test mode and the reset bypass
------------------------------

With test_mode free in the flow, the reset pin reached the flops through the bypass
multiplexer of ase_reset_sync and was timed against the 7.0 ns bound of the reset
(-0.97 ns), and test_mode itself was timed into the SRAM enable gating. Neither path
exists while the core runs. The function constraints now hold test_mode at 0 in the
flow as sign-off does, and scan_en stays free so that shift paths keep their hold
repair. The reset then runs from the synchronizer's last stage as a recovery path::

  u_core_reset.held$_DFF_PN0_/Q -> _149474_ (mux2) -> 8 buffer levels -> 535 RESET_B pins
  4.120   data arrival time     6.656   data required time     2.536   slack (MET)

Only 535 flops have a reset, since datapath registers have none, and repair_design
builds the buffer tree under the fanout limit of 8. The shift constraints keep the
bypass bounded, and the report stage now times them too (5_place_shift.rpt): the
reset pins meet the 7.0 ns bound with 3.40 ns to spare, and hold is +0.07 ns.

Scan chain ends
---------------

Four chains ended on datapath flops without a reset, so scan_out was unknown after
reset in function mode. Each chain now ends on the nearest flop of its strip whose
RESET_B is driven, and a strip without one borrows the nearest from a strip with
two or more. The chains hold 1,222 to 1,225 core flops and 126 register flops.
scripts/xprop_reset.py passes on the placed netlist (11 of 11 control outputs known
for 1,000 cycles).

Repair sequence
---------------

The first repair pass still works on the worst tenth of the endpoints, because the
placement starts with about 2,100 of them. Chained rebuffer cells are then removed,
and a second pass that only sizes, swaps pins and clones takes every endpoint that
is left (84 on the delivered run), which cannot string buffers again::

  [INFO RSZ-0099] Repairing 208 out of 2084 (10.00%) violating endpoints...
      final | ... |   -0.487 |  -5.5 |  -11.9 |  86 | u_engine.g_grid\[1\].g_bank\[0\]...
  PLACE removing 67 chained rebuffer cells
  [INFO RSZ-0099] Repairing 84 out of 84 (100.00%) violating endpoints...
      final | ... |   -0.081 |  -0.1 |   -0.2 |   2 | u_engine.u_interp.g_step\[3\]...

A second pass over only a tenth of the endpoints left -0.35 ns, with the worst path
on a butterfly register (sg13g2_sdfrbpq_1 driving 0.14 pF) that the full pass sizes.
Timing-driven global placement gave less wire (29% of the routing against 31%) but
more TNS, so it is not used.

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - WNS (ns)
     - TNS (ns)
     - GRT overflow, usage
     - area (um2)
   * - first floorplan, old RTL
     - -1.07
     - -276
     - 0, 31.3%
     - 1,870,224
   * - old RTL, test_mode held (report only)
     - -1.07
     - -208
     -
     -
   * - new RTL, second pass on a tenth
     - -0.35
     - -5.8
     - 0, 31.1%
     - 1,923,542
   * - same, timing-driven global placement
     - -0.29
     - -17.1
     - 0, 29.2%
     - 1,899,094
   * - new RTL, second pass on every endpoint (delivered)
     - -0.13
     - -0.40
     - 0, 33.8%
     - 1,923,037
   * - same, timing-driven global placement
     - -0.14
     - -1.76
     - 0, 29.2%
     - 1,899,127

The delivered run (build/flow/5_place.odb) repeats its trial run exactly: the same
slack, area and chains. Its routing usage is higher only because the power grid
changed between the two. The new RTL gives 45,673 logic cells and 8,695 flops, and
the floorplan stage sizes the die from it to 3709.28 x 927.20 um (51.6% at the
floorplan, 58% placed). The worst paths left are the interpolator's division step
(-0.13 ns) and the butterfly's partial products (-0.05 ns)::

  u_engine.u_interp.g_step[3].shifted[27]$_DFF_P_/D   6.28   6.41   -0.13 (VIOLATED)
  u_engine.u_fft.g_unit[0].u_butterfly.imag_partial[29]$_DFF_P_/D   6.57   6.61   -0.05 (VIOLATED)

Hold on ideal clocks is -0.60 ns at the SRAM data inputs, which waits for the tree
and the macros' early clock.

Not checked here: slack after the clock tree and routing, and the crossbar length,
since the butterflies still sit about 1 mm east of the centre column (butterfly
fence record).
