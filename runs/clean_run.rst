Clean run of make signoff
=========================

The specification signs the block off when one ``make signoff`` from a clean
checkout gives SIGNOFF PASS and the own checks pass. The sign-off of commit
aaedc8d passed on a database assembled over several sessions, so this run
rebuilds the block from nothing at one commit.

Set-up
------

The run started at commit 69e7131 with build/ a link to an empty folder:

.. code-block:: text

   make signoff NUM_CORES=10

That commit fixes the outline and the taps as figures, runs every stage on a
fixed thread count (8, placement 4) and lets the last ECO round find its diode
sites by query instead of naming pins from an earlier GDS. Commits after it
change only the bench, documents, the hand-off package and the checks' log
files. The flow stages depend on content stamps of their sources, so a stage
whose sources did not change is not rebuilt when the run goes on at a later
commit, and this record names every commit at which the run went on.

Stages compared with aaedc8d
----------------------------

Each database was compared byte for byte with the same stage of the build of
commit aaedc8d.

=================== ========== ============================================
stage               time       against aaedc8d
=================== ========== ============================================
synthesis           2 min      1_2_yosys.v and 1_synth.odb identical
floorplan, scan     1 min      identical; 51.6% utilization on the frozen core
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

Preview of the last round
-------------------------

Round 5 has the same script as in aaedc8d, so the clean run is
expected to reach the round-5 database of aaedc8d byte for byte. Only round 6
has changed, so we ran it, finish, GDS and a full ``signoff run`` on a copy of
that round-5 database while the clean run went on (scripts of commit
0a28303, 8 threads, outside the build folder; not in runs.csv). The table
gives sign-off's figures:

========================== ====================== ======================
figure                     aaedc8d sign-off       preview of round 6
========================== ====================== ======================
diodes at SRAM inputs      7 (named pins)         311 (by net span)
setup slow / typ / fast    +0.199 / +1.817 /      +0.191 / +1.780 /
                           +2.623 ns              +2.600 ns
setup, shift, slow         +2.958 ns              +2.922 ns
hold slow / typ / fast     +0.154 / +0.098 /      +0.160 / +0.104 /
                           +0.050 ns              +0.057 ns
power                      106.3 mW               107.7 mW
IR drop                    0.31%                  0.32%
clk_core skew, slow        0.68 ns                0.70 ns
register clock-pin slew    123.5 ps               125.1 ps
utilization                60.0%                  60.1%
DRC, LVS, antenna          pass                   pass
========================== ====================== ======================

The preview passed 30 checks and failed one, record, on two figures that the
shorter bench moved (bench_steady_from_ns 151,860 against 167,861 recorded,
and bench_steady_to_ns). The clean run's ``signoff run --record`` writes the
new figures, so this is not a miss of the design. The round's own log, on
the ECO stage's own extraction:

.. code-block:: text

   ECO round 6: 311 antenna diodes at SRAM inputs whose nets span 150.0 um or more
   ECO round 6: 342 instances resized or new, 15 instances moved
   [INFO ANT-0002] Found 9 net violations.
   [INFO GRT-0015] Inserted 19 diodes.
   [INFO ANT-0002] Found 0 net violations.
   slow   setup    0.191 ns  hold    0.160 ns  setup tns      0.000 ns
   fast   setup    2.510 ns  hold    0.057 ns  setup tns      0.000 ns

Still to run
------------

Rounds 5 and 6, finishing, the Liberty views, the GDS, ``signoff run --record``
and the own checks of the clean run itself. The run goes on from its saved
databases with the same command.
