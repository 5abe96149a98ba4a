Design review
=============

The plan of Loddon-ASE was reviewed against the requirements by working concrete cases through it, and only faults that could be shown were kept. Findings R1 to R17 come from the first review and S1 to S3 from a second one. T1 to T6 come from a review of the signed-off database of commit aaedc8d and of the flow that made it. E1 to E5 come from a review of the plan of ECO 1 (the stall counter of release 1.1), and E6 from the verification of its bench. Release 1.1 was then laid out from the RTL, so E1, E2, E3 and E5, which concern the ECO method, stand as that ECO left them. Each failing case below was checked against the plan, which was then fixed as the table says. The plan in *Loddon-ASE plan* and the specification in *Loddon-ASE interface* carry the fixes.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 27 10

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status

   * - R1
     - One snapshot arrives after reset and nothing follows. The grids swapped only when the next snapshot buffer was full, so the result was never scanned and the last detection of every burst waited for the next frame.
     - high
     - The grids swap as soon as the FFT on one and the scan of the other are done. The scatter starts when a full snapshot buffer waits.
     - test=single (records within 4,500 cycles of the last beat)
     - passes (bench, all three lone snapshots within 3,882 cycles)

   * - R2
     - A plane wave at az 1.3, el 0 gave 7 maxima and a parabola through bins 62 and 33, because the DIF output is bit-reversed and the scan went in address order.
     - high
     - The peak unit reads in bin order through the bit-reversed address. The specification and the model state the order.
     - test=targets against the model's records
     - passes (bench)

   * - R3
     - BIST leaves 0x5555_5555 in every grid word. Without a reset there was no zero fill, so the next scan reported the pattern and the next FFT had a false peak at (0, 0).
     - medium
     - Both grids are zero-filled at the end of every BIST run. BIST clears MAP_VALID and software reloads the map.
     - test=bist (BIST then traffic with no reset)
     - passes (bench)

   * - R4
     - With channel 191 mapped to address 0, the scatter's last write lands 3 cycles after its read while the FFT reads address 0 in its first cycle, so the channel was lost.
     - medium
     - The first FFT read waits for the scatter's last write to be sampled. The assertion checks every read against every write in flight.
     - test=map_edge, assertion in ase_fft
     - passes (bench and assertion)

   * - R5
     - A register reset during a map-write handshake cleared the held address and data while the core sampled them, and map entry 0 was written with 0. A core reset likewise cleared held read data.
     - high
     - Holding registers of crossings have no reset. A handshake whose other side is in reset does not complete.
     - test=reset_reg, test=reset_core, test=reset_both (each reset in every cycle of a handshake, at minimum length)
     - passes (bench)

   * - R6
     - After a core reset alone the core ran on reset values of THRESHOLD and CTRL while the register file still held software's values, so a read showed one thing and the engine did another.
     - medium
     - The register side sends the whole configuration again when the core leaves reset.
     - test=reset_core with non-default configuration
     - passes (bench)

   * - R7
     - In shift mode the SRAM clocks run while MEN and BIST_EN take shifted bits, which breaks the datasheet rule around BIST_EN changes on all 11 macros.
     - medium
     - The wrappers hold MEN and BIST_MEN at 0 around every BIST_EN change and while test_mode is 1.
     - assertions in the SRAM wrappers, scan shift simulation on the final netlist
     - assertion passes in every bench run; scan shift passes on the trial placed netlist

   * - R8
     - The supply EM script compared workload currents with limits stated at 1.25 times peak, so a Metal5 strap at 76% of the derated limit at 1.25 times passed. The centre tap carries about 1.4 times an even fifth.
     - high
     - Segment currents are multiplied by 1.25 and converted to mA before the comparison. Each tap's straps are sized for its own current.
     - scripts/em_supply.py on the routed design, and a run that fails on a planted segment
     - passes on the clean run of commit 8286fd4 (96.4% of the limit on the worst layer); fails on a planted segment (make check-faults on the same build)

   * - R9
     - The farthest bank pin is 1.9 mm from the butterflies, and the one spare loop edge covered only one of the two crossbar crossings, so staging both gave 9 edges.
     - medium
     - A one-cycle crossing is a placement target. The fallback stages both crossings and merges add and subtract into the first multiply stage, 8 edges.
     - placed and routed slack on the crossbar paths at the slow corner, loop latency assertion in ase_fft
     - placed slack -0.13 ns; routed setup met at the clean sign-off after the six-round ECO stage (+0.191 ns at slow; the worst path is no longer on the butterflies, and the crossbar paths' own slack was not extracted); loop latency 7 edges

   * - R10
     - The channel map sat under the north centre gap, so the clk_core trunk and the input nets could not pass it on Metal1 to Metal4.
     - medium
     - The snapshot buffers lie either side of the centre column and the map beside snapshot 0. The column is free from edge to edge.
     - scripts/check_floorplan.py in CI, global-route congestion map
     - passes (CI floorplan check)

   * - R11
     - Seven core chains of at most 600 flops hold 4,200 flops, against about 5,000 expected.
     - medium
     - Chain length is set from the first netlist's flop count, balanced within 10%.
     - scripts/check_floorplan.py (chains) in CI, scan shift simulation
     - passes (CI scan check, scan shift simulation on the trial netlist)

   * - R12
     - The SRAM clock-to-output is 5.6 ns with the derate, leaving about 0.9 ns, so a capture flop 200 um away misses. The address hold reaches 0.85 ns at the slow corner.
     - medium
     - Capture registers lie in a row along each bank's pin edge, and the SRAM clock pins get a designed early offset.
     - placed and routed read-path and address-hold slack at every corner
     - hold met at the clean sign-off at every corner in both modes (+0.057 ns at fast); setup met (+0.191 ns at slow); sign-off reports the worst load of each corner only, an SRAM output at 53.7 of 64 fF at typical and a register at 298.7 of 300 fF at slow

   * - R13
     - Default ABC settings on this kit give about one buffer per logic cell, so a raw cell count misleads the butterfly decision.
     - medium
     - Logic cells are counted with REMOVE_ABC_BUFFERS = 1, buffers and ties aside, for both settings. The ceiling stays at twice the estimate. The counts were 42,729 with two units and 33,765 with one. The count nearer 31,000 is one unit, but the specification accepts one unit only when synthesis runs over, two stay inside the 62,000 ceiling, and only two meet the specification's 3,000 cycles per detection, so two are kept.
     - first synthesis record in runs/ with both counts
     - done (*First synthesis: butterfly count*)

   * - R14
     - Scaling by 1/2 in all ten stages is 2.4 bits more than the 7.6 bits of coherent gain of 192 channels, so rounding noise takes most of the array gain.
     - medium
     - The input is halved and stages 1 to 8 are scaled, from the model's dynamic-range analysis, with an overflow bound for every stage.
     - model/ase_model.py --analysis, test=targets at full scale and low level
     - passes (model analysis, bench)

   * - R15
     - A broadside target lands on bin (0, 0), whose neighbours wrap, but the first lines were already cleared when the last was tested. Two equal bins under a strict comparison gave no detection.
     - medium
     - Column-by-column scan with a two-column window, the first two columns held where the edges wrap. The specification states the wrap and tie rules.
     - test=targets (peaks at az 0, az 63, el 0, el 15 and midway), test=peaks (ties)
     - passes (bench)

   * - R16
     - The core was sized from pre-scan area, so the placed design is above 52% once scan adds 11 to 13%.
     - low
     - 52% is the utilization at the floorplan. Later figures are reported, not held to it.
     - scripts/check_floorplan.py (utilization) in CI
     - reported (58% placed)

   * - R17
     - The plan claimed more than 200 cycles between a write and the next read of an address. The minimum is 121.
     - low
     - Corrected to more than 100 cycles.
     - model/ase_model.py --prove, assertion in ase_fft
     - proof passes (121 cycles), assertion passes in every bench run

   * - S1
     - rst_core_n falls while the scatter reads the channel map, so the address and enables change inside the macro's hold window and can upset stored entries. The engine restarts with a damaged map and gives wrong angles with no flag, which RTL simulation cannot show.
     - high
     - Every core reset clears MAP_VALID, and s_axis_tready stays low until software reloads the map and writes MAP_LOADED.
     - test=reset_core (reset during a scatter and a map access, then tready and MAP_VALID checked)
     - passes (bench)

   * - S2
     - Static IR at the run's average activity sees each grid row at about 21 mA, but the active row draws about 41 mA for the 18 us of its FFT. Row straps could pass at 1.6% while the SRAM share of the drop nearly doubles in silicon.
     - medium
     - Static drop is also run with the activity of one FFT on grid 0 and then on grid 1, each against 1.6%, and the row straps are sized for it. Electromigration keeps the run average.
     - scripts/ir_fft_rows.py on the routed design
     - passes on the clean run of commit 8286fd4 (0.53%)

   * - S3
     - The source sends 100 beats and pauses, and software starts BIST, which overwrites that snapshot buffer. The last 92 beats then complete a well-framed snapshot of march data, and false detections leave with a real range and Doppler tag.
     - high
     - BIST starts only when both snapshot buffers are empty, no snapshot is partly received and both grids are scanned. s_axis_tready stays low until the zero fill ends.
     - test=bist (BIST_START during a paused snapshot and with a full buffer waiting)
     - passes (bench)


   * - T1
     - The floorplan stage derived the die from the synthesized cell area on every run, so any change of the netlist would move the outline, the rows and the ten tap coordinates already given to the chip.
     - high
     - Die, core and tap centres are fixed figures in the floorplan and power-grid stages, with their derivation from 52% in the plan. The stage prints the utilization that the netlist gives.
     - floorplan, scan and power-grid stages on the synthesis database of aaedc8d, and the clean run
     - byte-identical databases to before; the clean run's floorplan identical (*Clean run of make signoff*)

   * - T2
     - Stages ran on NUM_CORES threads, so the same sources could give different databases, and repeated ECO rounds gave different slack (+0.023 and +0.043 ns for round 3).
     - high
     - Every stage runs on a fixed thread count (8, placement 4). NUM_CORES sets only the sign-off run and the checks.
     - the clean run from an empty build, compared stage by stage with aaedc8d
     - every stage byte-identical to aaedc8d up to ECO round 5, and round 6 identical to its preview; SIGNOFF PASS (*Clean run of make signoff*)

   * - T3
     - ECO round 6 protected seven pins named from the GDS of an earlier commit, one of them the generated instance hold16190, which a clean run need not create.
     - high
     - The round places its diodes by a rule found by query on the database that it loads: every SRAM input whose net spans 150 um or more.
     - round 6 on the round-5 database of aaedc8d (stopped before routing), then round 6 of the clean run
     - 311 diodes, 15 cells moved; the clean run's round 6 gave the same database as the preview, and its sign-off passed (setup +0.191 ns, antenna 0 nets)

   * - T4
     - The strict antenna probe ran a modified copy of the kit's antenna deck, which amounts to a second check of what sign-off's antenna check judges.
     - medium
     - The probe is withdrawn and its record kept. Long SRAM input nets get diodes by rule (T3), and antennas are judged by sign-off alone. The README lists the weakness of the kit's deck.
     - sign-off's antenna check on the clean run
     - passes, 0 nets (*Clean run of make signoff*)

   * - T5
     - The kit's extra DRC rules had never been run on the block, since sign-off leaves them out above 10,000 cells.
     - medium
     - One sign-off drc run with the extra rules included, on the final GDS.
     - make drc-extra on the final GDS of aaedc8d (*DRC with the kit's extra rules*)
     - passes, 862 rules and 0 markers, on the GDS of aaedc8d, on that of the preview of round 6 and on the release GDS of the clean run

   * - T6
     - Mutant 21 (STATUS.BIST_FAIL leaves out grid 0 bank 1) survives, because the kit's SRAM models never fail.
     - low
     - Sign-off's design check forbids a bench that reaches inside the design, and a fault-injecting SRAM model would replace the kit's model in every sign-off simulation. An own check outside sign-off, scripts/bist_fault.py, holds one read-data bit of a macro at 1 from outside the bench and checks that STATUS names that macro alone.
     - make check-bist-fault and check-bist-fault-final (grid 0 bank 1 and grid 1 bank 2, RTL and final netlist); make check-faults with a patch that reproduces the mutant
     - passes on the RTL and the final netlist of the clean run, and fails on the mutant's patch; mutant 21 still counts as a survivor in sign-off's mutant run

   * - E1
     - The release's ECO rounds take up every signal wire before detailed routing, so an ECO done the same way reroutes about 64,600 nets for about 150 new cells. Every net gets new parasitics; round 2 of the release took hold at fast to -0.049 ns, against +0.057 ns released.
     - high
     - Only the new and changed nets are routed. In a scratch copy every other net is held as special wiring, and the routed wires are spliced into the database, which the step checks net by net against the input.
     - [frozen] figure nets_rerouted as a goal; the ECO run record with the count and the slacks before and after
     - first ECO build: 715 nets routed in four attempts, 64,935 nets unchanged by digest, sign-off frozen passes with 820 nets rerouted against the goal of 1,000; 31 old clock nets among the rerouted ones moved the west trunk by 40 ps (*ECO 1 on the released database*). Closed without a fix: release 1.1 is laid out from the RTL, and the ECO runs at commit 70af3b2

   * - E2
     - The last round's repair sizes every path below 0.25 ns and every single-drive cell at 270 to 300 fF, and resized cells are unlocked in legalization (22 moved in round 5, 15 in round 6). Frozen placement lets no start cell move, and the names are known only after the run.
     - medium
     - Repair buffers only new and changed nets and sizes only new cells, since every start cell and unchanged net is held. Every start cell stays locked through legalization. Hold at a held cell's pin is mended by delay cells at the pin.
     - [frozen] placement and clock_tree with cells_moved = 0 as a goal
     - first ECO build: cells_moved 0 and cells_resized 0, frozen placement and clock_tree pass. Closed without a fix: release 1.1 is laid out from the RTL

   * - E3
     - 17 new clk_core flops on one new leaf buffer exceed the Liberty fanout limit of 8, which sign-off applies to clock nets.
     - medium
     - Three new leaf buffers of six flops, under a new buffer fed from a tree buffer three levels above the flops with a load to spare, chosen so that the new flops see the clock when their neighbours do. The tree buffer is listed under except.
     - sign-off electrical on the ECO database; [frozen] clock_tree
     - first ECO build: sign-off electrical and clocks pass; clock skew 0.708 ns against 0.70 ns released. In release 1.1, laid out from the RTL, the tree builder places the 18 flops like any others

   * - E4
     - A stall in cycle n-1 is registered at the end of n-1. CLEAR_COUNTERS in cycle n (no stall) leaves STALL_COUNT at 1, where the rule gives 0.
     - low
     - The clear of STALL_COUNT is delayed by one flop too, so both refer to the same cycle (18 flops).
     - bench cases, flow_control: CLEAR_COUNTERS in the cycle after, in and before a stall
     - passes (release 1.1 bench; the planted fault stall_clear_not_delayed fails it)

   * - E5
     - The ECO starts from the released routed database, which a clean build writes only after about 6.8 hours. The ECO and its sign-off add about 1.5 hours, past one session.
     - low
     - The ECO restarts from the saved released database (make eco1-restart) in a session of its own.
     - the ECO run record with its time
     - make eco1-restart at commit 70af3b2; the first build took about 3 hours, most of it in four route attempts, and the rebuild's route did not converge in six (*ECO 1 on the released database*). Closed without a fix: release 1.1 is laid out from the RTL

   * - E6
     - The release's three counters register their events and clear without a delay, so at the ports they restart one cycle earlier than STALL_COUNT with its delayed clear (E4). Cleared at the same moment during a stall with records taken every cycle, DETECTION_COUNT counts from the 15th clk_core cycle after the locked clk_reg edge and STALL_COUNT from the 16th.
     - low
     - None in the RTL, since the plan prescribes E4's delayed clear and release 1.0's counters must not change. *Loddon-ASE interface* states both boundaries, and the bench holds each counter to its own. Aligning them would take E4's flop out again (17 flops).
     - flow_control: both boundaries measured at one clk_reg to clk_core phase; the planted fault stall_clear_not_delayed
     - passes (release 1.1 bench: stalls counted from the 16th cycle, records from the 15th); the difference stays, as the plan asks

The status column gives the latest run of each covering test. Routed and extracted figures come from the clean ``make signoff`` of commit 8286fd4 (release 1.0) unless the row names another run.
