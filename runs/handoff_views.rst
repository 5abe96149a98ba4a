Hand-off views read back at the ports
=====================================

We read the block's LEF abstract and its three Liberty views back into
OpenROAD under a top that instantiates ``loddon_ase`` alone, and timed every
port against the port budgets of the limits file at each corner. The views and
the database are those of commit aaedc8d, whose final sign-off passed
(10_final.odb sha256 8685b776...). The read-back is
``scripts/view_readback.py``, which ``make view-readback`` starts. It writes
the top netlist and its constraints into its output folder and runs
``scripts/view_readback.tcl`` once for each corner and way of applying the
budgets. The aaedc8d figures below came from an earlier session script that
was not committed, and the committed one repeats the release 1.0 figures of
section "Committed script on the release views". The last section reads back
the views of release 1.1, a new layout, which the integration notes now give.

The flat figures come from ``scripts/port_slack.tcl``, which ``make
handoff-collect`` runs on 10_final.odb with the mode's constraints as sign-off
reads them, one session per corner. The flow's three SPEF files of that build
are identical to sign-off's own extraction apart from the date line. Where
sign-off names a port, the figures agree. s_axis_tvalid is the worst setup
endpoint at typical and fast (+1.817 and +2.623 ns in both), and
m_det_data[11] the worst output hold at slow (+0.387 ns).

Commands
--------

.. code-block:: text

   make handoff-collect BUILD=<build of aaedc8d> CHECKS=<its checks> SIGNOFF_OUT=<its sign-off run> \
     HANDOFF=<folder> NUM_CORES=4
   make view-readback HANDOFF=<folder of the views> SIGNOFF_OUT=<their sign-off run>

The target writes to build/checks/view_readback_<name of the sign-off run>,
and ``VIEW_PREVIOUS=<earlier output folder>`` adds a comparison of every slack
with an earlier read-back. It derives the limits file from the name of the
sign-off run, so an ECO's views are read with that ECO's own limits.

Each session reads the kit's technology and cell LEF, ``loddon_ase.lef``, the
cell Liberty of the corner and ``loddon_ase_<corner>.lib``. The script takes
the block's pins from the LEF and from each Liberty view, and the clock of
every port from the related pin of its arcs in the view. The constraints then
come from three places:

- The limits file gives the clocks at 7.14 and 20 ns, setup uncertainty 0.2
  and 0.6 ns, hold uncertainty 0.05 ns, a driving sg13g2_buf_4 on every input,
  20 fF on every output and the budgets. Input and output delays are 2.9 and
  3.2 ns on the clk_core ports and 10 ns each way on the clk_reg ports, with
  minimum delays of 0. The scan ports have no budget of their own there, so
  each takes that of its clock's other ports, as in the function-mode SDC
  (chains 0 to 6 on clk_core, chain 7 on clk_reg).
- The constraints as sign-off held them at the corner give the ports held by
  case analysis (test_mode and scan_en at 0) and the ports bounded by
  set_max_delay alone (the resets). The resets get the limits' 7.0 ns with
  -ignore_clock_latency and no hold check.
- The sign-off run's report gives the mean clock arrivals.

Each port's ``slack_max`` and ``slack_min`` is then written out. The script
fails when a view cannot be read, when a pin of the LEF is missing from a
Liberty view or the other way round, when a port has no slack, or when a
port's slack with the mean budgets is negative.

We applied the budgets in three ways:

- Mean: propagated clocks, with each budget moved by the mean clock arrival at
  the port registers that sign-off reports (clk_core 2.086, 1.312 and 0.881 ns,
  clk_reg 0.914, 0.566 and 0.370 ns at slow, typical and fast). This is how
  the integration notes define the budgets.
- Edge: propagated clocks, with the budgets counted from the clock edge at the
  block's pin.
- Ideal: ideal clocks, with the budgets counted from the edge.

Tool output
-----------

The abstract reads as one block cell with 224 signal pins. VDD and VSS each
have five TopMetal1 shapes, and the obstructions cover Metal1 to TopMetal1.

.. code-block:: text

   [INFO ODB-0227] LEF file: .../loddon_ase.lef, created 1 library cells

The flat sign-off at typical launches the input budget from the reference
register's late clock arrival:

.. code-block:: text

                    0.0574    0.0050    1.3779 ^ u_agent.cfg_threshold[15]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
                              2.9000    4.2779 ^ input external delay
   ...
                                        1.8170   slack (MET)

The view at slow, mean budgets, propagated clock:

.. code-block:: text

      4.9859    4.9859 ^ input external delay
      0.0074    4.9933 ^ s_axis_tvalid (in)
   ...
     -1.2721    5.7029   library setup time
                0.7096   slack (MET)

The same view with an ideal clock and the budgets from the edge, where the
timer takes the block's minimum clock tree path off the capture side:

.. code-block:: text

     -1.1225    5.8175   macro clock tree delay
     -1.2721    4.5455   library setup time
                1.6381   slack (MET)

Results
-------

Worst slack of each port group in function mode (ns), flat sign-off against
the views with the mean budgets, and the range of the per-port difference
(view minus flat):

============== ====== ================== ================== ================== ===============
ports          check  slow               typical            fast               verdict
============== ====== ================== ================== ================== ===============
clk_core in    setup  0.319 / 0.710      1.817 / 2.058      2.623 / 2.781      view optimistic
                      (+0.19 to +0.39)   (+0.13 to +0.24)   (+0.09 to +0.16)
clk_core in    hold   0.261 / 0.480      0.146 / 0.282      0.078 / 0.169      view optimistic
                      (+0.20 to +0.32)   (+0.13 to +0.19)   (+0.08 to +0.13)
clk_core out   setup  1.543 / 1.613      2.446 / 2.486      2.966 / 2.989      matches
                      (-0.01 to +0.07)   (0.00 to +0.04)    (0.00 to +0.02)
clk_core out   hold   0.387 / 0.444      0.232 / 0.269      0.140 / 0.164      close
                      (+0.06 to +0.12)   (+0.04 to +0.07)   (+0.02 to +0.04)
clk_reg in     setup  5.925 / 6.271      7.325 / 7.530      8.111 / 8.239      view optimistic
                      (+0.23 to +0.35)   (+0.14 to +0.21)   (+0.09 to +0.13)
clk_reg in     hold   0.366 / 0.363      0.209 / 0.212      0.120 / 0.125      matches
                      (0.00 to +0.03)    (0.00 to +0.03)    (+0.01 to +0.02)
clk_reg out    setup  8.280 / 8.215      8.729 / 8.694      8.984 / 8.963      matches
                      (-0.08 to -0.06)   (-0.04 to -0.03)   (-0.03 to -0.02)
clk_reg out    hold   0.584 / 0.736      0.335 / 0.423      0.196 / 0.250      view optimistic
                      (+0.15 to +0.16)   (+0.09)            (+0.05 to +0.06)
rst_core_n,    setup  6.554 / 7.485      6.734 / 7.308      6.826 / 7.200      other check
rst_reg_n             (+0.93 to +2.00)   (+0.57 to +1.26)   (+0.37 to +0.84)
============== ====== ================== ================== ================== ===============

The other two ways of applying the budgets, at slow:

============== ====== ======= ============== ==============
ports          check  flat    edge           ideal
============== ====== ======= ============== ==============
clk_core in    setup  0.319   2.796          1.638
clk_core in    hold   0.261   -1.606         0.951
clk_core out   setup  1.543   -0.472         2.084
clk_core out   hold   0.387   2.530          1.373
============== ====== ======= ============== ==============

Causes
------

The views carry no on-chip variation. Their arcs are nominal, while sign-off
derates every cell and net by 5%. Writing the typical view again from a session
set to on_chip_variation gave the same tables, so ``write_timing_model`` leaves
the derates out. For s_axis_tvalid at typical, the flat path takes 1.9104 ns
from the port to the register's D pin and adds 0.2044 ns of setup, against a
capture clock of 1.2696 ns, which is 0.845 ns in all. The view's setup arc is
0.687 ns. The difference of 0.158 ns is 5% of the data path plus 5% of the
capture clock.

Sign-off also launches each input budget from the late arrival of the register
nearest the mean (1.378 ns at typical, against a mean of 1.312 ns), with no
reconvergence credit against the capture clock. That adds 0.066 ns, and the
two causes together give 0.224 of the 0.241 ns seen at that port. Both grow
with the clock latency, so the gap is widest at slow and on clk_core, whose
insertion delay is more than twice that of clk_reg. The outputs come out
within 0.08 ns, which fits the late reference arrival offsetting the derated
launch, but we decomposed only the one input path above. The residuals of the
hold rows, such as clk_reg inputs matching while clk_reg outputs are 0.15 ns
optimistic, were not traced.

The resets are a different check in the two analyses. The flat constraints
bound them with set_max_delay 7.0 -ignore_clock_latency to recovery pins,
while the view holds a setup arc against the clock pin (-1.559 ns on
rst_core_n at slow) that includes the tree. The difference is about each
clock's insertion delay (+2.00 ns on rst_core_n and +0.93 ns on rst_reg_n at
slow).

Counting the budgets from the clock edge at the pin moves every slack by the
mean arrival of its clock (2.1 ns for clk_core at slow). It shows setup failures at the clk_core outputs
and hold failures at the inputs that the flat analysis does not have. With an
ideal clock the timer takes the minimum clock tree path (1.122 ns at slow) off
the capture side and the maximum (2.522 ns) off the launch side, so neither
reference applies. A chip-level run with these views must propagate the clock
and take the budgets from the mean arrival.

Note also that the views hold only the minimum and maximum insertion delay
(1.122 and 2.522 ns at slow), not the mean of 2.086 ns at the port registers
from which the budgets count. The chip must balance its clock to the mean
arrival that sign-off reports, never to a figure read from the view.

Not checked
-----------

- Shift mode. The views are written in function mode only.
- test_mode and scan_en, which are held in both analyses.
- The LEF pin shapes against the DEF, beyond the pin count, supply pins and
  obstruction layers above.
- No fix was made. A chip-level timing run with these views (release 1.0's)
  must allow 0.4 ns at slow on the inputs (the largest gap, setup on clk_core), or time the
  block flat from its netlist and SPEF.

Collection from the release build
---------------------------------

``make handoff BUILD=build/flow NUM_CORES=4`` ran on the build of the clean
``make signoff`` of commit 8286fd4 (release 1.0), at commit fe0d1fa, and
ended with status 0. Its ``layout`` step rebuilt nothing, and the collection
found the database, GDS and constraints to be those that sign-off judged. The
folder holds 126 files (354 MB) with an index:

.. code-block:: text

   Collected at commit fe0d1fa from:
     build      .../build/flow, 10_final.odb sha256 d51f17b6b1f07928a50caf71297817814335c59a8fd68f02c9295a4f1f415557
     sign-off   .../build/signoff/loddon_ase, verdict PASS

The worst port slacks of its port reports, on the flow's SPEF of each corner:

====== ====== ======================== ==========================
mode   corner worst setup (ns)         worst hold (ns)
====== ====== ======================== ==========================
func   slow   +0.253 s_axis_tvalid     +0.262 s_axis_tuser[11]
func   typ    +1.780 s_axis_tvalid     +0.145 s_axis_tuser[11]
func   fast   +2.600 s_axis_tvalid     +0.079 s_axis_tuser[11]
shift  slow   +2.922 rst_core_n        +0.262 s_axis_tuser[11]
shift  typ    +4.576 rst_core_n        +0.145 s_axis_tuser[11]
shift  fast   +5.514 rst_core_n        +0.079 s_axis_tuser[11]
====== ====== ======================== ==========================

At typical and fast the input setup figures equal sign-off's worst paths,
which end at the same port.

Read-back of the release views
------------------------------

The earlier session script, with only the folder of the views changed, read the
views of the release build back (build/handoff above) at the three corners
with all three methods, taking the budgets from the release build's mean
arrivals (clk_core 2.0888, 1.3156 and 0.8848 ns, clk_reg 0.9117, 0.5647 and
0.3686 ns). All nine sessions ended without an error or warning. The LEF is
byte-identical to that of aaedc8d, and the three Liberty views differ from
theirs in about 960 lines each.

With mean budgets, flat against view, worst slack in ns:

============== ====== =============== =============== ===============
ports          check  slow            typical         fast
============== ====== =============== =============== ===============
clk_core in    setup  0.253 / 0.648   1.780 / 2.023   2.600 / 2.760
clk_core in    hold   0.262 / 0.481   0.145 / 0.282   0.079 / 0.170
clk_core out   setup  1.610 / 1.677   2.486 / 2.524   2.986 / 3.007
clk_core out   hold   0.396 / 0.453   0.240 / 0.276   0.146 / 0.171
clk_reg in     setup  5.964 / 6.307   7.343 / 7.547   8.122 / 8.250
clk_reg in     hold   0.379 / 0.376   0.216 / 0.219   0.123 / 0.128
clk_reg out    setup  8.256 / 8.192   8.718 / 8.683   8.979 / 8.958
clk_reg out    hold   0.582 / 0.734   0.335 / 0.423   0.197 / 0.252
============== ====== =============== =============== ===============

Each port's gap between view and flat lies within 0.02 ns of the gap seen on
aaedc8d, so the causes above still hold. For s_axis_tvalid at typical the
view's setup arc is 0.160 ns shorter than the flat path with its setup and
capture clock, about 5% of both, and the late reference register adds 0.066
ns, which together give 0.225 of the 0.243 ns gap. The largest gap, setup on
the clk_core inputs at slow, is 0.395 ns, so the allowance of 0.4 ns stands.
Counted from the clock edge, the clk_core outputs still fail setup at slow
(-0.412 ns) and the inputs of both clocks still fail hold (-1.608 and -0.536
ns). The view's maximum clock tree path at slow rose to 2.548 ns while the
mean arrival rose by 0.003 ns, so the view's insertion delays lie further from
the figure that the chip must balance to.

Committed script on the release views
-------------------------------------

``make view-readback`` ran on the release's hand-off package and sign-off run.
The three pin queries and nine timing sessions took 3 s in all, each without an
error or warning, and the run passed:

.. code-block:: text

   view_readback: loddon_ase_slow.lib: 224 signal pins, 2 supply pins, clocks clk_core clk_reg, 218 budgeted, 2 bounded, 2 held
   view_readback: against <earlier read-back>: 3960 slacks, 24 changed, largest change 0.001 ns, 0 beyond 0.001 ns, 0 ports in one only
   PASS view_readback: 3 corners, 222 ports, worst with mean budgets setup +0.648 ns (s_axis_tvalid, slow_1p08V_125C) and hold +0.128 ns (reg_wdata[16], fast_1p32V_m40C)

Its table of the mean budgets equals that of the previous section, and every
port's slack equals that of the earlier read-back within 0.001 ns. The 24 slacks that moved by
0.001 ns did so because the earlier run had the arrivals typed in to four
decimals. With the arrivals rounded in the same way, all 3960 are equal.

The script was also run on bad inputs, each a copy in a scratch folder, and
failed on each with status 1:

=============================================== ====================================================================
input                                           first FAIL line
=============================================== ====================================================================
slow view without the m_det_valid pin           pin m_det_valid of loddon_ase.lef is missing from loddon_ase_slow.lib
LEF without the reg_ack pin                     pin reg_ack of loddon_ase_slow.lib is missing from loddon_ase.lef
slow view, hold arc of s_axis_tuser[5] removed  port s_axis_tuser[5] has no hold slack at slow_1p08V_125C (mean)
slow view cut off after 90 kB                   view cannot be read: session pins_slow ended with status 1:
                                                [ERROR STA-1866] ... line 2366, unterminated string constant
limits, s_axis_* and m_det_* inputs at 3.6 ns   port s_axis_tvalid has setup slack -0.052 ns at slow_1p08V_125C (mean)
=============================================== ====================================================================

``make view-readback`` has not yet run on the views of an ECO.

Release 1.1 views
-----------------

Release 1.1 was laid out anew from the RTL (*Release 1.1 from the RTL*), so
its views were collected and read back on their own. The database is that of
commit e742ae7 that ``signoff run --record`` passed (10_final.odb sha256
62bb791d..., loddon_ase.gds 4cef802d...). Its three Liberty views were written
by ``make layout`` in that build, one session a corner, from the function-mode
constraints with the inputs driven ideally and no source latency. Each view
holds its own corner's delays: m_det_valid's clock-to-output at the smallest
load is 3.436 ns at slow, 2.113 ns at typical and 1.363 ns at fast. The flow's
three SPEF files equal sign-off's extraction of that database apart from the
date line.

Commands, at commit de7e2ad, on the release build, its sign-off run and its
checks:

.. code-block:: text

   make handoff-collect NUM_CORES=8
   make view-readback VIEW_PREVIOUS=<first read-back of the same views, at commit d525f8d>

``make handoff-collect`` was run in place of ``make handoff`` so that no flow
rule could touch the signed-off build. It took 104 s, ended with status 0 and
found the database, GDS and both constraint files to be those that the sign-off
run judged. The package holds 126 files (358 MB):

.. code-block:: text

   Loddon-ASE hand-off, release 1.1
   ...
   Collected at commit de7e2ad from:
     build      .../build/flow, 10_final.odb sha256 62bb791de736ea3405cf6cb0e14490b060d52551775181d179a588f9409f6633
     sign-off   .../build/signoff/loddon_ase, verdict PASS

The six port-slack sessions ended without an error or warning. Worst port
slacks on the flow's SPEF of each corner:

====== ====== ======================== ==========================
mode   corner worst setup (ns)         worst hold (ns)
====== ====== ======================== ==========================
func   slow   +0.450 s_axis_tvalid     +0.307 s_axis_tuser[6]
func   typ    +1.903 s_axis_tvalid     +0.191 s_axis_tuser[6]
func   fast   +2.688 s_axis_tvalid     +0.119 s_axis_tuser[6]
shift  slow   +2.377 rst_core_n        +0.307 s_axis_tuser[6]
shift  typ    +4.282 rst_core_n        +0.191 s_axis_tuser[6]
shift  fast   +5.363 rst_core_n        +0.119 s_axis_tuser[6]
====== ====== ======================== ==========================

Sign-off's worst setup paths at typical and fast (+1.904 and +2.688 ns) and in
shift mode at slow (+2.377 ns) start at the same ports with the same slack,
within rounding.

The read-back's lines:

.. code-block:: text

   view_readback: sign-off run build/signoff/loddon_ase, loddon_ase, verdict PASS
   view_readback: build/flow/../handoff/loddon_ase.lef sha256 65a75a545ae68b31...
   view_readback: build/flow/../handoff/loddon_ase_slow.lib sha256 f70687064aa29344...
   view_readback: build/flow/../handoff/loddon_ase_typ.lib sha256 ad37566d6abab8e3...
   view_readback: build/flow/../handoff/loddon_ase_fast.lib sha256 d5bfdc60e3ed2e09...
   view_readback: mean arrival at slow_1p08V_125C: clk_core 2.1594, clk_reg 0.8691 ns
   view_readback: mean arrival at typ_1p20V_25C: clk_core 1.3595, clk_reg 0.5367 ns
   view_readback: mean arrival at fast_1p32V_m40C: clk_core 0.9139, clk_reg 0.3498 ns
   view_readback: loddon_ase_slow.lib: 224 signal pins, 2 supply pins, clocks clk_core clk_reg, 218 budgeted, 2 bounded, 2 held
   view_readback: loddon_ase_typ.lib: 224 signal pins, 2 supply pins, clocks clk_core clk_reg, 218 budgeted, 2 bounded, 2 held
   view_readback: loddon_ase_fast.lib: 224 signal pins, 2 supply pins, clocks clk_core clk_reg, 218 budgeted, 2 bounded, 2 held
   view_readback: against build/checks/view_readback_first: 3960 slacks, 0 changed, largest change 0.000 ns, 0 beyond 0.001 ns, 0 ports in one only
   PASS view_readback: 3 corners, 222 ports, worst with mean budgets setup +0.851 ns (s_axis_tvalid, slow_1p08V_125C) and hold +0.145 ns (reg_wdata[16], fast_1p32V_m40C)

The three pin queries and nine timing sessions each took under half a second
and reported no warning. The comparison is with a first read-back of the same
views from the package that the same target collected at commit d525f8d, with
release 1.1 given on the command line; commit de7e2ad changed only the index's
text (release 1.1 by default, and the allowance that the next paragraphs
give).

With mean budgets, flat / view, worst slack in ns, and the range of the
per-port gap (view minus flat):

============== ====== ================== ================== ==================
ports          check  slow               typical            fast
============== ====== ================== ================== ==================
clk_core in    setup  0.450 / 0.851      1.903 / 2.150      2.688 / 2.848
                      (+0.25 to +0.40)   (+0.16 to +0.25)   (+0.11 to +0.16)
clk_core in    hold   0.307 / 0.529      0.191 / 0.328      0.119 / 0.210
                      (+0.21 to +0.28)   (+0.13 to +0.17)   (+0.09 to +0.11)
clk_core out   setup  1.783 / 1.841      2.580 / 2.614      3.050 / 3.068
                      (-0.00 to +0.06)   (-0.00 to +0.03)   (-0.00 to +0.02)
clk_core out   hold   0.485 / 0.547      0.287 / 0.327      0.168 / 0.194
                      (+0.06 to +0.11)   (+0.04 to +0.07)   (+0.03 to +0.04)
clk_reg in     setup  5.534 / 5.887      7.092 / 7.302      7.962 / 8.092
                      (+0.23 to +0.35)   (+0.13 to +0.21)   (+0.08 to +0.13)
clk_reg in     hold   0.425 / 0.422      0.244 / 0.246      0.140 / 0.145
                      (-0.00 to +0.03)   (+0.00 to +0.03)   (+0.00 to +0.02)
clk_reg out    setup  8.172 / 8.119      8.670 / 8.641      8.950 / 8.934
                      (-0.07 to -0.05)   (-0.04 to -0.03)   (-0.02 to -0.02)
clk_reg out    hold   0.649 / 0.797      0.368 / 0.455      0.217 / 0.269
                      (+0.15 to +0.16)   (+0.09 to +0.09)   (+0.05 to +0.06)
rst_core_n,    setup  6.534 / 7.387      6.723 / 7.246      6.819 / 7.159
rst_reg_n             (+0.84 to +2.12)   (+0.52 to +1.34)   (+0.34 to +0.91)
============== ====== ================== ================== ==================

The largest gap of each port group at slow and fast, read from the same
reports at three decimals, is what the integration notes now give. The
ports that set them:

============== ====== ================================ ================================
ports          check  slow                             fast
============== ====== ================================ ================================
clk_core in    setup  +0.401 s_axis_tvalid             +0.160 s_axis_tvalid
clk_core in    hold   +0.275 scan_in[5]                +0.111 s_axis_tuser[8]
clk_core out   setup  +0.058 scan_out[2]               +0.018 scan_out[2]
clk_core out   hold   +0.113 scan_out[2]               +0.042 scan_out[2]
clk_reg in     setup  +0.353 reg_req                   +0.130 reg_req
clk_reg in     hold   +0.034 reg_addr[4]               +0.021 reg_addr[4]
clk_reg out    setup  -0.053 reg_rdata[9]              -0.016 reg_rdata[9]
clk_reg out    hold   +0.164 reg_rdata[9]              +0.056 reg_rdata[9]
============== ====== ================================ ================================

Against release 1.0's views (the figures of the integration notes until
now: 0.40, 0.16, 0.32 and 0.13 ns on the clk_core inputs), setup on the
clk_core inputs is the same to 0.01 ns, and hold there is 0.045 ns smaller at
slow and 0.019 ns smaller at fast. Every other group lies within 0.02 ns of
release 1.0's figure. The causes in section "Causes" were not traced again on
these views. The largest setup gap, 0.401 ns, is 0.001 ns above the 0.4 ns
that release 1.0's index asked for, so the package index now points to the
integration notes' figures.

The other two ways of applying the budgets, at slow:

============== ====== ======= ======= ======= =======
ports          check  flat    mean    edge    ideal
============== ====== ======= ======= ======= =======
clk_core in    setup  0.450   0.851   3.010   1.848
clk_core in    hold   0.307   0.529   -1.631  1.040
clk_core out   setup  1.783   1.841   -0.318  2.352
clk_core out   hold   0.485   0.547   2.707   1.544
clk_reg in     setup  5.534   5.887   6.756   5.789
clk_reg in     hold   0.425   0.422   -0.447  0.606
============== ====== ======= ======= ======= =======

Counted from the clock edge at the pin, the clk_core outputs fail setup and
the inputs of both clocks fail hold, as on release 1.0's views. The views'
clock tree paths are 1.127 to 2.635 ns on clk_core and 0.839 to 0.925 ns on
clk_reg at slow, 0.475 to 1.102 and 0.334 to 0.378 ns at fast, while the
budgets count from the mean arrivals above.

Not run on release 1.1's views: shift mode (the views are written in function
mode only), a comparison of the LEF pin shapes with the DEF beyond the pin
count, and the bad-input runs of the read-back script, which section
"Committed script on the release views" records on release 1.0's views.
