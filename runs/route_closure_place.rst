Routing of the balanced tree on the closure placement
=====================================================

Recorded in commit ab5af20.

The database of the balanced tree without leaf repeaters (see the record on
balanced gates) went through detailed routing and the finishing stage, with
the ECO stage left out. Detailed routing took 34 minutes on 6 threads and
ended with no violations and no antenna violations.

On extracted parasitics, without the ECO stage:

=======  ==========  ==========  ==========
corner   setup (ns)  setup TNS   hold (ns)
=======  ==========  ==========  ==========
slow     -1.532      -29.2       0.065
fast     2.502       0           -0.019
=======  ==========  ==========  ==========

The failing endpoints are the write and read word registers of the western
banks and the snapshot buffers. Their data nets run from the butterflies,
which lie about 1 mm east of the centre, and carry slews of up to 3.7 ns
against the limit of 2.51 ns::

  u_engine.g_grid[0].g_bank[1].u_bank.write_data_q[16]$_DFF_P_/D    2.51    3.70   -1.19 (VIOLATED)

These are left to the ECO stage's repair_design, and to the placement.

Trunk parasitics
----------------

The trunk nets named after their buffers with the ``_net`` suffix were
annotated in full. The SPEF reader still dropped 996 nodes (STA-1652), all
on the nets of the balancing delay buffers. insert_buffer appends the same
number to the buffer's and the net's name, so ``-net_name`` equal to
``-buffer_name`` gives both one name (``clk_core_delay_1315917``). The clock
arrival behind those buffers was therefore timed without their wires.
The warnings also stop the finishing stage, whose log check takes
"not found" for an unmatched constraint. The fix is a ``_net`` suffix on
the net name, as the leaf repeaters already have
(``clk_leaf_repeater_72`` drives ``clk_leaf_repeater_72_net15976``).

Not checked
-----------

The ECO stage, sign-off's checks and the typical-corner clock slew were not
run on this database. The fix to the delay buffers' net names was checked
only by the names it produces, not by a second routing run.
