Power grid: tap straps, spine straps and rail stubs
===================================================

Recorded in commit 3b75d46.

The first grid had Metal1 rails, Metal5 straps over the SRAMs only and 4 um
TopMetal1 straps at a pitch of W / 40, joined to the rails by via stacks. On the
trial placement, with the workload activity and the five taps per rail as the
only sources, the electromigration script reported::

    Metal1        501962    0.7901 mA/um     0.3500 mA/um       225.7  VSS (3313.55, 268.38)
    Metal5         14115    0.4531 mA/um     0.7000 mA/um        64.7  VDD (1094.16, 603.45)
    FAIL em_supply: 225.7% of the supply limit at 1.25 x peak, over on Metal1

and the drop with one grid's FFT was 1.72%, over the 1.6% limit. The spine had no
horizontal supply metal except the 0.44 um rails, so the current that left a tap
for the next TopMetal1 strap ran along the rails beside the tap's via stack.

Metal5 in the spine
-------------------

With Metal5 straps in the core grid, ``add_pdn_connect -layers {Metal1
TopMetal1}`` inserted no via stack at all, and every rail was left as a channel::

    [WARNING PDN-0178] Remaining channel (10.0800, 11.1200) - (3623.0400, 896.0800) on Metal1 for nets: VSS, VDD
    [ERROR PDN-0179] Unable to repair all channels.

Adding a Metal1 to Metal5 connection only joined the rails that lie under a
Metal5 strap of their own net. The rails now reach Metal5 through Metal4 straps
(``{Metal1 Metal4}``, ``{Metal4 Metal5}``), and Metal5 reaches TopMetal1
(``{Metal5 TopMetal1}``). pdngen then runs without channel repair.

Grid
----

.. list-table::
   :header-rows: 1

   * - layer
     - shape
     - width
     - pitch and place
   * - Metal1
     - rails
     - 0.44 um
     - every row
   * - Metal4
     - rail stubs, VDD and VSS pair
     - 2 um, 4 um apart
     - W / 80, at odd multiples of W / 160, full height outside the SRAMs
   * - Metal5
     - spine straps
     - 5 um
     - VDD and VSS every 30.24 um (8 rows), whole core outside the SRAMs
   * - Metal5
     - SRAM straps (unchanged)
     - 4 um
     - 24 um over each macro
   * - TopMetal1
     - regular straps, VDD and VSS pair
     - 6 um, 4 um apart
     - W / 20, centred at odd multiples of W / 40
   * - TopMetal1
     - tap straps, VDD and VSS pair
     - 11.2 um, centre tap 15.68 um, 4 um apart
     - one pair centred on each tap

Each tap pin is a square on its tap strap, as wide as the strap, at mid-height.
The tap pairs lie midway between regular pairs and between stubs, so no stub and
no via stack sits under a tap. Tap current goes into Metal5 through TopVia1, along
the spine straps, and down the stubs into the rails. The tap straps are sized for
each tap's share (centre 1.4 times an even fifth). The Metal5 straps are the
same width everywhere, not widest beside the taps as the plan has it, because
pdngen straps run the full width. The wide tap straps spread the current up
and down before it turns onto Metal5, which serves the same end.

Measurements
------------

The last row is ``make place`` on the current floorplan with the new grid
(87.2 mW at the workload, with the same activity naming gap). The other rows
put the new grid on two placed databases in place of their own grid: the
trial placement (whose netlist matches the workload activity) and the current
flow placement (on which 60% of the activity's pins have other names, so most
of the logic has default activity). analyze_power_grid ran on both nets with
``-vsrc`` at the five tap pins and ``-enable_em``, and the project's scripts
read the results. Parasitics are placement estimates.

.. list-table::
   :header-rows: 1

   * - placement, grid
     - IR workload
     - IR FFT
     - Metal1
     - Via1-3
     - Metal4
     - Via4
     - Metal5
     - TopVia1
     - TopMetal1
   * - trial, first grid
     - 1.61%
     - 1.72%
     - 225.7%
     - 28.1%
     - none
     - 28.1%
     - 64.7%
     - 45.5%
     - 53.5%
   * - trial, new grid
     - 0.40%
     - 0.47%
     - 123.1%
     - 35.3%
     - 68.3%
     - 12.5%
     - 56.0%
     - 5.7%
     - 21.2%
   * - flow, first grid
     - 2.08%
     - 2.25%
     - 244.0%
     - 36.6%
     - none
     - 36.6%
     - 77.1%
     - 48.0%
     - 56.0%
   * - flow, new grid
     - 0.24%
     - 0.31%
     - 72.6%
     - 24.6%
     - 21.6%
     - 12.1%
     - 35.3%
     - 4.8%
     - 18.5%
   * - placed afresh on the new grid
     - 0.40%
     - 0.46%
     - 75.9%
     - 18.1%
     - 82.3%
     - 14.9%
     - 68.4%
     - 6.3%
     - 23.6%

IR figures are the worst drop of both rails against the supply, from
``ir_fft_rows.py`` (taps as block pins). Current densities are per cent of the
supply target at 1.25 times peak, from ``em_supply.py``.

Intermediate grids on the flow placement:

- stubs at W / 40 under the regular straps, tap straps 8 um: IR 0.84% and 0.90%, Metal1 80.9%;
- stubs at W / 40 between the regular straps: IR 0.46%, Metal1 83.7%;
- stubs at W / 80, tap straps 8 um: IR 0.37%, Metal1 82.3%, Metal5 42.4%;
- tap straps 20 um: the stubs nearest each tap came under the tap strap, which
  again joins the tap straight to the rails, so the width was set to 11.2 um;
- stubs at W / 160: same fault at every tap.

- stubs of 3 um and spine straps of 6 um: IR 0.41%, but the analysis found
  Via4 segments at a stub beside the snapshot row that the database lacks, and
  the electromigration script stopped on them. Not taken further.

Global routing with the flow's layer adjustments had no overflow on any of
these. On the flow placement, Metal5 resources fell from 712,625 to 524,576 with
the new grid and its usage rose from 24.1% to 31.4%, and wire length rose by
1.4%. Placed afresh on the new grid, the design routed globally with no
overflow at 29.8% of Metal5 and 32.2% of all resources.

Open
----

- The trial placement still fails electromigration on Metal1 at 123.1%. Three
  rail segments are over the target and 18 over half of it. Each is a rail
  piece inside one flop, 0.2 um long, next to rail pieces that carry almost
  nothing. The flop at the worst one (u_peak held_second[510]) draws 71 nW,
  so the 0.19 mA is current that the analysis routes through the cell's own
  pin beside the rail, not that cell's load. We have not proved whether a
  routed design shows the same.
- The centre tap does not carry the most current on either placement. The
  butterflies lie at the east end, so the two east taps carry 1.1 to 1.25 times
  an even fifth and the centre tap 0.7 to 0.85 times. All tap straps pass at
  these currents.
- Placed afresh, the Metal4 stub and the Metal5 straps beside the east tap
  reach 82.3% and 68.4%, because that tap feeds the butterflies. They pass,
  with less margin than the rest.
- No routed design, no extracted parasitics, and no typical-corner SPEF were
  used.
