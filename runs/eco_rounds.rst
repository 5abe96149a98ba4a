ECO rounds on extracted parasitics
==================================

The delivered database of route_grt_light read -1.602 ns of setup at sign-off
after one ECO round. This record covers the ECO stage runs that followed, all
from the same routed database (8_route.odb of route_grt_light; -2.546 ns, TNS
-95.6 ns on the stage's own extraction, which matches sign-off's), on 8
threads unless stated.

Parasitics that the repair sees
-------------------------------

* First ECO run (route_grt_light): no estimated parasitics were set up
  (EST-0027), so every net that the repair created was timed on the
  Liberty's wire-load model with no wire. Repair put sg13g2_buf_1 on 230 to
  350 fF nets, and buffering failed on every long net (RSZ-0075).
* Placement estimates alone on the routed netlist read -0.058 ns where the
  extraction reads -2.546 ns (TNS -1.78 against -95.6 ns). Summed over all
  nets, Steiner and extracted capacitance agree (493 against 502 pF), but the
  outliers are 4 to 6 times their estimate: _026609_ reads 54 fF estimated and
  197 fF extracted, with 953 um of route in a pin box of 255 um. The router
  detours them.
* Layer RC fitted to the routed lengths and the SPEF of 64,622 nets: 0.130
  (Metal2), 0.164 (Metal3), 0.154 (Metal4), 0.193 (Metal5) and 0.127
  (TopMetal1) fF/um, 0.46 to 0.48 ohm/um and 19.9 ohm a via. The platform's
  layer RC has half that capacitance on Metal5, 1.3 to 5 times the
  resistance, and none for TopMetal1; its single wire RC (0.173 fF/um) matches
  the overall 0.171 fF/um. Global-route estimates on 7_grt read -0.837 ns with
  the platform's RC and -1.125 ns with the fitted one, against -2.546 ns
  routed: the fitted RC is closer, but the detours remain. It was not applied,
  since it would change the clock tree and global route stages.

Since then a round sets up placement estimates and reads the previous
extraction over them ("hybrid" parasitics): every routed net is timed on its
extraction and every new or changed net on its Steiner estimate.

Runs
----

eco_hybrid_1 (previous stage script, one round)
  Port buffers (72 in, 107 out), repair_design 48 buffers, setup repair 343
  buffers and 140 resized, hold 16 buffers; incremental global route, the
  whole block detail-routed again, 0 violations after three antenna passes.
  Estimate after repair +0.001 ns; extracted after the route -0.920 ns, TNS
  -6.23 ns; hold +0.109 (slow) and +0.020 ns (fast); 25 slew and 5
  capacitance pins over. The two worst paths ran through strings of 26 and 47
  sg13g2_buf_2 rebuffer cells on a side path (3.3 and 6 ns), the trap that
  placement already removes; the others end at single gates driving detoured
  wires to the west banks' write-data and read-address registers.
  A second round in the same session stopped on GRT-0703 (incremental global
  route after a detailed route).

eco_chains (rounds in sessions of their own)
  Each round is now a session (ECO_ROUND=1, 2). Chained rebuffer cells are
  removed before and after setup repair, with a sizing-only pass after; nets
  over their Liberty slew or capacitance limit get an sg13g2_buf_8 at the
  driver (47 in round 1). Removing buffers stopped the incremental global
  route again (GRT-0703), so the block was globally routed afresh. Round 1:
  290 chained rebuffers removed, estimate -0.229 ns; extracted -1.489 ns,
  TNS -10.2 ns, hold -0.030 ns at the fast corner, 33 slew and 5 capacitance
  pins over. The worst paths moved to other gates driving the same channel:
  _108371_ (o21ai_1) at (1394.9, 506.5) drives write_data_q[9] of grid 0
  bank 1 at (1303.7, 748.4), 333 um of pin box, with 210 fF (3.1 ns slew):
  snapshot buffer 0 (y 599 to 718) lies between them, and the 60 um channel
  between the snapshot row and grid 0 carries the bank registers. The fresh
  global route detours a different set of nets each time.
  A round 2 of this script on the eco_hybrid_1 database (4 threads, test
  folder) read -4.375 ns: _105674_ (a221oi_1) in the output FIFO drove 361 fF
  after the new route (7.0 ns slew).

eco_long_wires (this stage script)
  The long-wire buffers also go on nets whose extracted slew passes 1.0 ns at
  a driver with less than 0.5 ns of setup slack (629 nets pass 1.0 ns after
  eco_chains round 1; 117 of them below 0.5 ns of slack), the global route
  ranks the worst tenth of the nets by slack first, and the hold margin is
  0.05 ns. Round 1: 274 long-wire buffers, repair_design 28 buffers in 47
  nets, setup repair 4 buffers and 37 resized (estimate +0.051 ns), hold 30
  buffers; global route overflow 0.
  Extracted after round 1: -1.102 ns, TNS -4.06 ns, hold +0.112 (slow) and
  +0.023 ns (fast); 20 slew and 6 capacitance pins over. The worst path ends
  at _107658_ (o21ai_1) at (1464.5, 517.9), south of snapshot buffer 0,
  driving write_data_q[23] of grid 0 bank 0 at (1461.1, 740.9) north of it:
  271 fF and 4.0 ns of slew after the route.
  Round 2: 19 long-wire buffers, repair_design 16 buffers in 40 nets, setup
  repair 10 resized (estimate +0.053 ns), hold 6 buffers; overflow 0; 0
  routing violations after three antenna passes. Extracted: setup -0.708 ns,
  TNS -1.61 ns over 10 endpoints; hold +0.123 ns (slow) and -0.049 ns (fast,
  two scan-data paths in the interpolator: g_step[1].half_shifted[0] to the
  SCD pin of g_step[1].half_denominator[1], with 0.40 ns of clock skew);
  17 slew and 5 capacitance pins over.

========================== ================= ================= =====================
run                        setup slow (ns)   TNS (ns)          hold fast (ns)
========================== ================= ================= =====================
routed (8_route.odb)       -2.546            -95.6             -0.018
route_grt_light ECO        -1.602            -63.8             +0.026 (sign-off)
eco_hybrid_1               -0.920            -6.23             +0.020
eco_chains round 1         -1.489            -10.2             -0.030
eco_chains round 2 (test)  -4.375            -17.4             -0.009
eco_long_wires round 1     -1.102            -4.06             +0.023
eco_long_wires round 2     -0.708            -1.61             -0.049
========================== ================= ================= =====================

Figures are the ECO stage's own extraction, done as sign-off extracts, at the
slow corner (setup) and the fast corner (hold).

Remaining setup paths after round 2
-----------------------------------

The worst path, with the stage's extraction at the slow corner (clock
latencies 2.293 ns at launch, 2.376 ns at capture)::

  u_scatter.grid_address[3]/Q (sdfrbpq_1)   95 fF  slew 0.607   3.045
  ...xnor2 chain, nor4_2
  eco_wire16734/X (buf_8, long-wire buffer)  107 fF              5.297
  fanout10157..10153 (buf_2, four levels)                        6.432
  _107832_/Y (o21ai_1)                      221 fF  slew 3.267  +2.564  9.139
  -> g_grid[0].g_bank[0].write_data_q[13]/D                     slack -0.708

Again a single gate that drives a wire which the new route made long, to the
bank register channel; it was not long on the input of the round. The next
nine endpoints lie between -0.185 and -0.004 ns: the interpolator's step 2
(-0.185), the BIST enable into snapshot buffer 0's write register (-0.163),
the peak unit's ring (-0.162), and four more below 0.1 ns.

Diagnosis
---------

Each round fixes the long wires that the previous route made, and the route
of the round then makes a few new ones: every signal wire is taken up and the
block is globally routed afresh, so any net can be detoured. The detours
gather at the channel of bank registers between the snapshot row and grid 0
(60 um high), which nets from the south reach only around the snapshot
macros. Round 2 brought the detoured set down from 47 and 274 nets to 19, and
the worst slack from -2.55 to -0.71 ns, but it also broke two hold paths by
up to 0.049 ns, which a third round would have to carry again.

The next run (below) added two rounds on incremental global routing.

Sign-off of the two-round run
-----------------------------

The finish stage, Liberty views and GDS followed round 2 (commit f0f25c1),
then one full ``signoff run`` with ``--record``: SIGNOFF FAIL, with slack,
clocks and electrical failing and every other check passing (DRC 0, LVS
clean). Sign-off read the stage's figures: setup -0.708 ns at slow (10
endpoints), hold -0.049 ns at fast in both modes (2 endpoints), 17 slew and
5 capacitance pins over at slow, and one clock pin at 152.4 ps against 150 ps
at typical. The 131 unbuffered ports of the previous delivery are buffered;
the pending row for them failed as empty and was removed. A run of slack,
clocks and electrical alone with the new pending list ended OPEN.

The own checks on the same database: scan shift 8 of 8 chains, four-state
reset 11 of 11, supply EM 95.7% of its limit, clock-trunk EM 39.6% of the
derated limit, IR with one grid's FFT 0.53%, loop 7 edges; all pass.
``make check-faults`` passed: each of the six planted faults failed its
check, the clock-trunk fault at 292.9% of the derated limit and the loop
fault at 9 edges.

Incremental rounds (eco_incremental)
------------------------------------

Rounds 3 and 4 (eco_incremental.tcl) repair as rounds 1 and 2 do, but open
an incremental global route (global_route -start_incremental) once the
extraction is loaded, and close it with -end_incremental after legalization:
only the nets that the round changes get new guides, and every other net is
detail-routed again along its old guides. A round also runs for a hold miss
at the fast corner, and each register clock pin over 0.200 ns of slew at
slow gets an sg13g2_buf_8 of its own ahead of the repair (sign-off's limit is
150 ps at typical; the worst pin read 232.2 ps at slow for 152.4 ps at
typical). Rounds 1 and 2 were rebuilt from the split scripts and read the
same figures as before (-1.102 ns, then -0.708 ns), and 9_eco_2.odb is
byte-identical to the two-round run's 9_eco.odb.

Test runs in a folder of their own, at 7 threads, without the clock-pin
buffers:

* round 3 on the two-round database: 34 long-wire buffers, repair_design 9
  buffers in 30 nets, setup repair 4 buffers and 13 resized (estimate +0.064
  ns), hold 26 buffers; 84 instances changed; two antenna passes; extracted
  setup +0.023 ns, hold +0.039 ns at fast; 2 slew and 3 capacitance pins over
  (snapshot buffer 1 A_ADDR[0] at 0.61 ns, three grid A_DOUT pins at 0.07 pF).
* round 4 on that: 5 long-wire buffers, extracted setup +0.049 ns, hold
  +0.043 ns, no slew or capacitance pin over. A sign-off run of slack,
  electrical and clocks on it (finish stage in the test folder) passed slack
  and electrical and failed only the clock-pin slew: 161.74 ps at
  read_data[1] of grid 0 bank 0, on a leaf net that the tree builder had
  clustered across the snapshot row (buffer at y 516 um, registers at y 357
  to 754, 219 to 236 fF of wire). That run gave the clock-pin buffers.

The stage run (8 threads, the committed scripts):

* round 3: 5 clock-pin buffers (read_data[1], [11], [26] and [29] of grid 0
  bank 0 and clear_address[7] of the peak unit, 0.206 to 0.232 ns at slow),
  34 long-wire buffers, repair_design 9 buffers in 30 nets, setup repair 4
  buffers and 13 resized (estimate +0.064 ns), hold 27 buffers; 90
  instances changed; antenna passes with 30 and 1 diodes. Extracted: setup
  +0.043 ns, hold +0.149 ns (slow) and +0.030 ns (fast); 2 slew pins
  (snapshot buffer 1 A_ADDR[0], 0.60 ns) and 3 capacitance pins (grid
  A_DOUT, 0.07 pF) over; no register clock pin over 0.200 ns.
* round 4: 7 long-wire buffers (the three A_DOUT nets among them),
  repair_design 3 buffers in 24 nets; the repair started at -0.262 ns on the
  estimates of the new nets and ended at +0.064 ns with 3 resized; hold 7
  buffers; 20 instances changed. Extracted: setup -0.127 ns, TNS -0.24 ns
  over 2 endpoints; hold +0.155 ns (slow) and +0.052 ns (fast); 2 slew pins
  over (B_DIN[25] and B_BIST_DIN[25] of grid 0 bank 2, 0.64 ns against 0.60
  ns); no capacitance pin over.

The worst path after round 4, at slow (the stage's extraction)::

  g_unit[0].diff_im[2]/CLK      clock latency 2.268 ns           2.268
  fanout13420/X (buf_2)          175 fF  slew 0.563               3.141
  fanout17100/X (buf_2)          187 fF  slew 0.490               5.261
  ...20 logic stages of the butterfly's real-part adder
  -> g_unit[0].real_partial[16]/D  capture latency 2.048 ns   slack -0.127

A butterfly path of 28 stages whose fan-out buffers of the repair drive 130 to
190 fF each, with 0.22 ns of clock skew against it. Round 4 saw it at -0.262
ns once its new nets were estimated, and its repair of +0.064 ns on
estimates came out 0.19 ns worse once routed: the margin of 0.05 ns on the
estimated nets is too small for nets of this length. The test run at 7
threads, with other buffers, ended this path above zero.

========================== ================= ================= =====================
run                        setup slow (ns)   TNS (ns)          hold fast (ns)
========================== ================= ================= =====================
test round 3 (7 threads)   +0.023            0.00              +0.039
test round 4 (7 threads)   +0.049            0.00              +0.043
eco_incremental round 3    +0.043            0.00              +0.030
eco_incremental round 4    -0.127            -0.24             +0.052
========================== ================= ================= =====================

Sign-off of the four-round run
------------------------------

The finish stage, Liberty views (one session a corner) and GDS followed round
4 (commit e77819c), then one full ``signoff run`` with ``--record``: SIGNOFF
FAIL. Slack failed on setup at slow (-0.127 ns, 2 of 18,451 endpoints, the
path above) and electrical on two slew pins at slow (B_DIN[25] and
B_BIST_DIN[25] of grid 0 bank 2, 0.642 ns against 0.595 ns). Hold passed at
every corner in both modes (+0.155, +0.098 and +0.052 ns at slow, typical and
fast), capacitance passed, and the worst register clock pin read 119.6 ps at
typical; the pending rows for hold, capacitance and clock-pin slew failed as
empty and were removed. DRC 0, LVS clean, and every other check passed. A
run of slack, electrical and clocks alone with the new pending list passed
clocks and left slack and electrical open, each on its pending row.

The own checks on the same database: scan shift 8 of 8 chains, four-state
reset 11 of 11, supply EM 95.5% of its limit, clock-trunk EM 34.8% of the
derated limit, IR with one grid's FFT 0.53%, loop 7 edges; all pass.
``make check-faults`` passed: each of the six planted faults failed its
check, the clock-trunk fault at 292.8% of the derated limit and the loop
fault at 9 edges.

Sizing round
------------

Diagnosis. Round 4's two misses were nets whose repair had been judged on
placement estimates: the worst path's fan-out buffers (fanout13420 and
fanout17100, sg13g2_buf_2) drive 175 and 187 fF of routed wire, and the
repair had seen far less. Any round that buffers judges its new nets on
estimates, so a fifth round of the same kind would meet the same error. A
cell swapped for a stronger one of the same function keeps its pins and its
nets, and OpenSTA keeps the extracted parasitics of those nets across the
swap: with round 4's extraction loaded and no estimates set up,
``replace_cell fanout13420 sg13g2_buf_8`` left the net's wire at 0.16 pF and
took the worst path from -0.127 to +0.246 ns. The repair can then be judged
on the routed wires.

Round 5 (flow/scripts/eco_sizing.tcl, 9_eco.odb to 9_eco_sized.odb) reads
round 4's extraction without estimates, opens the incremental global route
(without it, the first swap of repair_timing crashed the session with signal
11 in GlobalRouter::addDirtyNet), sizes up the drivers of slew and
capacitance misses one step at a time to 10% inside their limits, and runs
``repair_timing -setup -setup_margin 0.20 -sequence sizeup``. Unchanged
cells are locked in legalization; every signal wire is taken up and routed
again on the kept guides, with the antenna passes of rounds 3 and 4.

* Trial (4 threads, analysis only, margin 0.15 ns): 12 cells sized up,
  setup +0.150 ns on round 4's extraction; hold at fast unchanged at +0.052
  ns.
* eco_sizing run 1 (commit 3e22b05, on the database of commit e77819c):
  write_data_q[25] of grid 0 bank 2 sg13g2_sdfrbpq_1 to sdfrbpq_2 for the
  two slew pins, then 32 cells sized up by the repair (22 fan-out buffers
  buf_2 to buf_4 or buf_4 to buf_8, 4 registers to sdfrbpq_2, 6 gates);
  +0.200 ns on round 4's extraction. Legalization moved 22 cells, at most
  15.7 um. Detailed route clean after one antenna pass (7 nets). Own
  extraction: setup +0.137 ns at slow, hold +0.154 ns (slow) and +0.056 ns
  (fast), no slew pin over; one capacitance pin over (A_DOUT[2] of snapshot
  buffer 0, 66.2 fF against 64 fF).
* Sign-off of run 1 (full run with ``--record``): SIGNOFF FAIL on slack and
  electrical, only through the two pending rows, which failed as empty
  (setup and slew now pass), and through capacitance at slow in both modes,
  A_DOUT[2] of snapshot buffer 0 at 66.17 fF against 64 fF (59.54 fF at
  typical). Setup +0.137 / +1.801 / +2.614 ns at slow, typical and fast;
  hold +0.154 / +0.099 / +0.056 ns; shift setup +2.986 ns at slow (recovery),
  hold +0.056 ns at fast; worst slew pin B_BIST_DIN[23] of grid 0 bank 1 at
  0.5871 ns against 0.5952 ns; clock-pin slew 123.3 ps at typical; IR 0.31%;
  power 106.3 mW; DRC, LVS and every other check passed.

The new route moved SRAM pins' loads by more than 10%: A_DOUT[2] of snapshot
buffer 0 was under 64 fF on round 4's extraction and read 66.2 fF after run
1, and B_DIN[23] of grid 0 bank 1 went from under 0.536 ns to 0.587 ns. The
SRAMs' limits at slow (0.5952 ns on inputs, 0.064 pF on the data outputs)
are the tightest in the block. The round therefore treats a macro pin within
20% of these limits as over them: the driver of an input is sized up, and an
output gets an sg13g2_buf_4 at the pin. The read paths through SRAM outputs
had at least 0.63 ns of setup slack on run 1's extraction.

* eco_sizing run 2 (the margins above): 1 driver sized up for the two slew
  pins, then 23 drivers of SRAM inputs (22 registers to sg13g2_sdfrbpq_2 and
  fanout13531 for A_BIST_EN of snapshot buffer 0, 0.831 ns) and 14 SRAM
  outputs buffered, then the same 32 cells sized up by the repair as in run 1
  (+0.200 ns on round 4's extraction); 70 instances changed, 29 moved in
  legalization.
  Detailed route clean after one antenna pass (7 nets). Own extraction:
  setup +0.095 ns at slow, hold +0.159 ns (slow) and +0.056 ns (fast), no
  slew or capacitance pin over. The worst path moved to butterfly 1
  (w_im_add[4] to imag_partial[30], 0.39 ns of clock skew against it); the
  repair had judged it at +0.200 ns on round 4's extraction, so the new
  route cost it 0.105 ns.

========================== ================= ================= =====================
run                        setup slow (ns)   TNS (ns)          hold fast (ns)
========================== ================= ================= =====================
eco_incremental round 4    -0.127            -0.24             +0.052
eco_sizing run 1           +0.137            0.00              +0.056
eco_sizing run 2           +0.095            0.00              +0.056
========================== ================= ================= =====================

Sign-off of the five-round run
------------------------------

With both pending rows removed (nothing failed under them after run 1), the
finish stage, Liberty views and GDS followed run 2, then one full ``signoff
run`` with ``--record``: SIGNOFF PASS, 30 checks passed; frozen, rebuilt,
levels and record not applicable. Setup +0.095 / +1.781 / +2.602 ns at slow,
typical and fast (shift mode +5.237 ns at slow); hold +0.159 / +0.101 /
+0.056 ns (both modes); no slew, capacitance or fanout pin over at any
corner (worst slew at slow A_DIN[16] of snapshot buffer 0, 0.521 ns against
0.595 ns; worst capacitance at slow the scan output register
u_interp.split_valid, 297.2 fF against 300 fF); register clock-pin slew
126.2 ps at typical; clk_core insertion 2.09 ns, skew 0.670 ns, port skew
0.218 ns; IR drop 0.31%; power 106.3 mW; utilization 60.0%; DRC 0 and LVS
clean (main rules; the kit's extra rules and density not run).

Antenna round
-------------

A sixth round (eco_antenna.tcl) starts from 9_eco_sized.odb with round 5's
extraction. It puts an sg13g2_antennanp on each of the seven nets that the
strict antenna probe marked on the GDS of commit bba02ec (*Antenna probe with a stricter deck*),
beside the marked gate. It also sizes for margin, because each new route
has moved slack and SRAM pin loads: setup repair by sizing up to 0.25 ns,
one size up for single-drive cells (suffix _1, 300 fF limit) that carry 270
to 300 fF, and an sg13g2_buf_4 at each SRAM output within 20% of its 64 fF
limit. A resized cell whose pins have less than 0.05 ns of hold slack gets
its old cell back. Every signal wire is then routed again, as in round 5.

* Trials, stopped before routing. The load rule first took every driver
  over 270 fF, also buffers whose own limits are 0.6 to 4.8 pF, and sized up
  about 40 of them (sg13g2_buf_8 to sg13g2_buf_16 on 400 to 530 fF). Setup
  on the extraction rose only to +0.151 ns, since the larger buffers loaded
  their drivers, and hold at fast fell from +0.056 to +0.030 ns. The rule
  now takes single-drive cells only, and the hold guard was added.
* Run 1 (without SRAM output buffers): 19 cells sized by the repair, 6
  registers to sg13g2_sdfrbpq_2 for load (u_interp.split_valid at 297.2
  fF, entry_valid, two denominator_in bits, two bank read_data bits), +0.251
  ns on round 5's extraction, no cell given back. After the route: setup
  +0.175 ns at slow, hold +0.052 ns at fast, and one capacitance pin over,
  A_DOUT[14] of grid 0 bank 2 at 69.3 fF against 64 fF. It read 56.5 fF on
  round 5's extraction, so round 5's route had already moved it past its
  20% margin; its buffer stands 290 um away.
* Run 2 (the committed script): six SRAM outputs buffered (A_DOUT[14] of grid
  0 bank 2, A_DOUT[24] of snapshot buffer 0, A_DOUT[1] of grid 1 bank 2,
  A_DOUT[7], [20] and [22] of grid 1 bank 1), then the same sizing as run 1
  (+0.251 ns, hold +0.056 ns on the extraction); 38 instances changed or
  new, 15 moved in legalization. The seven diodes landed next to their
  gates (the four of grid 0 bank 2 in the row below the macro, within 1 um
  of their pins in x). Detailed route clean after one antenna pass (4
  nets), 4,466,264 um of wire. Own extraction: setup +0.199 ns at slow,
  hold +0.154 ns (slow) and +0.050 ns (fast), no slew or capacitance pin
  over.

========================== ================= ================= =====================
run                        setup slow (ns)   TNS (ns)          hold fast (ns)
========================== ================= ================= =====================
eco_sizing run 2           +0.095            0.00              +0.056
eco_antenna run 1          +0.175            0.00              +0.052
eco_antenna run 2          +0.199            0.00              +0.050
========================== ================= ================= =====================

Sign-off of the six-round run
-----------------------------

The finish stage, Liberty views and GDS followed run 2, then one full
``signoff run`` with ``--record`` on commit aaedc8d: SIGNOFF PASS, 30 checks
passed; frozen, rebuilt, levels and record not applicable. Setup +0.199 /
+1.817 / +2.623 ns at slow, typical and fast (shift mode +2.958 ns at slow);
hold +0.154 / +0.098 / +0.050 ns (both modes); no slew, capacitance or
fanout pin over at any corner (worst slew at slow A_DIN[11] of snapshot
buffer 1, 0.515 ns against 0.595 ns; worst capacitance at slow A_DOUT[11] of
grid 1 bank 1, 55.5 fF against 64 fF); register clock-pin slew 123.5 ps at
typical; clk_core insertion 2.09 ns, skew 0.68 ns, port skew 0.22 ns; IR
drop 0.31%; power 106.3 mW; utilization 60.0%; DRC 0 and LVS clean (main
rules). The worst setup path is butterfly 0's w_re_add[0] to
imag_partial[26], with 0.22 ns of clock skew against it; the worst hold
path is a scan path at fast, write_data_q[9] of grid 0 bank 1 to an
interpolator register's SCD pin.

The own checks on the same database passed: scan shift 8 of 8 chains, 11 of
11 control outputs known after reset, supply EM 95.5% and clock-trunk EM
33.8% of their limits, IR with one grid's FFT 0.53%, loop 7 edges. Each
planted fault of ``make check-faults`` failed its check with its own verdict
(supply segment 425.2% and clock trunk 292.7% of their limits, 9 loop
edges).

A second run with ``--release`` on the same database gave SIGNOFF PASS with
31 checks passed, the figures within 2% of runs/signoff.csv.

Antenna margin
--------------

Round 6 named seven pins from the GDS of an earlier commit, which a clean
run cannot rely on, since every route moves which nets come near the limit.
The round now finds its diode sites by query on the database that it loads.
OpenROAD's own antenna check reads the SRAM input nets well inside the
limit (on B_ADDR[0] of grid 0 bank 2, the worst site of the withdrawn probe,
a cumulative ratio of 171.7 against 200 on Metal4), so its repair never
touches them. Two ways of asking it for margin were tried first, on
databases of commit aaedc8d:

* ``repair_antennas -ratio_margin 30`` on the routed round-6 database:
  ``[INFO GRT-0012] Found 0 antenna violations.`` No diode was added, so the
  margin does not reach the cumulative ratio that marks these nets.
* The same repair on the guides of round 6's incremental global route
  inserted 62 diodes and then stopped with ``[ERROR GRT-0183] Net net5025:
  heap underflow during 3D maze routing.``

The rule in the committed round therefore works on the nets themselves.
Every SRAM input whose net spans 150 um or more (half perimeter of its
pins) gets an sg13g2_antennanp at the pin, one for each net and macro,
unless a diode already stands within 20 um. The nets that the probe had
marked spanned 190 to 228 um. On the round-5 database of commit aaedc8d the
rule placed 311 diodes; legalization, with every other cell locked, moved 15
cells, and the sizing of the round came out as before (+0.251 ns on round
5's extraction). A preview of the full round on that database routed clean
after one antenna pass (19 diodes from the repair) and read setup +0.191 ns
at slow and hold +0.057 ns at fast on its own extraction, and its sign-off
passed every check but record (*Clean run of make signoff*). The
judge of antennas stays sign-off's antenna check, which runs the kit's deck.
