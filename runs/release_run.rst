Release run
===========

``signoff run --release`` judged the build of the clean ``make signoff`` of
commit 8286fd4 (*Clean run of make signoff*) at that commit, in an output folder of its
own:

.. code-block:: text

   signoff run signoff/loddon_ase.toml --release --out build/signoff_release -j 6

It passed 31 checks. Record was among them this time, and every recorded
figure matched runs/signoff.csv as the clean run had written it.

.. code-block:: text

   PASS  antenna      1 of 1 items passed, 81 s
   PASS  electrical   19 of 19 items passed, 382 s
   PASS  slack        39 of 39 items passed, 387 s
   PASS  clocks       16 of 16 items passed, 525 s
   PASS  drc          3 of 3 items passed, 878 s
   PASS  bench        16 of 16 items passed, 949 s
   PASS  lvs          12 of 12 items passed, 986 s
   PASS  gatesim      24 of 24 items passed, 1168 s
   PASS  power        4 of 4 items passed, 1224 s
   PASS  mutants      2 of 2 items passed, 1380 s
   PASS  ir           2 of 2 items passed, 1403 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS loddon_ase: 31 passed; not applicable: frozen, rebuilt, levels

Timing
------

Worst path of each mode, corner and check, from the release run's reports
(timing/MODE/CORNER/setup.rpt and hold.rpt):

======= ====== ====== ======= ================================================================
mode    corner check  slack   path
======= ====== ====== ======= ================================================================
func    slow   setup  +0.191  u_det_out.read_pointer[1] to m_det_data[34]
func    slow   hold   +0.160  snapshot buffer 0 write_data_q[18] to its macro
func    typ    setup  +1.780  input s_axis_tvalid to u_rx.rx_tuser[17]
func    typ    hold   +0.104  snapshot buffer 0 write_data_q[18] to its macro
func    fast   setup  +2.600  input s_axis_tvalid to u_rx.rx_tuser[17]
func    fast   hold   +0.057  u_agent.cfg_threshold[4] to the SCD pin of u_peak.held_first[365]
shift   slow   max    +2.922  input rst_core_n to the reset pin of u_bist.address[1]
shift   slow   hold   +0.173  u_det_out entry 3 data[44] to u_interp step 7 half_az[4]
shift   typ    max    +4.576  input rst_core_n to the reset pin of u_bist.address[7]
shift   typ    hold   +0.107  u_det_out entry 3 data[44] to u_interp step 7 half_az[4]
shift   fast   max    +5.514  input rst_core_n to the reset pin of u_bist.address[7]
shift   fast   hold   +0.057  u_agent.cfg_threshold[4] to the SCD pin of u_peak.held_first[365]
======= ====== ====== ======= ================================================================

The worst hold path, function mode at fast (clock tree shortened). The launch
register sits behind the register file's clock gate and the capture register
behind the peak unit's, and the path is one scan link with no logic between:

.. code-block:: text

   0.5839 ^ u_agent.u_config_gate.u_cell/GCLK (sg13g2_slgcp_1)
   0.7754 ^ u_agent.cfg_threshold[4]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
   0.9264 v u_agent.cfg_threshold[4]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
   0.9278 v u_engine.u_peak.held_first[365]$_DFF_P_/SCD (sg13g2_sdfrbpq_1)
            0.9278   data arrival time
   0.5567 ^ u_engine.u_peak.u_first_gate.u_cell/GCLK (sg13g2_slgcp_1)
   0.9442 ^ u_engine.u_peak.held_first[365]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
   0.0500    0.9942   clock uncertainty
  -0.0246    0.9696   clock reconvergence pessimism
  -0.0987    0.8709   library hold time
            0.0569   slack (MET)

In shift mode the worst figure is the 7 ns maximum delay from the rst_core_n
input to the reset pins of the BIST address registers (a recovery check). The
shift-mode clocks run at 20 MHz, and setup between registers has more than 25
ns to spare. The worst setup path at slow in function mode is quoted in the
README. Its launch register hangs on the east tap tree and its capture register
behind the record queue's output gate, 0.38 ns earlier as reported.

Power, IR drop and electromigration
-----------------------------------

.. code-block:: text

   pass total | 107.7 mW on the run test=workload, mode func, corner typ_1p20V_25C
   pass drop/VSS | 0.26208 % (at most 1.6), 3.14 mV at clkbuf_5_8__f_clk_core_east_tap_2_net (3053.24, 192.477)
   pass drop/VDD | 0.31858 % (at most 1.6), 3.82 mV at clk_core_delay_5216031 (2930.95, 196.837)
   note: static, with ideal supplies: VSS over its 5 pin shapes on TopMetal1; VDD over its 5 pin shapes on TopMetal1

Sign-off makes no electromigration check of its own. The own checks of the
clean run, on the same database and IR analysis, gave:

.. code-block:: text

   PASS em_supply: 96.4% of the supply limit at 1.25 x peak on the worst layer
   PASS em_clock: 133 trunk nets, worst 34.4% of the derated limit (61.4% of 0.28 x LEF)
   PASS ir_fft_rows: 0.53% worst drop with one grid's FFT, limit 1.6%

DRC, LVS and antennas
---------------------

.. code-block:: text

   pass deck | ran 590 KLayout rules; markers in .../signoff_release/drc
   note: the kit's extra rules were not run: this is a release of over 10,000 cells
   note: density was not checked
   pass opens | 0 opens
   pass shorts | 0 shorts
   pass top/loddon_ase | compared 195173 instances, 65478 nets and 226 ports
   note: black boxes, not checked inside: RM_IHPSG13_1P_256x16_c2_bm_bist, RM_IHPSG13_1P_256x32_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
   pass nets | 0 nets break an antenna rule

The kit's extra DRC rules ran on the same GDS in ``make drc-extra`` and passed
with no marker, 862 rules in 87 minutes (*DRC with the kit's extra rules*).

Not checked
-----------

The run's own notes name what it left out or estimated:

- Density, since the block has no fill.
- The SRAM macros inside, which both DRC and LVS treat as the kit's black boxes.
- Exact slow and fast parasitics. They are the nominal extraction scaled by 1.12
  and 0.88.
- Equivalence with the RTL with scan_en and test_mode at 0 only, and without
  the eight scan outputs.
- Clock-domain crossings beyond their structure. The rst_core_n crossing is
  listed with a reason and not verified, and shift mode was not searched.
- Glitch power, since the activity comes from a run without cell delays.
- Some LEF58_ENCLOSURE rules, which the router's checker skips, and the
  spacing of nets with a non-default rule, which is held to the LEF's.
- Electromigration on signal nets other than the clock trunks, which sign-off
  does not check and the own checks do not cover.
