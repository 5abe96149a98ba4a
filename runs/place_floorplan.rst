Placement on the first floorplan
================================

Recorded in commit 29d8bce.

This is the flow as CI runs it, on the RTL listed in design.json (46,342 logic
cells, 7,737 flops, two butterfly units): synthesis, floorplan, scan replacement,
power grid, global placement with chain stitching, electrical and bounded setup
repair, removal of chained rebuffer cells, and detailed placement. Timing is at the
slow corner with 5% derates, scan flops and clock gates, on ideal clocks.

.. list-table::
   :header-rows: 1

   * - item
     - result
   * - die, core
     - 3648.80 x 912.08 um, 3628.80 x 892.08 um
   * - utilization
     - 51.9% at the floorplan, 58% placed
   * - chains
     - seven of 1,086 flops on clk_core, one of 126 on clk_reg
   * - WNS, TNS (slow)
     - -1.07 ns, -276 ns
   * - hold on ideal clocks (fast)
     - -0.60 ns, at SRAM data inputs
   * - global route
     - 0 overflow, 31.3% of the resources used
   * - run time
     - synthesis to placement in about 6 minutes on 8 threads

The repair left 147 rebuffer cells in chains, which were removed. On an earlier
netlist that took the worst slack from -2.43 to -1.69 ns.

Worst slack by unit:

.. list-table::
   :header-rows: 1

   * - unit
     - failing endpoints
     - worst (ns)
     - cause
   * - u_peak
     - 741
     - -1.07
     - logic depth in the window compare
   * - u_fft, u_det_out, grid banks
     - 346
     - -1.00
     - reset pins through the test-mode bypass
   * - u_sequencer
     - 70
     - -0.74
     - logic depth
   * - u_interp
     - 123
     - -0.66
     - logic depth

None of these paths is long because of the floorplan, and the global route has
ample room. The reset paths run from rst_core_n through the bypass multiplexer to
every flop within 7.0 ns, which only shift mode uses. They need a buffered reset
tree from the clock-tree stage, not a looser bound.

Floorplan review
----------------

The placer kept the macros' halos and the mouths of the bank gaps clear, and the
centre column carries only the input and output logic near its pins. The median
positions of each unit's registers show where the logic went:

.. list-table::
   :header-rows: 1

   * - unit
     - registers
     - median x (um)
     - median y (um)
   * - u_peak
     - 7,139
     - 441
     - 446
   * - u_fft
     - 2,347
     - 2,789
     - 408
   * - u_interp
     - 1,611
     - 2,999
     - 427
   * - u_det_out
     - 1,107
     - 2,834
     - 204
   * - grid bank wrappers
     - 2,965
     - 2,072
     - 514

The butterflies sit 1 mm east of the centre, so the read and write crossbar paths
to bank 0 of each grid cover about 2.5 mm, more than the 1.9 mm the plan allows
for one cycle. The peak unit fills the west end. We propose these changes:

- Synthesise with SYNTH_HIERARCHICAL = 1, so that combinational cells keep their
  module names and can be assigned to regions.
- Fence u_fft and u_grid_xbar to the middle of the spine, 1,000 um wide and centred
  on the centre column, as the plan intends.
- Guide u_peak, u_interp and u_det_out to the band between the crossbar and the south
  centre gap, and the register block and crossings beside the south pins.
- Keep the die as sized. With 31% of the routing used there is room for the fences,
  and a smaller outline would break the 52% starting utilization.

Not checked here: slack after the clock tree, hold repair, detailed routing and
the crossbar paths once fenced.
