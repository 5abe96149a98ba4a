Loddon-ASE interface
====================

``loddon_ase`` takes one 192-channel snapshot per detection on an AXI4-Stream input, transforms it on a 64 x 16 azimuth-elevation grid and sends a 64-bit record for every peak on a valid/ready output. A register port on its own clock holds the configuration and the channel map. The testbench and the reference model (``model/ase_model.py``) are written from this note, and every figure that they check is given here once.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - clock
     - edge
     - function
   * - clk_core
     - in
     - 1
     -
     - north
     - core clock, 140 MHz
   * - rst_core_n
     - in
     - 1
     - async
     - north
     - core reset, active low
   * - s_axis_tvalid
     - in
     - 1
     - clk_core
     - north
     - snapshot beat valid
   * - s_axis_tready
     - out
     - 1
     - clk_core
     - north
     - snapshot beat accepted
   * - s_axis_tdata
     - in
     - 32
     - clk_core
     - north
     - I in [15:0], Q in [31:16], two's complement
   * - s_axis_tlast
     - in
     - 1
     - clk_core
     - north
     - last beat of a snapshot
   * - s_axis_tuser
     - in
     - 24
     - clk_core
     - north
     - range bin in [11:0], Doppler bin in [23:12], taken from the first beat
   * - m_det_valid
     - out
     - 1
     - clk_core
     - south
     - detection record valid
   * - m_det_ready
     - in
     - 1
     - clk_core
     - south
     - detection record taken
   * - m_det_data
     - out
     - 64
     - clk_core
     - south
     - detection record
   * - clk_reg
     - in
     - 1
     -
     - south
     - register clock, 50 MHz, asynchronous to clk_core
   * - rst_reg_n
     - in
     - 1
     - async
     - south
     - register reset, active low
   * - reg_req
     - in
     - 1
     - clk_reg
     - south
     - register request
   * - reg_we
     - in
     - 1
     - clk_reg
     - south
     - 1 for a write
   * - reg_addr
     - in
     - 10
     - clk_reg
     - south
     - word address
   * - reg_wdata
     - in
     - 32
     - clk_reg
     - south
     - write data
   * - reg_ack
     - out
     - 1
     - clk_reg
     - south
     - register acknowledge
   * - reg_rdata
     - out
     - 32
     - clk_reg
     - south
     - read data, valid while reg_ack is high
   * - test_mode
     - in
     - 1
     - static
     - south
     - 0 in function, 1 in scan
   * - scan_en
     - in
     - 1
     - static
     - south
     - scan shift enable
   * - scan_in
     - in
     - 8
     - clk_core, clk_reg
     - south
     - scan chain inputs (chain 7 on clk_reg)
   * - scan_out
     - out
     - 8
     - clk_core, clk_reg
     - south
     - scan chain outputs, 0 in the RTL

Every output is driven straight from a register, and no combinational path runs from an input to an output. In function mode test_mode and scan_en are 0.

Snapshot input
--------------

The input is an AXI4-Stream slave. A beat is transferred on a rising edge of clk_core at which s_axis_tvalid and s_axis_tready are both 1. A snapshot is the sequence of beats up to and including the beat with s_axis_tlast = 1. Beat k (k = 0 to 191) holds channel k. s_axis_tuser is taken from beat 0 and ignored on the others.

s_axis_tready is decided at snapshot boundaries. Once beat 0 of a snapshot has been accepted, s_axis_tready stays 1 until the snapshot ends, so a snapshot is never stalled part way through. Between snapshots s_axis_tready is 1 exactly when all of these held in the cycle before:

- the core is out of reset (see Resets),
- the zero fill that follows a core reset is over,
- CTRL.ENABLE is 1 in the core,
- STATUS.MAP_VALID is 1,
- no BIST run is pending or running,
- a snapshot buffer is free.

s_axis_tready is also 0 in the three cycles after every beat with TLAST, a framing error's included. After a good snapshot the filled buffer is handed to the scatter unit in those cycles. Apart from those three cycles, with two snapshot buffers and the schedule below, a source that sends back-to-back snapshots sees s_axis_tready fall between snapshots only when it runs faster than the engine.

Framing
~~~~~~~

A snapshot of exactly 192 beats, the last with TLAST, is good. Any other is a framing error:

- TLAST on beat k < 191 (a short snapshot). The snapshot is discarded at its TLAST.
- No TLAST on beat 191 (a long snapshot). The snapshot is discarded. Every further beat is accepted and dropped, up to and including the next beat with TLAST.

A framing error adds one to FRAME_ERROR_COUNT and gives no record. The buffer is reused for the next snapshot. A good snapshot adds one to SNAPSHOT_COUNT.

Channel map and scatter
-----------------------

The channel map has 256 entries of 16 bits. Entry k places channel k for k = 0 to 191. Entries 192 to 255 are stored and read back but are not used.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - [5:0]
     - azimuth cell az
   * - [9:6]
     - elevation cell el
   * - [14:10]
     - stored and read back, not used
   * - [15]
     - enable

The grid is 64 x 16 cells of complex 16-bit words, word {Q, I} with I in [15:0]. The grid address of cell (el, az) is a = {el, az}. Before a snapshot is placed, every cell is 0. For each enabled entry k, in increasing k, the scatter unit writes cell a_k with

.. code-block:: text

   I = I_k >>> 1,  Q = Q_k >>> 1

(arithmetic shift right by one, rounding toward minus infinity). A disabled entry places nothing. When two enabled entries name the same cell, the later channel (the higher k) is the one that stays. The halving keeps the FFT from overflowing (see Arithmetic).

FFT
---

The FFT unit runs a 64-point transform along every row (azimuth) and then a 16-point transform along every column (elevation), in place, decimation in frequency. Stage s (1 to 10) works on address bit b:

.. list-table::
   :header-rows: 1

   * - stage s
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
   * - address bit b
     - 5
     - 4
     - 3
     - 2
     - 1
     - 0
     - 9
     - 8
     - 7
     - 6
   * - scaled
     - yes
     - yes
     - yes
     - yes
     - yes
     - yes
     - yes
     - yes
     - no
     - no

In stage s every address i with bit b = 0 is paired with j = i + 2^b. Let e = b for a row stage and e = b - 6 for a column stage, and let t be the low e bits of az (row stage) or of el (column stage) of i. The twiddle index is m = t * 2^(5-e), from 0 to 31, and the twiddle is

.. code-block:: text

   wr[m] = round(32767 cos(2 pi m / 64)),  wi[m] = -round(32767 sin(2 pi m / 64))

With x = word i and y = word j, and all arithmetic exact on integers:

.. code-block:: text

   sum  = x + y
   diff = x - y
   pr   = diff.re * wr - diff.im * wi
   pi   = diff.re * wi + diff.im * wr

In a scaled stage word i becomes (sum + 1) >>> 1 and word j becomes (p + 2^15) >>> 16, for each of the real and imaginary parts. In an unscaled stage word i becomes sum and word j becomes (p + 2^14) >>> 15. The results always lie in [-32768, 32767] (see Arithmetic), so the RTL keeps 16 bits with no saturation.

After the last stage, bin (el, az) of the spectrum is at grid address {bitrev4(el), bitrev6(az)}. The result does not depend on the order of butterflies within a stage.

Arithmetic
~~~~~~~~~~

We scale in the first eight stages and not in the last two, with the input halved by the scatter unit. At most 192 cells are non-zero, and each input word has a magnitude of at most 16384 * sqrt(2) = 23,170. After stage s each word is a twiddled sum of 2^s input cells, of which at most min(2^s, 192) are non-zero. With one halving in each of the first eight stages, the magnitude is at most 23,170 * min(2^s, 192) / 2^min(s, 8) plus the rounding error, which is at most 23,170 (stages 1 to 7) and 17,378 (stages 8 to 10). The rounding of stages 1 to 8 is doubled twice by the unscaled stages, so it adds less than 25 over the ten stages, and no part reaches 32,768 for any input and any channel map. The model checks the bound stage by stage (largest bound 23,175) and on the worst-case inputs.

A full-scale plane wave on 192 channels gives a peak magnitude of 192 * 23,170 / 256 = 17,378, about half of full scale. Scaling all ten stages would give a quarter of that, and the model's dynamic-range analysis (``model/ase_model.py --analysis``) puts the signal-to-noise ratio of this schedule 8 dB above it at full scale and 3 to 6 dB above it at -40 to -60 dBFS.

Peak search
-----------

The peak unit reads the transformed grid in bin order, column by column (az = 0 to 63, and within a column el = 0 to 15), and clears each word to 0 after reading it. For each bin it forms the power

.. code-block:: text

   p = I * I + Q * Q   (32-bit unsigned)

The grid wraps at its edges, so the neighbours of az = 0 include az = 63 and those of el = 0 include el = 15. A bin c is a peak when p(c) > THRESHOLD (unsigned) and, over its eight neighbours,

- p(c) > p(n) for each neighbour n at (az - 1, el - 1), (az - 1, el), (az - 1, el + 1) and (az, el - 1),
- p(c) >= p(n) for each neighbour n at (az + 1, el - 1), (az + 1, el), (az + 1, el + 1) and (az, el + 1),

with the indices taken modulo 64 and 16. Of two equal neighbours that are otherwise both maxima, exactly one is a peak, the one whose other lies in its second group. A plateau along one row or one column reports its first bin in increasing circular order, so an equal pair at az 63 and az 0 is reported at az 63. Other plateaus follow the two groups and can give more than one peak. A plateau that closes on itself (a whole row or column of equal bins, or an exactly flat spectrum) has no first bin and gives no peak. The threshold is sampled when the scan of a snapshot starts and is held for that snapshot.

Interpolation
~~~~~~~~~~~~~

For a peak at (el, az) with power p0, let pl and pr be the powers at az - 1 and az + 1 (same el), and pd and pu those at el - 1 and el + 1 (same az), all modulo the grid size. The azimuth offset is

.. code-block:: text

   d = 2 * p0 - pl - pr
   offset_az = 0                                   if d = 0
             = sign(pr - pl) * floor(64 * |pr - pl| / d)   otherwise

and the elevation offset is the same with pd and pu. The offsets are in units of 1/128 bin, from -64 to 64, and are the vertex of the parabola through the three powers.

Detection record
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - [11:0]
     - range bin, from s_axis_tuser[11:0]
   * - [23:12]
     - Doppler bin, from s_axis_tuser[23:12]
   * - [29:24]
     - azimuth bin az
   * - [33:30]
     - elevation bin el
   * - [41:34]
     - azimuth offset, two's complement, 1/128 bin
   * - [49:42]
     - elevation offset, two's complement, 1/128 bin
   * - [63:50]
     - p0[31:18]

The records of a snapshot leave in the order az = 1, 2, ..., 63, then az = 0, and within each column in increasing el. Every record of a snapshot leaves before any record of a later snapshot. A snapshot has at most 256 peaks.

Detection output
~~~~~~~~~~~~~~~~

m_det is a valid/ready port. A record is taken on a rising edge of clk_core at which m_det_valid and m_det_ready are both 1. Once m_det_valid is 1 it stays 1, and m_det_data stays unchanged, until the record is taken. m_det_data is 0 while m_det_valid is 0. Back-pressure on m_det_ready stalls the peak scan when the record queue is full, and through it the ping-pong. Nothing is dropped. STALL_COUNT counts the clk_core cycles in which a record waits with m_det_ready at 0.

Latency and throughput
~~~~~~~~~~~~~~~~~~~~~~

Snapshots are processed in the order they arrive. With m_det_ready held at 1 and the engine idle, the last record of a snapshot is offered within 4,500 clk_core cycles (7,060 with one butterfly) of the edge that accepted its last beat. This holds for a snapshot followed by idle time (no later snapshot is needed to push it out). With back-to-back good snapshots and m_det_ready held at 1, the engine takes at most 3,000 clk_core cycles per snapshot in the steady state.

Register port
-------------

The register port is a four-phase handshake sampled on rising edges of clk_reg.

1. The master raises reg_req with reg_we, reg_addr and reg_wdata, and holds all four until it sees reg_ack = 1.
2. The block raises reg_ack. For a read, reg_rdata holds the data while reg_ack is 1.
3. The master lowers reg_req.
4. The block lowers reg_ack. The master raises reg_req again only after it has seen reg_ack = 0.

reg_rdata is 0 while reg_ack is 0, and on the acknowledge of a write. A register of the register file is acknowledged on the second rising edge after reg_req is sampled at 1. An access that goes to the core (map entries, COMMAND, STATUS and the counters) is acknowledged when the core has carried it out, within 12 clk_reg cycles of its request. A copy of the configuration goes first after a write of CTRL or THRESHOLD and after either reset, and then the bound is 18 clk_reg cycles, from the request or from the core becoming ready, whichever is later. Map entries also wait while a scatter is reading the map (at most 200 clk_core cycles) and while a BIST run is pending or running.

Register map
~~~~~~~~~~~~

reg_addr is a word address.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - side
     - contents
   * - 0x000
     - ID
     - R
     - 0x4153_4501
     - register file
     - block identifier
   * - 0x001
     - CTRL
     - RW
     - 0x0000_0000
     - register file
     - [0] ENABLE, other bits read 0
   * - 0x002
     - THRESHOLD
     - RW
     - 0x0001_0000
     - register file
     - power threshold of the peak search
   * - 0x003
     - COMMAND
     - W
     -
     - core
     - [0] MAP_LOADED, [1] BIST_START, [2] CLEAR_COUNTERS, reads as 0
   * - 0x004
     - STATUS
     - R
     - 0
     - core
     - see below
   * - 0x005
     - SNAPSHOT_COUNT
     - R
     - 0
     - core
     - good snapshots accepted, [15:0], wraps
   * - 0x006
     - FRAME_ERROR_COUNT
     - R
     - 0
     - core
     - framing errors, [15:0], wraps
   * - 0x007
     - DETECTION_COUNT
     - R
     - 0
     - core
     - records taken at m_det, [15:0], wraps
   * - 0x008
     - STALL_COUNT
     - R
     - 0
     - core
     - clk_core cycles in which m_det_valid is 1 and m_det_ready is 0, [15:0], saturates at 0xFFFF (release 1.1)
   * - 0x100 to 0x1FF
     - MAP[k]
     - RW
     - undefined
     - core
     - channel map entry k = reg_addr[7:0], in [15:0]
   * - others
     -
     - R
     - 0
     - register file
     - read 0, writes ignored

Bits that a row does not list read 0.

The STATUS bits are these:

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - [0]
     - MAP_VALID
     - set by COMMAND.MAP_LOADED, cleared by a core reset and by the start of a BIST run
   * - [1]
     - BUSY
     - a snapshot is being received, held in a buffer, transformed or scanned (records waiting in the queue after the scan do not count)
   * - [2]
     - BIST_RUNNING
     - a BIST run is pending, running or zero-filling the grids
   * - [3]
     - BIST_DONE
     - a BIST run has finished since the last core reset
   * - [4]
     - BIST_FAIL
     - the last BIST run found a fault in some macro
   * - [26:16]
     - BIST_FAIL_MACRO
     - one bit per macro: 0 to 3 grid 0 banks 0 to 3, 4 to 7 grid 1 banks 0 to 3, 8 and 9 snapshot buffers 0 and 1, 10 channel map

COMMAND bits are actions. MAP_LOADED sets MAP_VALID, except while a BIST run is running or zero-filling, when it is ignored. A MAP_LOADED that arrives while a run is only pending is taken, and the start of the run then clears MAP_VALID again. CLEAR_COUNTERS clears the counters (see Counters). Several bits may be set in one write, and are carried out in the order MAP_LOADED, CLEAR_COUNTERS, BIST_START.

Counters
~~~~~~~~

SNAPSHOT_COUNT, FRAME_ERROR_COUNT, DETECTION_COUNT and STALL_COUNT are kept in the core. Their events are seen at the ports on clk_core edges: a beat with TLAST accepted (a good snapshot or a framing error), a record taken, and for STALL_COUNT a cycle in which m_det_valid is 1 and m_det_ready is 0. Every counter takes in an event through a register, one cycle after the cycle in which it is seen.

A read returns the events seen up to two cycles before the cycle in which the core carries out the read. An event seen in the cycle just before is counted one cycle later and shows at the next read. This lag is the same for all four counters.

CLEAR_COUNTERS acts in the cycle after the core carries out the write (the clear's cycle). STALL_COUNT counts the stalls from the clear's cycle on, so a stall in the same cycle as the clear is counted after it and every earlier stall is cleared. STALL_COUNT's clear passes through a register, as its stall does, to keep this rule exact. The first three counters are cleared without that register, and count from one cycle earlier: an event seen in the cycle before the clear's cycle is counted after it. This is the behaviour of release 1.0, which release 1.1 keeps, so at the ports STALL_COUNT restarts one clk_core cycle after the other three.

The first three counters wrap at 16 bits. STALL_COUNT stops at 0xFFFF and holds it until CLEAR_COUNTERS or a core reset clears it.

The cycle in which the core carries out an access is not visible at the ports. A testbench that issues its accesses at a fixed phase between clk_reg and clk_core sees the same cycle every time, and can check the boundaries above against each other.

Configuration
~~~~~~~~~~~~~

CTRL and THRESHOLD are held in the register file and copied to the core. A write is acknowledged at once, and the core takes the new value within 12 clk_reg cycles. The core samples ENABLE when it decides on a new snapshot and THRESHOLD when a scan starts, so each snapshot sees one value of each. Clearing ENABLE lets a snapshot being received finish, and every accepted snapshot is processed to its records.

Accesses that meet
~~~~~~~~~~~~~~~~~~

- A map access and the scatter unit. The core carries out a map access only between scatters. A map write acknowledged before a scatter starts is used by that scatter, and one still waiting when a scatter starts is used from the next scatter on. Every snapshot is placed with one consistent map.
- A map access and BIST. A map access that arrives while a BIST run is pending or running is carried out after the zero fill, so a write survives the BIST.
- Register writes and the running engine. CTRL and THRESHOLD take effect at the sampling points above. Writes in flight never change a snapshot part way through.
- BIST_START while the engine runs. The core stops accepting snapshots at the next boundary. A snapshot being received is received to its end. The BIST waits until both snapshot buffers are empty and both grids have been scanned, so every accepted snapshot is processed first. s_axis_tready stays 0 from then until the zero fill ends, and MAP_VALID is 0 afterwards. BIST_START while a run is pending or running is ignored.
- Two writes of the same register are carried out in the order of their handshakes. The port allows one access at a time, so no two register accesses meet.

BIST
~~~~

A BIST run tests all 11 macros with a March C- algorithm (up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0) on all 256 words with solid data backgrounds, through the macros' BIST ports. The grid banks are written on port B and read on port A. A run takes at most 2,600 clk_core cycles and the zero fill of both grids 512 more, so on an idle engine STATUS.BIST_RUNNING falls within 3,200 clk_core cycles of BIST_START's acknowledge. The run destroys the channel map and the snapshot buffers, which is why the core waits for them to be empty. Software must load the map again and write MAP_LOADED before traffic resumes.

Resets
------

Each reset is asserted asynchronously and released through a reset synchronizer on its own clock. The clock must run while a reset is released. In scan (test_mode = 1) the synchronizers are bypassed and the pin drives the domain's reset directly.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - in reset
   * - rst_core_n
     - 3 clk_core cycles
     - core logic, record queue, counters, STATUS
   * - rst_reg_n
     - 3 clk_reg cycles
     - register file, register port, the clk_reg side of the crossings

A domain is in reset from the falling edge of its reset pin until the third rising edge of its clock after the rising edge of the pin. The core is also held not ready for 16 clk_core cycles after that, so that the register side sees every core reset however short.

Core reset alone
~~~~~~~~~~~~~~~~

- s_axis_tready is 0 and m_det_valid is 0 (m_det_data 0) while the core is in reset and not ready. Records in the queue and snapshots in process are lost.
- The core zero-fills both grids (at most 512 cycles), clears MAP_VALID, the counters and the BIST flags. The map contents are undefined after a core reset, because the reset can interrupt a map access. Software must load the map and write MAP_LOADED, so s_axis_tready stays 0 until then.
- The register file keeps its values. When the core is ready again, the register side sends the whole configuration to the core before any other access, so the core never runs on values that software did not write.
- A write of COMMAND with MAP_LOADED whose request the register port samples at or before the second rising clk_reg edge after rst_core_n falls, and that has not been acknowledged by then, does not set MAP_VALID, because it was meant for the map from before the reset. Its other bits are carried out when the core is ready. A MAP_LOADED sampled after that edge is carried out when the core is ready and sets MAP_VALID.
- Register accesses to the core wait while the core is in reset and are then carried out. reg_ack is never given for data from a core in reset. The configuration crosses first, so an access that is still waiting when the core becomes ready takes at least as long from that moment to its reg_ack as a fresh access to the core takes from its request.

Register reset alone
~~~~~~~~~~~~~~~~~~~~

- reg_ack is 0 and reg_rdata is 0 while the register side is in reset, and requests are not taken. A request still high when the reset ends is taken as a new access at the next rising edge.
- The register file returns to its reset values, and the register side then sends that configuration to the core, which takes it within 12 clk_reg cycles of the end of the reset, so ENABLE becomes 0 in the core. The engine stops taking snapshots at the next boundary, and every snapshot already accepted is processed to its records.
- An access in progress when rst_reg_n falls is either carried out in the core exactly as issued, or not at all. It is never carried out with other data, because the held address and data of a crossing have no reset. It is not acknowledged. A map access that is still waiting in the core for a scatter or a BIST run is dropped, so it holds back neither the configuration nor the accesses after it.
- The map, the counters, MAP_VALID and the record queue are not affected.

Both resets
~~~~~~~~~~~

Each side behaves as above. The order of the releases is free.

Test mode
---------

With test_mode = 1 the SRAM enables are held at 0, so no macro is accessed while scan data shifts, and the clock gates are open while scan_en = 1. There are eight scan chains, scan_in[i] to scan_out[i]. Chains 0 to 6 are on clk_core and chain 7 on clk_reg. The chains are inserted after synthesis, and scan_out is tied to 0 in the RTL. After scan use, the core and register resets must be applied, and the map loaded again.

Releases
--------

Release 1.0 has no STALL_COUNT. Its address 0x008 is one of the others, so it reads 0, ignores writes and is acknowledged by the register file. Release 1.1 adds STALL_COUNT at 0x008. It is read through the core and acknowledged with the timing of the other counters, a write to it is ignored, and CLEAR_COUNTERS and a core reset clear it with them.

Release 1.0 also differs from this document at two resets. A register reset that cuts a map access waiting in the core for a scatter or a BIST run leaves that access in the core until it is carried out, and the reset configuration and every later access wait behind it. A MAP_LOADED that a core reset cuts is sent again after the reset and sets MAP_VALID. Release 1.1 behaves as sections "Core reset alone" and "Register reset alone" state. Nothing else at the ports or registers differs between the two releases.
