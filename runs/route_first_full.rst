Routing and hand-off views on the first full placement
======================================================

Recorded in commit db1d3f7.

The database of the clock tree run (see the record on gated branches) went
through global routing, detailed routing and the finishing stage, with the
ECO stage left out. Each stage ran on 7 threads.

==============  ==========  =========================================
stage           time        result
==============  ==========  =========================================
global route    6 min 42 s  no overflow, 32.4% of resources, 5.68 m
detailed route  34 min 4 s  0 violations, 0 antenna violations
finish, views   3 min       LEF, SPEF, SDC, netlist, 3 Liberty views
GDS             6 s         no TopMetal2, 224 pins on drawn metal
==============  ==========  =========================================

Global routing used 51% of Metal2 and 59% of Metal3 after the layer
adjustments of 0.65 and 0.50. Three rounds of antenna repair after detailed
routing added 45 diodes in all, and each round cost a pass of the router.

On extracted parasitics, without the ECO stage:

=======  ==========  ==========  ==========
corner   setup (ns)  setup TNS   hold (ns)
=======  ==========  ==========  ==========
slow     -2.712      -204.0      -0.140
fast     2.027       0           -0.088
=======  ==========  ==========  ==========

Max-slew misses of up to 0.72 ns remain on a few long data nets.

Faults found
------------

* The trunk nets had the names of their buffers. The SPEF reader then took
  their internal nodes (``clk_core_hub:19``) for pins of those instances and
  dropped them (STA-1652, 1,001 warnings), so the trunk was partly timed
  without parasitics in this run. The nets are now named ``<buffer>_net``.
* A second detailed route on this database, as the ECO stage runs it,
  stopped on DRT-1010 (non-orthogonal wire) on nets at the SRAMs' pins and at
  some ports. The DEF shows only orthogonal wires there. The router misreads
  its own wrong-way jogs when it reads the wires back. The SRAM pins cannot
  be put on the Metal2 track grid, because their own pitch varies. Taking up
  the wires of only those nets left the router at about 100,000 violations
  after two passes, so the ECO stage now takes up every signal wire and
  routes the block again on the incremental global routes.
* The view sessions ended with an error (``return`` outside a procedure),
  although the views were written. They now end with ``exit``.

Not checked
-----------

The ECO stage and sign-off's timing, routing and DRC checks were not run on
this database. Whether sign-off's own router check reads these wires back
without DRT-1010 is not known yet.
