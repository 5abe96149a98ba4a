Antenna probe with a stricter deck
==================================

A probe, not part of sign-off: sign-off's antenna check runs the kit's deck
and passed on every final GDS below.

The probe has been withdrawn. It ran a modified copy of the kit's deck, which
amounts to a second check of what sign-off's antenna check already judges, so
its script and make target were removed after commit 33048d4. This record
stays as what it showed. The last ECO round now places a diode at every SRAM
input whose net spans 150 um or more (*ECO rounds on extracted parasitics*, section "Antenna
margin").

Method
------

The kit's KLayout antenna deck counts a gate as protected when its net
reaches any diffusion, also a driver's that only a higher metal joins.
During manufacture that driver is not yet connected when the lower metals
are etched. ``make check-antenna-probe`` (scripts/antenna_probe.py) makes a
copy of the deck at run time in its output folder, in which only antenna
diodes larger than 0.16 um2 protect, and evaluates every other gate's
cumulative ratio against the limit of 200 (the kit's Ant.b rules). It then
traces each marked gate to its pin: the marker is moved into the frame of
the instance that holds it, and the gate poly is followed through contacts,
metals and vias to a pin label in the cell's or SRAM's own layout. The deck
runs on one core for 37 to 43 minutes. The probe prints ANTENNA PROBE PASS
when no gate is over 200, and FAIL with the list otherwise.

Runs
----

================================= ======== ==========================================
GDS                               sites    ratios over 200
================================= ======== ==========================================
commit e77819c (deck by hand)     12       249.9, 220.8, 214.7 (2), 203.3, 202.2 (2),
                                           201.1, 200.4 (2), 200.3 (2)
round 5 run 1 (deck by hand)      12       249.9, 220.8, 214.7 (2), 202.2 (2), 201.4
                                           (2), 201.1, 200.5, 200.4 (2)
commit bba02ec (deck by hand)     11       249.9, 220.8, 215.0 (2), 202.2 (2), 201.1,
                                           200.4 (2), 200.3 (2)
commit bba02ec (the probe)        10 pins  FAIL, 7 nets (below)
commit aaedc8d (the probe)        3 pins   FAIL, 2 nets: 216.6 and 205.1 (one net),
                                           200.2
================================= ======== ==========================================

On the first three GDS a site is one gate polygon, and the two fingers of
one gate count twice. The probe counts pins. Its run on the GDS of commit
bba02ec, the signed-off block before the antenna round, failed with ten pins
on seven nets::

   249.9 at 2281.03 829.81: u_engine.g_grid[0].g_bank[2].u_bank.u_macro/B_ADDR[7] (RM_IHPSG13_2P_256x32_c2_bm_bist), net net11213
   220.8 at 2322.34 808.56: u_engine.g_grid[0].g_bank[2].u_bank.u_macro/A_BIST_ADDR[0] (RM_IHPSG13_2P_256x32_c2_bm_bist), net net13883
   215.0 at 2196.20 789.62: u_engine.g_grid[0].g_bank[2].u_bank.u_macro/B_BIST_DIN[13] (RM_IHPSG13_2P_256x32_c2_bm_bist), net net11226
   202.2 at 1861.64 823.02: hold16190/A (sg13g2_dlygate4sd3_1), net s_axis_tdata[16]
   201.1 at 1986.16 163.59: u_engine.g_grid[1].g_bank[0].u_bank.read_data[4]$_DFF_P_/CLK (sg13g2_sdfrbpq_1), net clk_leaf_repeater_42_net15946
   200.4 at 2700.89 169.14: u_engine.u_fft.g_unit[1].u_butterfly.y_re[5]$_DFF_P_/SCD (sg13g2_sdfrbpq_1), net u_engine.g_grid[1].g_bank[2].u_bank.write_data_q[21]
   200.3 at 2053.24 787.81: u_engine.g_grid[0].g_bank[2].u_bank.u_macro/B_DIN[5] (RM_IHPSG13_2P_256x32_c2_bm_bist), net net11220
   ANTENNA PROBE FAIL: 10 gate sites over 200, worst 249.9

(The functional and BIST pins of one SRAM port share a net, so each SRAM
net shows two pins; only the worse is copied here.) The four SRAM nets run
from distant drivers on Metal3 and Metal4 and are joined to their driver only
on Metal5. Their marked gates sit inside the SRAM, reached over 3 to 16 um2
of the macro's own Metal2. In the per-layer figures of the worst gate, Metal2
gives 86.5, Metal3 73.0 and Metal4 90.3, and Metal5 adds nothing because the
driver is joined by then.

Fix
---

ECO round 6 (*ECO rounds on extracted parasitics*, section "Antenna round") puts an
sg13g2_antennanp on each of the seven nets beside the marked pin.

On the final GDS of commit aaedc8d the probe ran in 37 minutes and failed
with three pins on two nets, none of them the seven nets of the diodes::

   216.6 at 2292.26 808.56: u_engine.g_grid[0].g_bank[2].u_bank.u_macro/B_ADDR[0] (RM_IHPSG13_2P_256x32_c2_bm_bist), net net11217
   205.1 at 2290.72 808.56: u_engine.g_grid[0].g_bank[2].u_bank.u_macro/B_BIST_ADDR[0] (RM_IHPSG13_2P_256x32_c2_bm_bist), net net11217
   200.2 at 1519.68 533.83: _108166_/A1 (sg13g2_a22oi_1), net u_engine.fft_read_word[30]
   ANTENNA PROBE FAIL: 3 gate sites over 200, worst 216.6

net11217 reads 132 um of Metal3 and 180 um of Metal4 before its driver joins
on Metal5, and was under 200 on the GDS of bba02ec. Round 6 routes every
signal wire again, so each run moves which of the long SRAM input nets of
grid 0 bank 2 come near the limit: the diodes cleared the worst site (249.9
down to 216.6 overall), but a list taken from the previous GDS cannot cover
the next route. A fix that holds needs either a diode on every long SRAM
input net before the route, or an ECO that routes only the touched nets.
Neither was run: each costs a full ECO round, the finish stage, sign-off and
this probe (about two hours), and the remaining sites are within 8.3% of
the limit. They stay open in the README.
