Trial placement
===============

Recorded in commit 29d8bce.

The first integrated netlist (two butterfly units, 7,831 flops) was taken through
the floorplan, scan replacement, power grid, global placement, chain stitching,
electrical repair and detailed placement. Timing is at the slow corner with scan
flops, clock gates, 5% derates and the setup uncertainty, on ideal clocks and
placement parasitics.

Floorplan: die 3678.56 x 919.64 um, core 3658.56 x 899.64 um, 51.7% at the
floorplan and 57% after scan replacement and repair. Seven clk_core chains of 1,100
flops and one clk_reg chain of 126.

First run, electrical repair only
---------------------------------

``repair_design`` built the fanout trees of scan_en, the resets and the wide selects
from sg13g2_buf_1, at about 0.8 ns a stage::

    4    0.161    1.014    0.853    1.225 ^ fanout3812/X (sg13g2_buf_1)
    8    0.115    0.728    0.832    2.058 ^ fanout3811/X (sg13g2_buf_1)

So every long path carried a second nanosecond or more of buffering, and the
reset pins missed their 7.0 ns bound by 3 ns.

Second run, full setup repair
-----------------------------

``repair_timing -setup`` on all 9,825 violating endpoints had not finished its first
pass after 7 minutes and was stopped. That is too slow for a stage that CI runs.

Third run, bounded repair
-------------------------

We kept sg13g2_buf_1 out of ``repair_design`` and limited ``repair_timing`` to the
worst tenth of the endpoints (``-repair_tns 10 -skip_last_gasp``). The stage then
took 466 s on 8 threads.

.. list-table::
   :header-rows: 1

   * - run
     - WNS (ns)
     - TNS (ns)
     - hold, ideal (ns)
     - global-route overflow
     - design area (um2)
   * - electrical repair only
     - -7.58
     - -10,217
     - -0.63
     - 0 (29.8% used)
     - 1,865,151
   * - bounded setup repair
     - -1.64
     - -876
     - -0.63
     - 0 (29.9% used)
     - 1,888,170

Worst slack by unit after the bounded repair:

.. list-table::
   :header-rows: 1

   * - unit
     - failing endpoints
     - worst (ns)
   * - u_interp
     - 585
     - -1.64
   * - u_fft
     - 657
     - -1.24
   * - u_peak
     - 1,248
     - -1.20
   * - grid banks (reset pins and pin registers)
     - 324
     - -1.13
   * - snapshot buffers
     - 85
     - -1.06
   * - u_det_out
     - 121
     - -1.06

The worst path runs from u_interp.denominator to u_interp.remainder through 65 cells,
one division step too many for a stage. Before repair the worst was u_peak.flags,
with 35 levels behind a select indexed by the column counter. Neither is a
placement problem: both stages need another register in the RTL. The reset pins
miss by 1.0 ns through the test-mode bypass, which only shift mode uses.

The hold figure is the SRAM data-input hold at the fast corner (0.35 ns) on ideal
clocks. It is left to the clock tree, which clocks the macros early by design.

The placed database passed ``signoff run --early`` (lock, sdc, constrained and
exceptions) and ``scripts/check_floorplan.py``.

Not checked here: setup after the clock tree, the hold repair, and congestion after
detailed routing.
