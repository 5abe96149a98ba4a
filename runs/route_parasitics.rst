Routed timing against sign-off's parasitics
===========================================

The final run at commit 010702d read -0.61 ns of setup at global route, -1.56 ns
in the finish stage's own extraction and -2.23 ns at sign-off. This pass rebuilt
the block from the frozen RTL (synthesis to placement unchanged, placed WNS
-0.14 ns on 4 threads) and looked for the cause of both steps.

Cause
-----

Sign-off extracts with the kit's rules (the same file as the flow's), gives each
cut the technology LEF's resistance and scales the capacitance by 1.12 at the
slow corner (max RC) and 0.88 at the fast one (min RC), the spread of the kit's
other rule sets. The flow differed in two ways:

* The platform's estimates give every cut 2 ohm, against 20 ohm for Via1 to
  Via4, 4 ohm for TopVia1 and 2.2 ohm for TopVia2 in the LEF.
* The finish and ECO stages extracted at nominal capacitance and read one SPEF
  for both corners.

flow/scripts/parasitics.tcl now sets the LEF's via resistance for the
estimates of the clock tree, global route, ECO and finish stages, and extracts
as sign-off does: one nominal SPEF, read at the slow corner with its
capacitance unit scaled by 1.12 and at the fast one by 0.88.

On the routed database of this pass (run route_grt_light below), the worst
paths all end in one weak gate that drives a long wire to a bank's or a
snapshot buffer's write or read-address register::

  _087945_/Y (nand2_2)  fanout 2  0.674 pF  slew 3.292 ns  2.157 ns
  _108378_/Y (o21ai_1)  fanout 1  0.185 pF  slew 2.745 ns  2.214 ns
      -> u_engine.g_grid[0].g_bank[1].u_bank.write_data_q[8]/D   slack -2.546 ns

The same nets read 0.23, 0.07 and 0.07 pF on placement estimates, against
0.67, 0.18 and 0.22 pF extracted at the slow corner. Over a sample of 639
signal nets (every 97th) the extracted wire capacitance was 1.20 times the
placement estimate in all, and 1.28 times on nets above 50 fF, so these long
nets are outliers: their routes are far longer than their pin boxes.

Runs
----

Two routes went side by side from the same placement, on 8 and 6 threads:

* route_grt_light: the committed clock tree stage (slew margin 10%, no setup
  margin) with the LEF's via resistance, global route with slew, capacitance
  and hold repair only, detailed route, then the ECO stage.
* route_cts_margin: the same, but the clock tree stage repaired slew 40%
  under the limit and setup with 0.3 ns of margin, and its ECO stage also gave
  every wire over 600 um a repeater (repair_design -max_wire_length 600).

=================================== ============ ============== ============== ==============
run                                 clock tree   global route   routed         after ECO
=================================== ============ ============== ============== ==============
final_010702d (old estimates)       -0.024       -0.614         -2.226 (so)
route_grt_light                     -0.038       -0.642 / -27.2 -2.546 / -95.6 -1.602 / -63.8
route_cts_margin                    +0.117       -0.555 / -8.0  -2.359 / -73.1 -1.951 / -515.5
=================================== ============ ============== ============== ==============

Setup WNS / TNS at the slow corner in ns. Routed and ECO figures are the ECO
stage's own extraction, done as sign-off extracts; (so) is sign-off. On
route_grt_light, sign-off read the same -1.602 ns as the ECO stage.

The ECO stage of route_grt_light resized 226 cells, inserted 48 buffers in
106 nets for slew, capacitance and fanout, added 19 hold buffers, and routed
the block again (0 violations, 0 antenna nets after two antenna rounds). Its
setup repair could not buffer the long nets (RSZ-0075, makeBufferedNet failed
on _087945_/Y and others) and ended at -0.919 ns on its estimates; the
extraction after the new route read -1.602 ns, with the worst path now inside
the peak unit (u_peak.ring[1] to u_peak.tap_right_mid[16]).

The clock tree margins of route_cts_margin bought 0.19 ns and two thirds of
the TNS at the routed stage. Its ECO inserted 849 repeaters in 721 nets (671
long wires) and read -0.643 ns on its estimates before the new route, but
-1.951 ns and -515 ns of TNS after it. The two changes were made together, so
the run does not tell which one lost the TNS; the 849 repeaters, placed on
estimates and legalized among locked cells, are the first suspect. Both
changes were taken out again, and route_grt_light is the delivered database.

Global-route repair
-------------------

Setup repair on the global routes was tried first (repair_design with slew 40%
under the limit, then repair_timing with 0.15 ns of margin). repair_design took
26 minutes for 187 nets, both inside and outside the router's incremental mode,
and repair_timing had not finished its first pass after another 30 minutes, so
the run was stopped. Global route keeps slew, capacitance and hold repair only,
and setup margin moved to the clock tree stage.

Butterfly placement
-------------------

Global placement was followed step by step on the same netlist (median x of the
butterfly registers; the centre column is at x = 1,855 um):

=============================================== =============
step                                            butterflies
=============================================== =============
initial placement (quadratic)                   1,733 um
after Nesterov spreading                        2,946 um
FFT cells moved to the centre, spread again     2,821 um
=============================================== =============

In the quadratic placement every unit sits at the centre. Spreading then
pushes the peak unit (16,077 cells labelled from its registers) to the west end
and the FFT unit (22,199 cells) to the east. Moving the FFT's cells to the
centre and spreading again from there brought them back east, so the
butterflies' position is the placer's equilibrium at this density, not a
start-up accident. The placement is kept as it is.

Sign-off of the delivered database
----------------------------------

``signoff run signoff/loddon_ase.toml -D build=build/flowB -j 14 --record`` on
the route_grt_light database, commit f871f6d: SIGNOFF FAIL, 28 checks passed,
slack failed, electrical open. Setup -1.602 ns at slow (103 of 18,451
endpoints, TNS -63.8 ns), hold +0.026 ns at fast; 30 slew and 8 capacitance
pins over; 131 ports without a buffer; DRC and LVS clean. The worst path::

  fanout10367/X (buf_8)                  173 fF                 7.088
  fanout16463/X (buf_1)   fanout 9       316 fF  slew 1.986  +1.519   8.607
  u_engine.u_peak.tap_right_mid[16]/D                        10.312  slack -1.602

fanout16463 is an sg13g2_buf_1 that the ECO stage's repair_design inserted:
placement bars that cell and the ECO stage does not. The own checks on the
same database and output: scan shift 8 of 8 chains, four-state reset 11 of 11,
supply EM 95.4% of its limit, clock-trunk EM 41.9%, IR with one grid's FFT
0.52%, loop 7 edges, all passing. The planted-fault run (make check-faults)
stopped at its first fault: the hold repair of the ECO stage had put a delay
cell on scan_in[3], which the fault planter of scripts/scan_shift.py did not
follow ("chain 3 has 0 flops"). The planter now also follows delay cells,
and the run was repeated on the same database: the broken chain, the SRAM
enable in shift, the flop without reset and the planted supply segment
(425.2% of the limit, on TopMetal1) each failed with their own verdict. The
clock-trunk fault did not: scripts/em_clock.py stopped on "unparsed fault line
'capacitance clk_core_hub 3.0'", so the fault file and the script disagree and
that check has not been seen to fail on a planted trunk on this database. It
stays on the pending list. The sixth fault (loop) was not reached.

Not run yet: sg13g2_buf_1 barred in the ECO stage, port buffers at
placement, a second ECO round.
