Clock tree on the first full placement: gated branches
=======================================================

Recorded in commit db1d3f7.

The clock tree stage ran on the first placement of the full netlist with two
butterflies (7,702 clk_core registers, 129 clk_reg registers, 40 clock gates,
11 SRAMs). The placement itself missed setup by 1.64 ns at the slow corner
with ideal clocks, so the setup figures below judge the tree only.

Cause
-----

The first tree hung every register and every clock gate on the nearest of the
eight spine taps and let the tree builder grow one tree under each tap and
one under each gate. The taps' own trees came out within 0.05 ns of each
other, but 39 of the 40 gates have more than 8 registers behind them, and
their trees start after the gate, which sits below a tap and the tap's tree.
The 512-register gates of the peak unit and the record FIFO's entry gates
were the latest::

    clock    corner registers   mean_ns    min_ns    max_ns   skew_ns sram_early_ns
    clk_core slow        7702     2.552     1.741     3.562     1.820     1.249

Balancing every tap to the latest branch would have put the whole domain at
about 3.1 ns of insertion delay, with 48 delay buffers, so that run was
stopped.

Fix
---

* Gates with more than 8 registers hang on feed buffers (8 gates each) from
  the branch point of their half of the spine, and gates with more than 64
  registers from the repeater one level higher. Their trees then run
  alongside the taps' trees.
* After the tree, every tap and large gate whose registers are early against
  the taps' mean gets sg13g2_buf_2 delay buffers ahead of it.
* The tree builder's buffer distance went from 100 to 200 um, which takes a
  level or two out of the long gated trees.

Results
-------

Slow corner, before timing repair, placement parasitics:

======================================  =========  =========  ================
tree                                    skew (ns)  mean (ns)  SRAMs early (ns)
======================================  =========  =========  ================
gates under the taps                    1.820      2.552      1.249
gates on branch feeds, balanced         1.136      2.372      0.989
deep gates on the repeaters, balanced   1.050      2.376      0.927
buffer distance 200 um, balanced        0.957      2.202      0.752
======================================  =========  =========  ================

At the fast corner the last tree has 0.602 ns of skew and the SRAM clock pins
are ahead of the registers by 0.324 ns. clk_reg has 0.107 ns of skew at slow.

After setup and hold repair (792 hold buffers, 7 min 55 s on 8 threads):

=======  ==========  ============  ==========
corner   setup (ns)  setup TNS     hold (ns)
=======  ==========  ============  ==========
slow     -2.986      -212.4        0.056
fast     1.906       0             0.049
=======  ==========  ============  ==========

The worst setup endpoints are the interpolator's divider remainder
registers, which repair had brought to -1.59 ns before hold repair and
legalization. Global routing of this database had no overflow (32% of the
routing resources, 5.68 m of wire, 7.5 min).

Open
----

* The peak unit's and the record FIFO's gated trees are still 0.3 to 0.6 ns
  late. Their registers are spread over a few hundred um, so the trees are
  deep. Keeping each gate's registers together in placement, or cloning
  those gates, is the next step.
* Skew was measured on placement parasitics only. Routed and extracted
  clock figures, and sign-off's clock checks, were not run on this database.
