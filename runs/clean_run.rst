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
clock tree          6 min      identical; setup -0.038 ns, hold +0.096 ns
global route        15 min     identical; setup -0.642 ns, TNS -27.24 ns
detailed route      50 min     identical; 0 DRC markers, 0 antenna nets
=================== ========== ============================================

Synthesis gave 45,673 logic cells and 8,695 flip-flops, as before. The
floorplan stage printed:

.. code-block:: text

   FLOORPLAN cells 829335 um2, macros 897237 um2, core 3689.28 x 907.20 um, die 3709.28 x 927.20 um, utilization 51.6%

The detailed route repeated the earlier one to the line: its log matches that
of aaedc8d in every antenna, diode and violation count. So the routed
database of aaedc8d was in fact made by the committed scripts at these thread
counts, and the stages up to routing repeat exactly.
