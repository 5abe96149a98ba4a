First sign-off run on a routed trial
====================================

Recorded in commit ab5af20.

We ran the whole ``signoff run`` on the first routed database (the trial
placement of an earlier RTL, routed with the first clock-tree script), to find
the faults that only a full run shows before the final run. The RTL had moved
on since that netlist was synthesized, so the logic checks and gate simulation
of the synthesized netlist were not expected to pass. Seventeen checks passed,
among them routing, antenna, grid, placement, sdc, constrained, exceptions,
macros, coverage, mutants, faults and goals.

Findings
--------

- Metal1 rails ran across every SRAM, because the rows spanned the full core
  width. LVS reported the rails touching the macros' own Metal1, and DRC the
  same places as spacing errors::

      fail macro/RM_IHPSG13_2P_256x32_c2_bm_bist: 240064 faults at the macro's edge: a wire touches its inner Metal1 at (3033.74, 774.90) ...
      fail rule/M1.b: 141291 of '5.16. M1.b: Min. Metal1 space or notch: 0.18μm.' at (2611.94, 872.94) ...

  The floorplan stage now cuts the rows 2 um short of each macro
  (``cut_rows``), so the rails stop there.

- The clock-trunk nets had the names of their buffers. The netlist flattening
  of every logic check stopped on the clash, and 36 trunk nets had no
  parasitics::

      ERROR: Cannot add cell `\clk_core_east_branch' because a signal with the same name was already created

  The clock-tree stage now names each trunk net after its buffer with ``_net``.

- DRC with the kit's extra rules took 3,635 s on this die. The configuration now
  leaves the extra rules out, as a release does, and every run says so.

- Setup missed by 3.09 ns from ``u_fft.grid`` to the write registers of the
  banks, through unsized gates with slews up to 2.6 ns, and 71 pins broke the
  slew limit. No ECO had run on this database.

- Clock-pin slew at the typical corner reached 229 ps against 150 ps behind the
  peak unit's large clock gates, and two clock buffers drove 16 sinks against a
  limit of 8. The later clock-tree script places gates at their registers and
  repeats long leaf nets.

Figures
-------

====================== ================
check                  trial
====================== ================
setup, slow            -3.09 ns
hold, slow / fast      -0.117 / -0.078 ns
clock-pin slew, typ    229 ps
DRC markers            160,152 (two rules)
LVS macro-edge faults  279,028
====================== ================

Not run to a verdict here: equivalence, power and IR, which all stopped on the
net-name clash.
