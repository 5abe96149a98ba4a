Hand-off views read back at the ports
=====================================

We read the block's LEF abstract and its three Liberty views back into
OpenROAD under a top that instantiates ``loddon_ase`` alone, and timed every
port against the port budgets of the limits file at each corner. The views and
the database are those of commit aaedc8d, whose final sign-off passed
(10_final.odb sha256 8685b776...). The top netlist, its constraints and the
session script were kept outside the repository, so the read-back cannot be
repeated from a checkout.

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
   CORNER=slow PROPAGATED=1 CORE_SHIFT=2.0859 REG_SHIFT=0.9137 OUT=mean_slow.rpt \
     openroad -no_init -no_splash -exit -threads 1 readback.tcl

The session reads the kit's technology and cell LEF, ``loddon_ase.lef``, the
cell Liberty of the corner and ``loddon_ase_<corner>.lib``, links the top and
reads its SDC. That SDC has the clocks at 7.14 and 20 ns, setup uncertainty
0.2 and 0.6 ns, hold uncertainty 0.05 ns, a driving sg13g2_buf_4 on every input and
20 fF on every output. Input and output delays are 2.9 and 3.2 ns on the clk_core ports
(s_axis_*, m_det_*, scan chains 0 to 6) and 10 ns each way on the clk_reg ports
(reg_*, chain 7), with minimum delays of 0. The resets, test_mode and scan_en
are constrained as in the function-mode SDC under sign-off. Each port's
``slack_max`` and ``slack_min`` is then written out.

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
- No fix was made. A chip-level timing run with these views must allow 0.4 ns
  at slow on the inputs (the largest gap, setup on clk_core), or time the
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

The same session script, with only the folder of the views changed, read the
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
