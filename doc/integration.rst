Loddon-ASE integration notes
============================

Loddon-ASE (``loddon_ase``) is the azimuth-elevation angle spectrum engine of the imaging-radar processor. It sits in a row of blocks between the range-Doppler processor to the north and the point-cloud post-processor to the south. Snapshots come in on the north edge, and detection records and the register port leave on the south edge. These notes give what chip integration needs to place, feed, clock, reset and test the block. The ports and registers themselves are specified in *Loddon-ASE interface*.

The pin, tap, clock and scan tables below are generated from the layout of one build by ``scripts/integration_tables.py``, which reads the build folder, the sign-off output and our own check results of that build. Each table names the commit of its build, which is the last commit that changed the layout's sources. For release 1.1 that is e742ae7, and the same build was signed off at commit 76f1560. The command that made them is on the first line of the generated file, and they are regenerated for every new build.

Outline and layers
------------------

The outline is a rectangle of 3,709.28 x 927.20 um (4:1), fixed at RTL freeze. The core runs from (10.08, 11.34) to (3,698.88, 914.76) um, inset by about 10 um and aligned to the rows. It was sized at RTL freeze for 52% starting utilization and is now a fixed figure.

The block routes signals and supplies on Metal1 to TopMetal1. TopMetal2 over the block is left to the chip for its supply straps. The east and west edges carry no pins and may abut neighbouring blocks directly.

Pins
----

The 61 north pins and the 163 south pins lie in the 200 um centre gap of their edge, 10 um clear of each end of the gap. The pin placer chose their order from the connectivity, so the bits of a bus are not adjacent. The positions are those of the abstract (LEF), and the neighbours' pins should mirror them.

.. include:: integration_tables.rst
   :start-after: .. begin pins
   :end-before: .. end pins

Supply taps
-----------

Supply enters only through five taps per rail, placed where the chip's TopMetal2 straps cross the block. Tap i (i = 0 to 4) is centred at mid-height and at

.. code-block:: text

   x_i = (2i + 1) W / 10,   W = die width

which is 370.93, 1,112.78, 1,854.64, 2,596.50 and 3,338.35 um for the frozen outline. Each tap is a VDD and a VSS pin on TopMetal1, square and as wide as the tap strap below it. The centre pair is 1.4 times as wide as the others. These ten pins are the block's only supply pins.

.. include:: integration_tables.rst
   :start-after: .. begin taps
   :end-before: .. end taps

The chip's TopMetal2 straps must land on all ten pins, each with at least the TopVia2 cuts in the table. The count follows the rule that the block's own straps and vias were held to (see Electromigration below), and every pin has room for several times as many, so we recommend filling the pin with cuts.

The split of current between the taps assumes that the chip holds the five taps of a rail at one voltage. A chip grid that feeds some taps through more resistance than others moves current to the stiffer taps. The cut counts should therefore be checked against the tap currents of the chip's own IR analysis.

Power integrity
---------------

IR drop
~~~~~~~

The block holds its static drop within 2% of the supply per rail at 1.25 times its peak-workload power, measured from its own tap pins. That is 1.6% (19.2 mV at 1.2 V) at the workload. The drop in the chip's grid up to the tap pins adds to the block's own, so the block's 2% is its share of the chip's budget. The chip must hold its drop at the taps within its total budget less 2%.

Electromigration
~~~~~~~~~~~~~~~~

The part is qualified to AEC-Q100 grade 1 for a 15-year mission at 125 C junction. For that profile the specification sets the current limit at half the DC current density that the kit's technology LEF gives (DCCURRENTDENSITY). *Electromigration derating* gives the inputs and the limits by layer. The block was checked against these rules:

- Every supply strap and via stays within 70% of the derated limit at 1.25 times the peak-workload current.
- Every clock-trunk net stays within the derated limit on its average current.

In the sign-off of release 1.1 the worst supply layer (the Metal1 rails) reached 94.2% of its limit on the workload's sustained window, and the worst trunk net 41.1%.

The chip's grid serves the same part and mission, so its straps and vias must be held to the derated limit at least. This includes the TopVia2 cuts onto the tap pins, whose counts in the tap table follow the block's own supply rule.

Clocks
------

========= ========== ========== ==================================================
clock     function   shift      source
========= ========== ========== ==================================================
clk_core  140 MHz    20 MHz     shared with the north and south neighbours' port logic
clk_reg   50 MHz     20 MHz     the register master's clock
========= ========== ========== ==================================================

clk_core and clk_reg are asynchronous to each other, and the block synchronizes every crossing itself. Neither clock needs a fixed phase to any other, except that clk_core must be balanced with the neighbours' port registers.

The chip should balance clk_core at the block to the insertion delay in the table below, which is the mean arrival at the block's registers, because the port budgets count from that mean. The Liberty views carry a min_clock_tree_path and a max_clock_tree_path on each clock pin. They run from the earliest SRAM clock pin to the latest register, so neither is the figure to balance to.

The SRAM clock pins are clocked early by design, by the offset in the table, to give the SRAM read data its time to the capture registers. The skew column covers the registers only. Timing was signed off at every corner with these arrivals.

.. include:: integration_tables.rst
   :start-after: .. begin clocks
   :end-before: .. end clocks

Resets
------

Each reset is active low, asserted asynchronously and released inside the block through a reset synchronizer on its own clock. The clock of the domain must run while its reset is released.

========== ================== ===================================================================
reset      minimum length     in reset
========== ================== ===================================================================
rst_core_n 3 clk_core cycles  core logic, record queue, counters, STATUS
rst_reg_n  3 clk_reg cycles   register file, register port, the clk_reg side of the crossings
========== ================== ===================================================================

What each reset does alone and together is specified in *Loddon-ASE interface*, section "Resets". The resets may be released in any order. At start-up software brings the block up in this order:

1. Start both clocks, hold both resets low for at least their minimum length and release them.
2. Write the channel map (MAP[k] for the 192 channels). Accesses to the core wait while the core is in reset and are then carried out, so software need not poll.
3. Write COMMAND.MAP_LOADED, which sets STATUS.MAP_VALID.
4. Write THRESHOLD and then CTRL.ENABLE = 1. s_axis_tready can rise from then on.

Steps 2 and 3 must be repeated after every core reset, every BIST run and every use of scan, because each of them leaves the map undefined. After a core reset alone the register file keeps CTRL and THRESHOLD and sends them to the core again. A register reset alone keeps the map but clears CTRL.ENABLE, so step 4 must follow it.

Modes and test
--------------

======== ========= ======= ======== ======= =====================================
mode     test_mode scan_en clk_core clk_reg timed with
======== ========= ======= ======== ======= =====================================
function 0         0       140 MHz  50 MHz  the function-mode constraints (func)
shift    1         1       20 MHz   20 MHz  the shift-mode constraints (shift)
======== ========= ======= ======== ======= =====================================

test_mode and scan_en are static within a mode and are timed as such. With test_mode = 1 the SRAM enables are held at 0, so no macro is accessed while scan data shifts. The clock gates are open while scan_en = 1, and the reset synchronizers are bypassed so that the tester drives both resets directly.

Scan chains
~~~~~~~~~~~

There are eight chains, scan_in[i] to scan_out[i]. No chain mixes clocks, so no lockup latch is needed. Every flip-flop is on a chain except the first stage of each synchronizer. After scan use, both resets must be applied and the map loaded again.

.. include:: integration_tables.rst
   :start-after: .. begin chains
   :end-before: .. end chains

BIST
~~~~

The SRAM BIST is started from the register port in function mode, not from test pins. It tests all 11 macros through their BIST ports with a March C- algorithm. The sequence is:

1. Write COMMAND.BIST_START. The core stops accepting snapshots at the next snapshot boundary, processes every snapshot already accepted and then starts the run. Once a snapshot being received has ended, s_axis_tready stays 0 until the zero fill ends.
2. Wait until STATUS.BIST_RUNNING is 0. It is 1 from the request until the zero fill ends, and on an idle engine it falls within the bound that *Loddon-ASE interface* gives in section "BIST".
3. Read STATUS. BIST_DONE is 1, BIST_FAIL is 1 if any macro failed, and BIST_FAIL_MACRO[26:16] has one bit for each macro.
4. Load the map and write MAP_LOADED, because the run destroys the map and the snapshot buffers.

The bits of STATUS and the rules for accesses that meet a BIST run are in *Loddon-ASE interface*, sections "Register map", "Accesses that meet" and "BIST".

Timing at the boundary
----------------------

The budgets count from the mean clock arrival at the block's registers, which is the insertion delay of the clock table at each corner.

.. list-table::
   :header-rows: 1

   * - ports
     - budget
     - meaning for the neighbour
   * - s_axis_tvalid, s_axis_tdata, s_axis_tlast, s_axis_tuser, m_det_ready
     - input delay 2.9 ns on clk_core
     - launch and wire take at most 2.9 ns of the 7.14 ns period
   * - s_axis_tready, m_det_valid, m_det_data
     - output delay 3.2 ns on clk_core
     - wire and capture setup take at most 3.2 ns
   * - reg_req, reg_we, reg_addr, reg_wdata
     - input delay 10 ns on clk_reg
     - launch and wire take at most 10 ns of the 20 ns period
   * - reg_ack, reg_rdata
     - output delay 10 ns on clk_reg
     - wire and capture setup take at most 10 ns
   * - scan_in, scan_out
     - as the other ports of the chain's clock in function mode, 20 ns in shift
     - scan_out[i] is driven by the last flop of chain i
   * - every input
     - driver sg13g2_buf_4
     - drive at least as strong as sg13g2_buf_4
   * - every output
     - load 20 fF
     - pin and wire load at most 20 fF

Every output is driven straight from a register, and no combinational path runs from an input to an output. Hold at the ports is timed at the slow and fast corners with 50 ps of uncertainty.

Hand-off views
--------------

The Makefile builds every view from a clean checkout. ``make handoff`` collects them with sign-off's reports in build/handoff, and refuses a database or GDS other than the one that the sign-off run judged.

================ ========================================================================= ==================
view             contents                                                                  target
================ ========================================================================= ==================
package          every view below, sign-off's timing, power and IR reports, our own EM     ``make handoff``
                 and simulation results, and an index
GDS              final layout, Metal1 to TopMetal1                                         ``make gds``
LEF              abstract with the signal pins, the ten supply pins and obstructions       ``make lef``
Liberty          slow, typical and fast, each written in a session of its own corner       ``make lib``
netlist          final gate-level Verilog without fill cells                               ``make netlist``
SPEF             extracted parasitics, nominal, max RC and min RC                          ``make spef``
SDC              function-mode constraints as the flow wrote them                          ``make sdc``
================ ========================================================================= ==================

The constraints of each mode in the package source sign-off's procedure for the mean clock arrival. The package also holds them as the timer held them at every sign-off corner, which any timer can read.

The Liberty views carry no on-chip variation. Their arcs are nominal, while sign-off derates every cell and net by 5%, so a chip-level run with the views sees the block's ports optimistic on setup and on hold. Read back against the flat sign-off timing at each corner (*Hand-off views read back at the ports*, section "Release 1.1 views"), the views are optimistic by up to these figures (ns):

================ ============ ============ ============ ============
ports            setup, slow  setup, fast  hold, slow   hold, fast
================ ============ ============ ============ ============
clk_core inputs  0.401        0.160        0.275        0.111
clk_core outputs 0.058        0.018        0.113        0.042
clk_reg inputs   0.353        0.130        0.034        0.021
clk_reg outputs  none         none         0.164        0.056
================ ============ ============ ============ ============

A chip-level run with the views must allow these figures on each port group and corner, or time the block flat from its netlist and SPEF. On the clk_reg outputs the views are pessimistic on setup, by 0.016 to 0.071 ns. A chip-level run must also propagate the clock and take the budgets from the mean arrival above, not from the insertion delays that the views carry (clk_core 1.127 to 2.635 ns at slow, against the mean of 2.159 ns).

What the block expects of its neighbours
----------------------------------------

North, the range-Doppler processor:

- It sends snapshots of exactly 192 beats on s_axis, TLAST on beat 191 and the range and Doppler bins on tuser of beat 0. A snapshot of any other length is counted as a framing error and dropped.
- It may pause tvalid inside a snapshot. It must tolerate s_axis_tready low for long stretches, from a core reset until the map is loaded and from a BIST request until the zero fill ends.
- Its port registers run on clk_core within the budgets above.

South, the point-cloud post-processor:

- It takes records on m_det with valid/ready. It may hold m_det_ready low. The block then stalls and no record is dropped, but the stall reaches s_axis_tready on the north edge.

South, the register master:

- It drives the four-phase handshake on clk_reg and holds reg_we, reg_addr and reg_wdata until it sees reg_ack.
- It must not time out before the acknowledge bounds of *Loddon-ASE interface*, section "Register port". A map access can wait much longer while a BIST run is pending, which lasts until every accepted snapshot has been processed.

Not checked at block level
--------------------------

Sign-off covers function, timing in both modes at the slow, typical and fast corners, the power grid, static IR drop, the kit's main DRC rules, its antenna deck and LVS. These were not checked at block level and are left to the chip or remain open:

- Fill and density. The block has no metal fill, and the kit's density rules were not run. Fill and density must be done at chip level over the block.
- The kit's extra DRC rules in every run. Sign-off leaves them out above 10,000 cells. One sign-off drc run with them included passed on the GDS of release 1.0 (862 rules, no marker, 87 minutes). It was not run on the GDS of release 1.1.
- Antenna beyond the kit's deck. The deck counts a driver that only a higher metal joins as protection. A stricter reading, with antenna diodes as the only protection, found three pins on two nets of the final GDS of commit aaedc8d over the ratio of 200 (216.6 at most, on B_ADDR[0] of grid 0 bank 2). That reading is no longer run. The last ECO round now places a diode at every SRAM input whose net spans 150 um or more, and no other net has a margin beyond the deck's.
- Crosstalk. The timer computes no coupling delay or noise, on signals or clocks.
- Scan capture (test_mode = 1, scan_en = 0) is not a timed mode of its own. Its paths are timed in function mode at 140 MHz, except those through test_mode, which only the shift mode times.
- Electromigration on signal nets other than the clock trunks. The trunk rule uses the specification's factor of 0.5, which does not cover the lower factors of 0.26 to 0.30 that measurements on aluminium with tungsten vias give (*Electromigration derating*, section "Derating factor").
- The split of current between the taps under the chip's own grid, as noted under Supply taps.

These are open at block level, though the block passed sign-off:

- The Metal1 supply rails reach 94.2% of their current-density limit at 1.25 times peak, 76 um west of the east tap.
- Hold at the fast corner is +0.093 ns in the sign-off of release 1.1, on scan links into the peak unit.
- The flow's own final report counts antenna diodes as fanout and shows five pins over 8, the worst the clock buffer clk_core_gate_feed_4 at 14. Sign-off counts diodes as capacitance and passes.
- Three RTL mutants survive sign-off's mutant run, because its testbench runs the kit's fault-free SRAM models. One of them (STATUS.BIST_FAIL leaving out grid 0 bank 1) is caught by our own BIST check with a faulty macro. The twelve testbench runs took 43 s together in the sign-off of release 1.1, above the 40 s that sign-off recommends.

Release 1.1
-----------

Release 1.1 is release 1.0 with STALL_COUNT at register 0x008 and the mends at the two resets that *Loddon-ASE interface* lists in section "Releases", laid out anew from the RTL. Ports, outline, taps and modes are those of release 1.0. The pin positions, the clock arrivals and the chain lengths are those of the new layout, which the tables above give. Software sees one more core register, whose lag and clear rule *Loddon-ASE interface* gives in section "Counters". In release 1.0, 0x008 reads 0 from the register file.
