Clean run of make signoff
=========================

The specification signs the block off when one ``make signoff`` from a clean
checkout gives SIGNOFF PASS and the own checks pass. The sign-off of commit
aaedc8d passed on a database built in several separate runs from saved
databases, so this run rebuilds the block from nothing at one commit.

Set-up
------

The run started at commit 69e7131 with build/ a link to an empty folder:

.. code-block:: text

   make signoff NUM_CORES=10

That commit fixes the outline and the taps as figures, runs every stage on a
fixed thread count (8, placement 4) and lets the last ECO round find its diode
sites by query instead of naming pins from an earlier GDS. Synthesis to ECO
round 4 ran at 69e7131. The run was cut off during round 5, when every
process on the machine was ended. The same command was started again at af67726, found
every stage up to round 4 up to date and went on from round 5. The sign-off
run started at af67726. Its sub-make for the own checks started at 8286fd4 and
so included the BIST check with a faulty macro, added in 5aa4f2e. At 8286fd4
every file that a step of the run read has the content that
the step used. Git shows no change under flow/scripts, flow/constraints,
flow/config.mk, flow/stages.mk or rtl/ since 69e7131, and none in design.json,
tb/, signoff/ or the fault patch since af67726. The stages depend on content
stamps of their sources, so none was rebuilt when the run went on. The run is
therefore the ``make signoff`` of commit 8286fd4, and its figures are quoted as
such.

Stages compared with aaedc8d
----------------------------

Each database was compared byte for byte with the same stage of the build of
commit aaedc8d.

=================== ========== ============================================
stage               time       against aaedc8d
=================== ========== ============================================
synthesis           2 min      1_2_yosys.v and 1_synth.odb identical
floorplan, scan     1 min      identical; 51.6% utilization on the requested core
power grid          0.2 min    identical
placement           3 min      identical
clock tree          6 min      identical; setup -0.038 ns, hold +0.096 ns at slow
global route        15 min     identical; setup -0.642 ns, TNS -27.24 ns
detailed route      50 min     identical; 0 DRC markers, 0 antenna nets
ECO round 1         75 min     identical; setup -1.102 ns, hold +0.023 ns
ECO round 2         70 min     identical; setup -0.708 ns, hold -0.049 ns
ECO round 3         60 min     identical; setup +0.043 ns, hold +0.030 ns
ECO round 4         60 min     identical; setup -0.127 ns, hold +0.052 ns
ECO round 5         30 min     identical; setup +0.095 ns, hold +0.056 ns
ECO round 6         31 min     identical to the preview below; setup
                               +0.191 ns, hold +0.057 ns
finish, views, GDS  5 min      netlist, DEF, LEF and Liberty identical to
                               the preview's
=================== ========== ============================================

Synthesis gave 45,673 logic cells and 8,695 flip-flops, as before. The
floorplan stage printed:

.. code-block:: text

   FLOORPLAN cells 829335 um2, macros 897237 um2, core 3689.28 x 907.20 um, die 3709.28 x 927.20 um, utilization 51.6%

The detailed route repeated the earlier one to the line: its log matches that
of aaedc8d in every antenna, diode and violation count. So the routed
database of aaedc8d was in fact made by the committed scripts at these thread
counts, and the stages up to routing repeat exactly. ECO round 1, which
extracts the routed database, repairs on the extraction and routes the whole
block again, also came out byte-identical (274 long-wire buffers, 548
instances changed, setup -1.102 ns and 26 slew or capacitance pins over on
its own extraction, as in eco_long_wires_round1). Round 2 followed it to
the byte as well (19 more long-wire buffers, setup -0.708 ns and hold -0.049
ns at fast on its own extraction, as in eco_long_wires_round2), and so did
round 3 on its incremental global route (34 long-wire buffers, setup +0.043
ns and hold +0.030 ns, 2 slew and 3 capacitance pins over), and round 4
(setup -0.127 ns, hold +0.052 ns).

Sign-off
--------

Round 5 reached the round-5 database of aaedc8d byte for byte, and round 6
reached the database of the preview below byte for byte. The netlist, DEF, LEF
and Liberty views of the finish stage were identical to the preview's, and the
GDS differed only in its time stamp (KLayout's layout compare found no
difference). ``signoff run --record`` then gave:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 235 s
   PASS  slack        39 of 39 items passed, 287 s
   PASS  electrical   19 of 19 items passed, 279 s
   PASS  gatesim      24 of 24 items passed, 751 s
   PASS  ir           2 of 2 items passed, 889 s
   PASS  lvs          12 of 12 items passed, 1053 s
   PASS  drc          3 of 3 items passed, 1104 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS loddon_ase: 30 passed; not applicable: frozen, rebuilt, levels, record

The own checks, on the same database and sign-off output:

.. code-block:: text

   PASS scan_shift: 8 of 8 chains shift exactly their length over 1481 cycles, no SRAM enable during shift on 11 macros
   PASS xprop_reset: 11 of 11 control outputs known for 1000 clk_core cycles after both resets
   PASS em_supply: 96.4% of the supply limit at 1.25 x peak on the worst layer
   PASS em_clock: 133 trunk nets, worst 34.4% of the derated limit (61.4% of 0.28 x LEF)
   PASS ir_fft_rows: 0.53% worst drop with one grid's FFT, limit 1.6%
   PASS loop_latency: loop_edges 7, limit 8
   PASS bist_fault: grid0_bank1 named alone in STATUS (BIST_FAIL_MACRO = 0x002)
   PASS bist_fault: grid1_bank2 named alone in STATUS (BIST_FAIL_MACRO = 0x040)

The last two lines came twice, once on the RTL and once on the final netlist.
``make signoff`` ended without an error. The stages, sign-off and checks took about
7 hours and 25 minutes in all, of which the six ECO rounds took 5 and a half.

Compared with aaedc8d
---------------------

Only the last ECO round changed, so the figures moved only through it. Its 311
diodes, its sizing and the cells that they pushed aside cost 8 ps of setup at
slow and gave 7 ps of hold at fast.

========================== ====================== ======================
figure (sign-off)          aaedc8d                clean run, 8286fd4
========================== ====================== ======================
diodes at SRAM inputs      7 (named pins)         311 (by net span)
setup slow / typ / fast    +0.199 / +1.817 /      +0.191 / +1.780 /
                           +2.623 ns              +2.600 ns
setup, shift, slow         +2.958 ns              +2.922 ns
hold slow / typ / fast     +0.154 / +0.098 /      +0.160 / +0.104 /
                           +0.050 ns              +0.057 ns
power                      106.3 mW               107.7 mW
IR drop                    0.31%                  0.32%
clk_core latency, skew     2.086 ns, 0.68 ns      2.089 ns, 0.70 ns
register clock-pin slew    123.5 ps               125.1 ps
port skew                  0.225 ns               0.224 ns
cell area, utilization     1,103,206 um2, 60.0%   1,104,942 um2, 60.1%
supply EM, clock EM        95.5%, 33.8%           96.4%, 34.4%
DRC, LVS, antenna          pass                   pass
========================== ====================== ======================

The worst paths of each corner, from sign-off's reports:

========== ======== ============ ======= =============================================================
mode       corner   check        slack   path
========== ======== ============ ======= =============================================================
func       slow     setup        +0.191  u_det_out.read_pointer[1] to m_det_data[34]
func       slow     hold         +0.160  snapshot buffer 0 write_data_q[18] to its macro
func       typ      setup        +1.780  input s_axis_tvalid to u_rx.rx_tuser[17]
func       typ      hold         +0.104  snapshot buffer 0 write_data_q[18] to its macro
func       fast     setup        +2.600  input s_axis_tvalid to u_rx.rx_tuser[17]
func       fast     hold         +0.057  u_agent.cfg_threshold[4] to u_peak.held_first[365]
shift      slow     setup        +2.922  input rst_core_n to u_bist.address[1]
shift      slow     hold         +0.173  u_det_out entry 3 data[44] to u_interp step 7 half_az[4]
shift      typ      setup        +4.576  input rst_core_n to u_bist.address[7]
shift      typ      hold         +0.107  u_det_out entry 3 data[44] to u_interp step 7 half_az[4]
shift      fast     setup        +5.514  input rst_core_n to u_bist.address[7]
shift      fast     hold         +0.057  u_agent.cfg_threshold[4] to u_peak.held_first[365]
========== ======== ============ ======= =============================================================

Preview of the last round
-------------------------

Before the clean run reached round 6, we ran the new round, finish, GDS and a
full ``signoff run`` on a copy of the round-5 database of aaedc8d (scripts of
commit 0a28303, 8 threads, outside the build folder). Its
databases turned out identical to the clean run's, and its sign-off figures
equal those above. It failed only record, on two figures that the shorter
bench had moved (bench_steady_from_ns 151,861 against 167,861 recorded, and
bench_steady_to_ns), which the clean run's ``--record`` then wrote. The
round's own log, on the ECO stage's own extraction:

.. code-block:: text

   ECO round 6: 311 antenna diodes at SRAM inputs whose nets span 150.0 um or more
   ECO round 6: 342 instances resized or new, 15 instances moved
   [INFO ANT-0002] Found 9 net violations.
   [INFO GRT-0015] Inserted 19 diodes.
   [INFO ANT-0002] Found 0 net violations.
   slow   setup    0.191 ns  hold    0.160 ns  setup tns      0.000 ns
   fast   setup    2.510 ns  hold    0.057 ns  setup tns      0.000 ns

Not run here
------------

Four runs on this build followed, each with its own record: the release run
(*Release run*), the planted faults of the own checks (*Planted faults of the
own checks*), the hand-off collection and the read-back of its views (*Hand-off
views read back at the ports*), and DRC with the kit's extra rules (*DRC with
the kit's extra rules*). Density was not run, and the block has no fill.
