Power grid: Metal5 straps in the spine
======================================

Recorded in commit 29d8bce.

The plan puts horizontal Metal5 straps both over the SRAM rows and across the
logic spine. With the Metal5 straps in the core grid (3 um wide, 45.36 um pitch),
pdngen stopped on the trial floorplan::

    [WARNING PDN-0178] Remaining channel (10.0800, 11.1200) - (3668.1600, 30.4600) on Metal1 for nets: VSS, VDD
    [WARNING PDN-0178] Remaining channel (10.0800, 56.4800) - (3668.1600, 75.8200) on Metal1 for nets: VSS, VDD
    ...
    [ERROR PDN-0179] Unable to repair all channels.

Metal5 runs parallel to the Metal1 rails, so pdngen takes every band between two
Metal5 straps as a channel that it must repair with a strap across the rails, and
its repair only handles straps that cross them. The rails reach TopMetal1 through
via stacks in any case.

We moved the Metal5 straps into a macro grid over each SRAM (4 um wide, 24 um pitch),
where they cross the macros' Metal4 supply pins and join the TopMetal1 straps. The
spine is fed by the TopMetal1 straps (4 um, W / 40 pitch) through via stacks to
the rails.

.. list-table::
   :header-rows: 1

   * - grid
     - pdngen
     - check_power_grid
   * - Metal5 in the core grid
     - PDN-0179
     - not reached
   * - Metal5 over the SRAMs only
     - clean
     - VDD and VSS connected

The spine therefore has no Metal5 supply, which departs from the plan. Whether the
TopMetal1 straps alone keep the spine within the drop and current-density targets
is not known until the routed design has its IR and electromigration results.
