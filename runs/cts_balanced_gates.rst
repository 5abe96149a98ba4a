Clock tree on the closure placement: gates at their registers
==============================================================

Recorded in commit 968f3df.

The clock tree stage ran on the placement of the current RTL that met the
placed budget (-0.345 ns, TNS -5.8 ns at slow with ideal clocks), with
8,566 clk_core registers, 40 clock gates and 11 SRAMs. Each run below took
about 5 minutes on 8 threads up to the saved tree.

Tree
----

The committed tree already came out at 0.45 ns of skew on this placement,
against 0.96 ns on the first full placement, because the new placement keeps
the peak unit's and the record FIFO's registers closer together. The
remaining outliers were the late gated trees, up to 0.24 ns behind the taps'
mean, which the balancing step could not reach, since it only delayed trees
that were early against the taps. We changed three things:

* Every clock gate moves to the centroid of its registers before the trunk
  is built. The placer had left several gates next to their enable logic.
* The balancing target is the latest tree (at most 0.3 ns above the taps'
  mean), so the taps and early gates are delayed to meet the late gated
  trees. This costs about 0.15 ns of insertion delay.
* A clock net whose loads sit more than 200 um from its driver gets a second
  sg13g2_buf_8 at the centre of its loads. The tree builder had left a leaf
  buffer of the grid 1 bank 0 write gate about 400 um from its registers,
  and their clock pin slew read 156 ps at the typical corner, over the
  150 ps limit. With the repeaters (73 nets) the worst clock pin slew at
  typical is 120 ps on placement parasitics.

Timing repair
-------------

After the tree, setup repair reached -0.098 ns, yet the saved database read
-1.079 ns. Hold buffers and legalization were not the cause. Setup repair had
strung single-load buffers in series on side paths, 46 of them in a row
between two XNOR gates of the interpolator's divider step::

  _103097_/Y (xnor2_1) -> rebuffer16091 ... rebuffer16044 (46 x buf_1) -> _103219_/B
  9.876   data arrival time     8.796   data required time     -1.079   slack

Of its 222 buffers, 188 sat in such chains. Removing them on the saved
database gave -0.150 ns with hold unchanged. The stage now removes every
chain of setup repair buffers after the setup pass, runs a sizing-only setup
pass, then hold repair, legalization and a last sizing-only pass.

SRAM clock offset
-----------------

The SRAM clock pins hang one buffer below the spine nodes, so they are ahead
of the registers by the taps' and leaf trees' delay less that buffer's. The offset
does not cost hold at the SRAM inputs. Data launched at the registers'
edge changes at the SRAM after clock-to-output and the path, while the SRAM
samples the offset earlier, so the hold slack there is clock-to-output +
path + offset - hold time, and a larger offset needs fewer hold buffers.
What the offset costs is setup on the SRAM inputs, which it takes from the
read path's gain one for one. The binding figures at slow, after the tree:

=====================  ===============  ==================  ===================
tree                   SRAMs early      read path setup     SRAM input setup
=====================  ===============  ==================  ===================
committed              0.674 ns         0.557 ns            1.440 ns (BIST_MEN)
balanced to latest     0.791 ns         0.465 ns            1.370 ns (BIST_MEN)
=====================  ===============  ==================  ===================

Equal margins would need about 1.1 ns of offset. We keep the offset that the
structure gives (0.8 to 0.9 ns at slow, 0.33 to 0.37 ns at fast). The input
paths cross the die from the BIST controller and the sequencer, so routing
will take more from them than from the read path, whose capture registers
sit at the bank's pin edge. Moving the SRAM buffers one level up to the
branch points would add about 0.25 ns and would break the fanout limit there.
At the SRAM inputs the hold slack is +0.12 ns at slow and +0.05 ns at fast
after repair, with 52 of the 182 hold buffers on SRAM input nets.

Results
-------

Slow and fast corner after the clock tree stage, placement parasitics:

=======================  =======  =======  ========  ========  ========  =======  ======
tree                     skew     skew     setup     setup     hold      hold     hold
                         slow     fast     slow      TNS       slow      fast     buffers
=======================  =======  =======  ========  ========  ========  =======  ======
committed                0.452    0.326    -1.079    -4.04     0.057     0.050    375
balanced, chains out     0.303    0.279    -0.221    -0.29     0.119     0.050    182
with leaf repeaters      0.371    0.303    -0.242    -0.34     0.097     0.048    210
=======================  =======  =======  ========  ========  ========  =======  ======

Insertion delay is 2.13 ns (committed), 2.26 ns and 2.35 ns at slow. The
registers lie within 0.2 ns of their mean at both corners in every run. The
two endpoints left failing are the interpolator's divider step registers
(g_step[3].shifted[27]), which the placement already missed by a similar
amount with ideal clocks.

Both trees routed globally without overflow. On global-route parasitics:

=======================  =========  =======  ========  ========  ========  =======  =======
tree                     resources  wire     setup     setup     hold      hold     hold
                                             slow      TNS       slow      fast     buffers
=======================  =========  =======  ========  ========  ========  =======  =======
balanced, chains out     33.5%      5.54 m   -0.344    n/a       0.109     0.010    35
with leaf repeaters      33.6%      5.57 m   -0.800    -20.19    -0.030    -0.056   22
=======================  =========  =======  ========  ========  ========  =======  =======

Hold repair reached +0.05 ns in both runs; the second lost it in the
incremental reroute after legalization. A second round of repair and
incremental routing on the same tree (tried outside the committed stage)
brought hold back to +0.147 ns at slow and +0.050 ns at fast with 51 more
hold buffers, and left setup at -0.800 ns. Its worst paths are long data
nets from the butterflies to the western banks, not clock paths. The stage keeps the leaf repeaters,
because a clock slew miss is not mended by any later repair, while setup and
hold are repaired again on extracted parasitics in the ECO stage.

Not checked
-----------

Clock pin slew at the typical corner was read on placement parasitics only.
The offset choice above is judged before routing.
