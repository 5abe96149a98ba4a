Loddon-ASE plan
===============

Loddon-ASE is the azimuth-elevation angle spectrum engine of an automotive imaging-radar processor. It is built flat as one level, ``loddon_ase``, in IHP SG13G2 at 140 MHz, with 11 SRAM macros. The specification estimates about 31,000 standard cells. Synthesis of the frozen RTL gives 45,673 logic cells (buffers and ties aside), because the block holds 8,695 flip-flops where about 5,000 were expected (see "Size" below).

For every range-Doppler detection the block receives one calibrated snapshot of 192 virtual-array channels on its north edge. It places the channels on a 64 x 16 azimuth-elevation grid, runs a two-dimensional FFT in place, finds the 3x3 local maxima of the power above a programmable threshold, refines each maximum by parabolic interpolation and sends one 64-bit record per peak from its south edge. A register port on its own clock holds the configuration and the channel map.

What is seen at the ports and registers, including framing errors, the tie and edge rules, resets and accesses that meet, is specified in *Loddon-ASE interface*. This plan covers how the block is built and laid out. The design review table is in *Design review*.

Units and schedule
------------------

=============== ========= ==============================================================
unit            clock     function
=============== ========= ==============================================================
ase_axis_rx     clk_core  receives snapshots into the free snapshot buffer, checks framing
ase_scatter     clk_core  reads a full snapshot buffer and the channel map, writes each enabled channel to its grid cell
ase_fft         clk_core  address generation, bank mapping, twiddle ROM and NUM_BUTTERFLIES radix-2 butterflies
ase_grid_xbar   clk_core  connects the eight banks to the FFT, the peak unit and the scatter unit
ase_peak        clk_core  power in bin order, 3x3 maxima above the threshold, clears each word after reading it
ase_interp      clk_core  parabolic refinement in azimuth and elevation, record assembly
ase_det_out     clk_core  record queue and output port
ase_sequencer   clk_core  ping-pong ownership of snapshot buffers and grids, zero fill, BIST start rule, MAP_VALID
ase_regs        clk_reg   register file, crossings, channel-map access, status and counters
ase_bist        clk_core  March C- controller for all 11 macros through their BIST ports
=============== ========= ==============================================================

The datapath units sit inside ``ase_engine``. SRAMs, clock gates, synchronizers and reset synchronizers are used only through their wrappers (``ase_clock_gate``, ``ase_sync``, ``ase_reset_sync`` and the SRAM wrappers).

The grids work as a ping-pong pair. While grid X takes snapshot n from the scatter unit and runs its FFT, the peak unit scans grid Y for snapshot n-1 and clears it. The grids swap as soon as both jobs are done, whether or not another snapshot waits, so the last detection of a burst leaves at once. The two snapshot buffers form a second pair, so the 192 beats of the next snapshot arrive while the current one is processed.

Each FFT stage has 1,024 / 2 = 512 butterflies, and there are 6 row stages and 4 column stages. With two butterflies a cycle the ten stages take 10 x 512 / 2 = 2,560 cycles.

================================================ ============== =============
step on grid X                                    2 butterflies  1 butterfly
================================================ ============== =============
scatter, until the last write is sampled          195            195
10 stages of 512 butterflies                      2,560          5,120
drains at the pass boundary and the end, swap     about 40       about 40
total per detection                               about 2,795    about 5,355
target                                            3,000          5,600
================================================ ============== =============

At 2,795 cycles the block gives 50,000 detections per second, against the 46,700 that 3,000 cycles give. The margin is 7% with two butterflies and 4% with one. The peak scan of grid Y reads one word a cycle, 1,024 cycles plus its pipeline, well inside the same period.

NUM_BUTTERFLIES is a parameter of ``loddon_ase`` and is set to 2, the most that four banks can feed. At the first synthesis both settings were synthesized and their logic cells counted (buffers and ties aside, with REMOVE_ABC_BUFFERS = 1): 42,729 with two units and 33,765 with one. One unit would come nearer the estimate of 31,000, but the specification accepts one only when trial synthesis runs over its ceiling of 62,000 cells, and one unit (about 5,355 cycles) cannot meet the target of 3,000 cycles per detection. We therefore keep two units. The bench measures 2,591 cycles per detection with them (sign-off of commit aaedc8d).

Size
~~~~

The estimate of 31,000 cells assumed about 5,000 flip-flops. The RTL as written holds 8,695. About 3,200 of them are in the peak unit, chiefly the column ring and the two held columns of its window, about 1,500 in the interpolator, about 1,100 in the FFT unit, 684 at the bank pins and 576 in the record queue (counted by instance name in the final database of commit aaedc8d). With scan every flop becomes an ``sg13g2_sdfrbpq`` of about 64 um2, and the logic count rose from 42,729 at the first synthesis to 45,673 at sign-off as the RTL was completed. Both counts lie well inside the ceiling of 62,000.

The sequencer zero-fills the grids after every core reset and at the end of every BIST run, 256 cycles a grid with its four banks written at once. A core reset can interrupt a channel-map access, so every core reset clears MAP_VALID and s_axis_tready stays low until software has loaded the map and written MAP_LOADED. BIST starts only when both snapshot buffers are empty, no snapshot is partly received and both grids have been scanned. s_axis_tready is held low from the request until the zero fill ends, and the run clears MAP_VALID.

FFT and bank mapping
--------------------

The grid address is a = {el[3:0], az[5:0]}, and a grid word holds {Q, I}. Each grid is four banks of 256 words:

.. code-block:: text

   bank = {az[0], a[9] ^ a[8] ^ ... ^ a[0]}
   word = a[9:2]

The map is one to one, because a[0] is bank bit 1 and a[1] follows from the parity bit and the word.

A radix-2 stage on address bit b pairs i with i ^ 2^b. With two butterflies a cycle the second pair is i ^ 2^c and i ^ 2^b ^ 2^c, where c = 0 unless b = 0, and then c = 1. The mapping is conflict-free for these reasons:

- The two operands of a butterfly differ in one address bit, so their parity bits differ.
- Exactly one of b and c is bit 0, which is az[0]. So the operands that share a parity bit differ in az[0].
- The four operands of a cycle therefore take all four values of {az[0], parity}, in row and column stages alike.

Port A of every bank reads and port B writes. The model proves the mapping for every stage and cycle (``model/ase_model.py --prove``), and an assertion in ``ase_fft`` checks it in simulation.

The stages run stage-major. All 16 rows (or all 64 columns) finish a stage before the next one starts, so an address is written at least 121 cycles before it is read again. At the row-to-column boundary and at the end, the unit drains its pipeline before the next read. The first read of an FFT waits until the scatter's last write has been sampled by its bank. The macros have no conflict handling between ports, so an assertion checks every read against every write still in the pipeline.

The butterflies are decimation in frequency. Bin (el, az) ends at address {bitrev4(el), bitrev6(az)}, and the peak unit reads through that address in bin order, column by column, with a two-column window. Where the grid wraps, the first two columns are held until the last one has been scanned.

Butterfly loop
~~~~~~~~~~~~~~

Each stage reads what the one before it wrote, so the loop from the read address to the write-back is bounded at 8 clock edges. We plan 7.

====== ============================================================
edge   event
====== ============================================================
0      read address and enables sampled by the banks (port A)
1      DOUT captured in a register at the macro pins
2      read crossbar, operands registered at the butterfly
3      add and subtract
4      complex multiply, first stage
5      complex multiply, second stage, scale and round
6      write crossbar, data and address registered at the macro pins
7      write sampled by the bank (port B)
====== ============================================================

The farthest bank pin is about 1.9 mm from the butterflies. Crossing that distance in one cycle at the slow corner is a placement target. If it is missed, both crossbar crossings get a second register and the add and subtract move into the first multiply stage, which gives 8 edges and still meets the bound.

The SRAM clock-to-output at the slow corner is 5.34 to 5.39 ns at realistic slew and load, 5.6 ns with the 5% derate, which leaves about 0.9 ns of the 7.14 ns period. DOUT therefore goes straight into a capture register placed in a row along each bank's pin edge, with no logic between. The SRAM clock pins are clocked early by a designed offset (first cut 1.0 ns, an estimate, set from the placed read and hold slacks). The offset gives the read path time and covers the macro's address hold of up to 0.85 ns at the slow corner. The address and data inputs have about 5 ns to spare, which pays for it.

Arithmetic
~~~~~~~~~~

I and Q are 16 bits, and so are the twiddles. The scatter unit halves the input, and stages 1 to 8 are scaled by 1/2 while stages 9 and 10 are not. *Loddon-ASE interface* gives the bound that keeps every stage inside 16 bits. The coherent gain of 192 channels is 7.6 bits, and this schedule keeps two bits that scaling all ten stages would lose (``model/ase_model.py --analysis``).

Memories
--------

================== ================================= ===== ==========================
role               macro                             count use
================== ================================= ===== ==========================
grid g, bank b     RM_IHPSG13_2P_256x32_c2_bm_bist   8     port A read, port B write
snapshot buffer s  RM_IHPSG13_1P_256x32_c2_bm_bist   2     one write or read a cycle
channel map        RM_IHPSG13_1P_256x16_c2_bm_bist   1     scatter and register port
================== ================================= ===== ==========================

The macros measure 702.83 x 136.97 um (two-port), 416.64 x 118.78 um and 236.8 x 118.78 um, 0.897 mm2 in all. A_DLY and B_DLY are tied to 1. BIST_EN also selects the macro's internal clock, and the datasheet allows no access in the cycle before or after a change of BIST_EN. The wrappers hold MEN and BIST_MEN at 0 for a cycle on each side of every BIST_EN change, and always while test_mode is 1. An assertion in each wrapper checks it.

Clocks, resets and modes
------------------------

========= ================== ========== ================== =================
clock     func               shift      setup uncertainty  hold uncertainty
========= ================== ========== ================== =================
clk_core  7.14 ns (140 MHz)  50 ns      0.2 ns             0.05 ns
clk_reg   20 ns (50 MHz)     50 ns      0.6 ns             0.05 ns
========= ================== ========== ================== =================

The two clocks are asynchronous. There are two modes, each with its own SDC file:

- ``func`` with test_mode = 0 and scan_en = 0,
- ``shift`` with test_mode = 1 and scan_en = 1, at 20 MHz.

Each domain has an active-low reset (rst_core_n, rst_reg_n), asserted asynchronously and released through a reset synchronizer. The minimum length is 3 cycles of the domain's clock. After a core reset the core also stays not ready for 16 clk_core cycles, so that the register side sees every core reset however short. test_mode bypasses the synchronizers so that the tester drives reset directly.

Crossings
~~~~~~~~~

Every crossing between clk_core and clk_reg goes through ``ase_sync``. Transactions and configuration values cross with a request/acknowledge handshake, and the data is held stable while the other side samples it. No multi-bit value crosses through independent synchronizers.

- The holding registers of a crossing have no reset, so a reset on one side never changes data that the other side is sampling.
- A handshake whose other side is in reset does not complete, and reg_ack is never given for data from a domain in reset.
- When either side leaves reset, the register side sends the whole configuration to the core before any other access.
- Status and counters cross the same way.

Every crossing path is bounded by set_max_delay of at most 7.0 ns, with the hold check removed.

Test
----

Every flip-flop is a scan flop except the first stage of each synchronizer. There are eight chains. Chains 0 to 6 are on clk_core and chain 7 on clk_reg, so no chain mixes clocks and no lockup latch is needed. The seven core chains are balanced within 10% of each other. Their length is set from the flop count of the netlist, about 1,200 flops a chain for the roughly 8,500 flops on clk_core. Scan is inserted after synthesis, and scan_out is tied to 0 in the RTL.

Clock gates are ``sg13g2_slgcp_1`` behind ``ase_clock_gate``, and scan_en drives their test enable. We gate registers with large enables where that saves power.

BIST is started from COMMAND.BIST_START while the engine is stopped (see the start rule above). The central controller broadcasts address, operation and data background to all 11 macros, and each SRAM wrapper expands the data and compares locally, so no wide bus runs the length of the block. A run takes about 2,600 cycles. Pass and fail flags per macro are read from STATUS. The BIST must pass in simulation on the final netlist, and a planted stuck bit must make it fail.

Floorplan
---------

The outline is 4:1, set by the row of blocks the block sits in. It was sized at RTL freeze from the synthesized cell area and is now fixed, so a later netlist changes only the utilization. The sizing rule is

.. code-block:: text

   core area = (standard-cell area + macro area) / 0.52

At freeze the netlist gave 829,335 um2 of cells and the macros 897,237 um2, so the core needs 3.320 mm2. A die of 4H x H with the core inset by 10 um gives (4H - 20)(H - 20) = 3.320 mm2, so H = 923.6 um. Rounded up to whole rows of 3.78 um and to pairs of 0.48 um sites, this gives the frozen figures:

============================ =======================================================
item                         frozen value
============================ =======================================================
die                          3,709.28 x 927.20 um (3.439 mm2)
core requested               3,689.28 x 907.20 um at an inset of 10 um
core as built                3,688.80 x 903.42 um from (10.08, 11.34), 239 rows
supply taps, x               370.93, 1,112.78, 1,854.64, 2,596.50 and 3,338.35 um
supply taps, y               463.60 um
============================ =======================================================

The rows snap the requested core to the site grid, which is why the built core is one row short of the requested one. The floorplan stage prints the utilization that the netlist gives on the requested core (51.6% at freeze, 51.8% on the core as built). Each rail's tap pin lies 7.6 um (9.84 um at the centre tap) to one side of the tap position, as *Loddon-ASE integration notes* lists.

The 52% is the utilization at the floorplan, macros included. Scan, the clock tree and repair then add 25 to 35% of the cell area, which brings the placed figure to about 57 to 60% (60.1% routed in the clean ``make signoff`` of commit 8286fd4). Later figures are reported and not held to 52%.

Macro placement
~~~~~~~~~~~~~~~

Coordinates are in the built core, in um, from the floorplan stage.

==================== ================================= ================ ==============
object               x                                 y                orientation
==================== ================================= ================ ==============
grid 0, banks 0 to 3 299.12, 1042.16, 1945.04, 2687.60 766.45 to 903.42 R0, pins south
grid 1, banks 0 to 3 299.12, 1042.16, 1945.04, 2687.60 0 to 136.97      MX, pins north
channel map          1071.30 to 1308.10                587.67 to 706.45 R0, pins south
snapshot buffer 0    1328.10 to 1744.74                587.67 to 706.45 R0, pins south
snapshot buffer 1    1944.90 to 2361.54                587.67 to 706.45 R0, pins south
==================== ================================= ================ ==============

The banks are 40 um apart except at the centre gap (x 1744.99 to 1945.04), and each row leaves about 299 um at either end. The 60 um channel under grid 0 carries the pins of banks 1 and 2 around the snapshot row.

Centre column and spine
~~~~~~~~~~~~~~~~~~~~~~~

The centre column (core x 1745 to 1945) is free of macros from the north edge to the south edge. It carries the input nets, the clk_core trunk and the output and register nets. The logic lies in the spine between the two grid rows:

- the butterflies and the crossbar at the centre of the spine, below the snapshot row,
- the peak unit, interpolator and record queue between the crossbar and the south centre gap,
- the register block, crossings and BIST controller beside the south pins.

Macro halos and soft blockages at the mouths of the bank gaps keep logic out of the channels, except the capture and write registers along each bank's pin edge. The floorplan is judged by placement, global-route congestion and the worst paths, and changed where they show a better one.

Pins
~~~~

============ ============================================================= ======
side         pins                                                           count
============ ============================================================= ======
north        clk_core, rst_core_n, s_axis_*                                 61
south        m_det_*, clk_reg, rst_reg_n, reg_*, test_mode, scan_en,       163
             scan_in, scan_out
east, west   none
============ ============================================================= ======

Signal pins lie in the centre gap of their edge, on Metal2. At a pitch of 0.96 um the 163 south pins take 157 um of the 200 um gap. The order along each edge is given in *Loddon-ASE integration notes*. The supply pins are described below.

Power grid and electromigration
-------------------------------

Supply enters only at five taps per rail, where the chip's TopMetal2 straps cross the block, at mid-height and at

.. code-block:: text

   x_i = (2i + 1) W / 10,   i = 0 to 4,   W = die width

which is 370.93, 1,112.78, 1,854.64, 2,596.50 and 3,338.35 um for the frozen outline. Each tap is a TopMetal1 pin, and these are the block's only supply pins. The block routes on Metal1 to TopMetal1 and leaves TopMetal2 to the chip.

The grid has these layers:

============ ======================================= ========== =====================================================
layer        use                                     width      pitch and place
============ ======================================= ========== =====================================================
Metal1       rails along the standard-cell rows      0.44 um    every row, cut 2 um short of each macro
Metal4       straps joining the rails to Metal5      2 um       VDD and VSS pair every W / 80, none under a tap
Metal5       horizontal straps across the spine      5 um       VDD and VSS every 30.24 um (8 rows)
Metal5       macro grid over each SRAM               4 um       24 um, crossing the macros' Metal4 supply pins
TopMetal1    vertical straps, full height            6 um       VDD and VSS pair every W / 20
TopMetal1    tap straps, one pair at each tap        11.2 um    15.68 um at the centre tap (1.4 times, for its share)
============ ======================================= ========== =====================================================

Current enters each tap strap, spreads north and south on it and turns east and west onto Metal5. A tap strap reaches down only to Metal5, so no via stack feeds tap current straight into one Metal1 rail. The rails reach Metal5 through the Metal4 straps, because pdngen inserts no stack from Metal1 to TopMetal1 once Metal5 lies in the core grid. The rails run parallel to the Metal5 straps and are joined to them at every Metal4 strap, so they carry a share of each tap's east-west current. Their densest segment lies about 76 um west of the east tap, not in the densest logic, and closer Metal4 straps raise it: at W / 160 it rose from 88.0% to 97.2% of the Metal1 target on the same netlist (*Release 1.1 from the RTL*). The Metal5 straps have one width everywhere, since pdngen draws them across the full core, and the wide tap straps do the spreading that narrower Metal5 away from the taps would otherwise do. The crossbar competes for the Metal5 tracks, which is why it runs in the spine and not over the SRAMs.

The first power estimate was about 100 mW, half of it SRAM access, or 83 mA per rail at 1.2 V (estimate). The placed design puts the butterflies east of centre, so the two east taps carry 1.1 to 1.25 times an even fifth and the centre tap less than planned. Each tap strap is still sized as planned, the centre one for 1.4 times its share.

IR drop
~~~~~~~

Static drop must stay within 2% per rail at 1.25 times the workload power. Drop is linear in current, so the limit at the workload power is 2% / 1.25 = 1.6%, or 19.2 mV at 1.2 V. Sign-off runs it at the average power of the workload's sustained window of back-to-back detections.

The average understates the grid rows. During its FFT each bank of the active grid reads and writes every cycle for 2,560 cycles (18 us, which the supply grid sees as DC), but over the run each bank averages only about 0.51 of that rate. The active row draws about 41 mA during its FFT against 21 mA on average (estimates). Static drop is therefore also run with the activity of one FFT on grid 0, and then of one FFT on grid 1, each against 1.6%. The Metal5 straps over both rows are sized for these runs.

Electromigration
~~~~~~~~~~~~~~~~

Electromigration is judged at the average current of the workload's sustained window, because each row's long-term current under back-to-back detections is that average. The limits start from the DC current density in the kit's technology LEF, which is halved for the mission profile (see *Electromigration derating*). Supply straps and vias are held to 70% of the derated limit at 1.25 times the peak workload. Sign-off writes segment currents at the workload, so our script compares them with the last column.

=============== ============ ============== ======================== ==========================
layer           LEF limit    derated x 0.5  supply target, 1.25 x    same target at workload
=============== ============ ============== ======================== ==========================
Metal1          1 mA/um      0.5 mA/um      0.35 mA/um               0.28 mA/um
Metal2 to 5     2 mA/um      1.0 mA/um      0.7 mA/um                0.56 mA/um
TopMetal1       15 mA/um     7.5 mA/um      5.25 mA/um               4.2 mA/um
Via1 to Via4    0.4 mA/cut   0.2 mA/cut     0.14 mA/cut              0.112 mA/cut
TopVia1         1.4 mA/cut   0.7 mA/cut     0.49 mA/cut              0.392 mA/cut
=============== ============ ============== ======================== ==========================

The last column is 0.5 x 0.7 / 1.25 = 0.28 of the LEF value. The clock trunks carry the most average current of any signal net, and each trunk net is held to the derated limit (third column) on its average current.

Clock tree
----------

The clk_core pin is at the north centre. The trunk runs down the centre column to the middle of the spine and then east and west along the spine to the banks. Its buffers are placed by script, and its nets use a non-default rule of twice the minimum width and spacing. Below the trunk, clock tree synthesis builds the leaves in clusters of at most 8, the Liberty fanout limit. The SRAM clock pins take their early offset from taps on the trunk, ahead of the register leaves. clk_reg has a small tree of its own at the south centre.

The measured tree of the clean ``make signoff`` of commit 8286fd4, with each pin's arrival taken midway between its early and late value and the SRAM clock pins kept apart from the registers, is:

========= ======== =============== ============= ========================
clock     corner   insertion (ns)  skew (ns)     SRAM pins early by (ns)
========= ======== =============== ============= ========================
clk_core  slow     2.089           0.702         0.901
clk_core  typical  1.316           0.495         0.558
clk_core  fast     0.885           0.372         0.369
clk_reg   slow     0.912           0.046         none
clk_reg   typical  0.565           0.023         none
clk_reg   fast     0.369           0.015         none
========= ======== =============== ============= ========================

The skew is that of the register clock pins only. Sign-off counts it the same way, and its figure at slow (0.70 ns) is the one above. The designed SRAM offset is not part of it. With the SRAM pins counted the spread would be about 1.4 ns.

The 0.70 ns at slow comes from the leaf trees, not from the trunk or the offset. In the clean run the latest registers are again in the interpolator and the earliest in the peak unit. The causes below were traced on the build of commit aaedc8d and not traced again. The latest registers sit behind a leaf repeater that the tree builder put on a long wire (381 fF in the build of commit aaedc8d, whose tree is the same up to the last ECO round), where the next stage takes 0.57 ns against about 0.15 ns for a normal leaf stage. The earliest hang on a level-4 buffer. In aaedc8d, without the 1,990 registers behind the 73 long-leaf repeaters, the spread was 0.45 ns, and the means of the tap and gated branches lay within 0.34 ns of each other.

The worst setup path of the clean run runs from u_det_out.read_pointer[1] to m_det_data[34], whose register sits behind the gated output clock. Its launch arrives at 1.997 to 2.207 ns and its capture at 1.826 to 2.018 ns (early to late), so the report counts 0.38 ns of skew against it, of which 0.18 ns remains when both are taken midway. The rest is the 5% derate on a clock path of about 2.1 ns, of which sign-off credits 0.04 ns back as common path. We keep the tree as it is, since setup is met with it (+0.191 ns at slow).

The figures come from ``scripts/clock_latency.tcl``, one corner per session, through ``scripts/integration_tables.py``.

Budgets
-------

=============================== ==========================================================
item                            budget
=============================== ==========================================================
clk_core period                 7.14 ns, setup at slow 1.08 V 125 C with 5% OCV, hold at slow and fast
clk_core inputs                 input delay 2.9 ns
clk_core outputs                output delay 3.2 ns
register port                   10 ns each way on clk_reg
crossings, asynchronous inputs  set_max_delay at most 7.0 ns
placed slack, trial netlist     within 5% of the period at the slow corner, with scan, clock gates, OCV and uncertainty
standard cells                  31,000 planned (logic cells), ceiling 62,000
utilization at the floorplan    52%
IR drop                         1.6% per rail at workload power, also per grid row during its FFT
supply current density          0.7 of the derated limit at 1.25 x peak
clock trunks                    derated limit on average current
butterfly loop                  at most 8 edges, planned 7
throughput                      at most 3,000 cycles per detection (5,600 with one butterfly)
=============================== ==========================================================

Flow and sign-off
-----------------

Synthesis runs in OpenROAD-flow-scripts. The later stages are our own Tcl scripts, each saving a database from which the next one restarts:

- floorplan, with macro and pin placement by query,
- scan insertion and stitching,
- power grid,
- placement,
- clock tree,
- routing,
- ECO and finishing.

Python scripts do the analysis. The sign-off configuration is ``signoff/loddon_ase.toml``, which includes the specification's limits in ``signoff/loddon_ase.limits.toml`` and names the modes func and shift. The whole run is ``signoff run signoff/loddon_ase.toml``. CI runs ``signoff run --only lock,design,bench`` and ``signoff run --early`` on the placed database, and the flow through global placement.

Our own scripts cover what the command does not measure:

- ``scripts/check_floorplan.py`` holds the placed design to the floorplan and scan rules in CI (utilization, keep-outs, pin sides, macro orientation, chains, routing layers),
- a scan shift simulation through every chain on the final netlist,
- a short four-state reset simulation in which no control output is unknown,
- ``scripts/em_supply.py`` for supply straps and vias at 1.25 times,
- ``scripts/em_clock.py`` for the clock-trunk nets,
- ``scripts/ir_fft_rows.py`` for the static drop with one FFT on each grid,
- the butterfly loop latency, skew and insertion delay.

The testbench prints ``FIGURE cycles_per_detection N`` from its sustained workload run, and that run gives the activity for power.

Stall counter (release 1.1)
---------------------------

Release 1.1 adds STALL_COUNT at 0x008, the number of clk_core cycles in which m_det_valid is 1 and m_det_ready is 0, as *Loddon-ASE interface* specifies. It is laid out from the RTL by the same flow as release 1.0, together with the mends of the register reset and the core reset that *Loddon-ASE interface* gives under "Releases".

Logic
~~~~~

``ase_stall_counter`` registers the stall condition and delays CLEAR_COUNTERS by one flop, so that the clear and the registered stall refer to the same cycle, and counts to 0xFFFF, where it stops. The register file forwards 0x008 to the core, and the agent's address decode widens from three to four bits. That is 18 new flops on clk_core (16 count bits, the stall flop and the delayed clear). The crossing already carries reg_addr[7:0] and is unchanged.

An ECO on the released database of release 1.0 was built first. Its scripts and patches stay in ``eco/`` and its sign-off configuration in ``signoff/loddon_ase_eco1.toml``, outside make and CI, and they run at commit 70af3b2 (*ECO 1 on the released database*).

