Synthesis settings: ABC script and hierarchy
============================================

Recorded in commit 2930eb2.

Both runs used the RTL of the first floorplan record (46,342 logic cells, two
butterfly units) and changed one synthesis setting each. Logic cells are counted as
in the first synthesis record. Cell area is the standard-cell area once the flow has
removed ABC's buffers.

ABC script
----------

ABC_AREA = 1 can map wide adders as ripple carry, at about 0.2 ns a bit at the slow
corner, except on the path that ABC itself sees as worst. We synthesised
once with ABC_AREA = 0 and placed both netlists with the same scripts (4 threads).
The placement of the ABC_AREA = 0 netlist stopped after repair, so its figures are
those that repair_timing printed before legalization, and so are the ABC_AREA = 1
figures beside them.

.. list-table::
   :header-rows: 1

   * - ABC_AREA
     - logic cells
     - cell area (um2)
     - WNS before repair (ns)
     - WNS, TNS after repair (ns)
     - violating endpoints
   * - 1
     - 46,342
     - 784,004
     - -3.12
     - -1.03, -203
     - 1,151
   * - 0
     - 41,993
     - 801,480
     - -7.91
     - -5.78, -635
     - 921

The delay script gives 9% fewer cells but 2% more area, and its worst path through
the interpolator's division step stays 5.8 ns short, which bounded repair does not
move::

       0* | ... |   -7.906 |    -1092.6 |     -702.3 |    921 | u_engine.u_interp.g_step\[...
    final | ... |   -5.777 |     -974.1 |     -634.8 |    921 | u_engine.u_interp.g_step\[...

We keep ABC_AREA = 1. The areas of these two runs in the runs table are the cell
area at synthesis plus the macros.

Hierarchical synthesis
----------------------

SYNTH_HIERARCHICAL = 1 keeps module names on every cell, which a placement fence
would need. It gives about 48,200 logic cells (4% more) and 7,851 flip-flops against
7,737, because equal registers in different modules are no longer merged. It also
renames every instance with the hierarchy divider (u_engine/u_fft/...), which breaks
the name rules that the scan stage, the floorplan check and the sign-off
configuration apply to synchronizer stages and macros. We keep flat synthesis and
find a unit's cells from its register names where placement needs them.

Not checked: placed timing of the hierarchical netlist.
