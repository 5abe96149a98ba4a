ECO 1 on the released database
==============================

ECO 1 adds STALL_COUNT (*Loddon-ASE plan*, section "ECO 1: stall counter") to the released database of release 1.0 (the clean ``make signoff`` of commit 8286fd4). This record covers the first complete build of the ECO database and its sign-off, which failed, and the rebuild that followed. The stage scripts are those of commit 3b7f35c, with the cone comparison of the commit that adds this record for the rebuild.

First build
-----------

Synthesis of the patched copy gave 92,177 cells by our count (sign-off's size check: 92,166 against 93,000). The cone comparison found 18 new and 32 changed registers and 258 gates in their cones (413 synthesis buffers left out). The stage then ran as planned:

.. code-block:: text

   ECO: 65652 start cells
   ECO: 18 new scan flops and 258 gates
   ECO: 32 changed registers take new cones
   ECO: 135 cells removed that drove nothing
   ECO: 81 neighbouring flops, clock arrival 2.104 ns at slow, leaf stage 0.153 ns, stage above 0.194 ns
   ECO: predicted arrival at the new flops 2.098 ns at slow
   ECO: new flops around 1729.2 352.4 um, fed from clkbuf_2_3_0_clk_core_west_tap_3_net (sg13g2_buf_8, 5 loads) 198.0 um away
   ECO: chain 4 grows from 1224 to 1242 flops
   ECO after_repair: slow setup 0.191 ns hold 0.160 ns
   ECO after_repair: fast setup 2.496 ns hold 0.057 ns
   ECO: 299 cells added, 135 removed, 466 nets to route (167 wires taken up)

Three earlier runs of the stage had failed and were fixed before this one. The first took a delay buffer of the tree (sg13g2_buf_2) as the feeder of the new leaves, and the second a buffer that feeds clock gates, which left the new flops 0.7 ns early (hold -0.309 ns at slow before repair). The feeder is now chosen among the free tree's sg13g2_buf_8 and sg13g2_buf_16 by the clock arrival of the neighbouring flops. The third stopped in the resizer's hold repair (RSZ-3017), which cannot put a buffer in front of a held cell's pin, here the scan input of the chain flop after the new string. Delay cells at the pins replaced it, and none was needed.

Routing
-------

The route of the changed nets, with every other net held as special wiring, needed four attempts of eight iterations. 183 held nets whose Metal1 or Metal2 wires crossed a new cell were routed with the listed ones from the start, and the router's markers named 51, 9, 4 and 2 more held nets in turn. The fourth attempt ended clean:

.. code-block:: text

   route_changed_nets: 64933 nets held as special wiring, 183 more routed since their wires cross a new cell (101 s)
   route_changed_nets: detailed route done (1275 s)
   route_changed_nets: 0 router violations
   route_changed_nets: 0 listed nets over the antenna ratio
   route_changed_nets: held nets digest c6b64613b977dab2... before, c6b64613b977dab2... after
   route_changed_nets: 715 nets routed and connected, 64935 nets unchanged (1316 s)

Each attempt took 20 to 35 minutes on eight threads, most of it in the router's first iterations among the new cells. The first route was run from the stage's list and the later attempts from the list that the earlier ones wrote, which is what ``eco/route.sh`` does by itself. One attempt stopped because the markers named VDD, which is never routed; supply nets are now left out of the markers' list. A trial that legalized the new cells with two free sites on either side spread them only from 80 to 104 um in x and still ended its first attempt at 33 violations, so it was stopped and not kept.

Fill found 0 antenna violations on the whole block. The flow's extraction after finishing read:

.. code-block:: text

   slow   setup    0.094 ns  hold    0.178 ns
   fast   setup    2.488 ns  hold    0.042 ns

Sign-off of the first build
---------------------------

``signoff run signoff/loddon_ase_eco1.toml`` on this database gave SIGNOFF FAIL: 26 checks passed, among them frozen, slack, electrical, clocks, routing, antenna, drc, crossings, bench, coverage, mutants, faults and goals. Equivalence, rtl, gatesim, power, ir and record failed:

.. code-block:: text

   FAIL  equiv        5 of 6 items passed, 654 s
           fail registers: 1 of 8713 registers' next states differ from the synthesised netlist: u_regs.state[4]
   fail final/test=single: fails from seed1, seed2, seed3, ones: BENCH FAIL: no reg_ack for  read of address 008 in 20000 clk_reg cycles
   FAIL  rtl          4 of 6 items passed, 1334 s

The register port's state machine did not take 0x008 into the core. The next state of u_regs.state[4] depends on the new decode only when reg_addr is exactly 0x008 in the decode state, and the cone comparison had judged the restructured cone on 4,096 random patterns, which never hit that case. Power and IR failed because the workload run on the final netlist hangs on the same read, and record because runs/signoff.csv had no figures of the ECO configuration yet.

The cone comparison now proves each restructured cone: every input pattern up to 20 leaves, and the SMT solver z3 above that, where an undecided cone counts as changed. On the same netlists it finds u_regs.state[4] changed (33 changed registers, 260 gates) and proves the other 2,953 cones unchanged. It took 21 minutes against 47 s before.

Figures of the first build, against release 1.0:

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - release 1.0
     - first ECO build
   * - setup, slow / typical / fast
     - +0.191 / +1.780 / +2.600 ns
     - +0.094 / +1.772 / +2.593 ns
   * - hold, slow / typical / fast
     - +0.160 / +0.104 / +0.057 ns
     - +0.178 / +0.109 / +0.042 ns
   * - cells added / removed / resized / moved
     - (start)
     - 299 / 127 / 0 / 0
   * - nets rerouted
     - (start)
     - 820
   * - clock skew, latency at slow
     - 0.70, 2.089 ns
     - 0.708, 2.100 ns
   * - synthesized cells (size check)
     - 91,616
     - 92,166

Two losses against the release were traced and are not yet fixed:

- Setup +0.094 ns at slow is a new path, the 16-bit increment of STALL_COUNT from stall_count[0] to stall_count[13], 24 stages of single-drive gates. The repair held it to +0.2 ns on placement estimates, and the routed wires cost 0.11 ns. A sizing round on the ECO's own extraction, limited to the counter's cells, is the fix.
- Hold +0.042 ns at fast is an old scan link in the peak unit (ring_column[982] to tap_right_low[20]). Its capture clock came 40 ps later than in the release, at clk_core_west_node_0, because the route took up 31 old clock nets, among them the west branch trunk clk_core_west_branch_net, whose wires crossed new cells or were named by the router's markers. The fix is to hold every clock net that the ECO does not change. A trial with clock nets held ended its first attempt with 294 violations and was stopped for lack of time.

Rebuild
-------

The rebuild runs ``make eco1-layout`` from the saved released database with the proved cones, in one make run this time. The cone comparison (run beforehand with the same script on the same netlists, whose output make took up) and the stage gave 18 new and 33 changed registers, 260 gates, 301 cells added and 149 removed (134 of them gates, 15 antenna diodes), 471 nets to route, and after repair +0.191 ns setup at slow and +0.057 ns hold at fast on estimates, as in the first build.

Its route did not converge as fast. With 184 held nets over new cells routed from the start, four attempts of eight iterations ended at 124, 11, 5 and 107 violations and added 47, 10, 1 and 8 held nets to the list. The router's result is not monotone in the list, so the loop of short attempts is a poor search, and each attempt costs 25 to 35 minutes. A fifth attempt ended at 4 violations and added 1 held net, and the last attempt, of 64 iterations on 538 listed nets, was running when the session's time ran out. Its result and the rebuild's sign-off are not in this record. Routing the held nets around the new cells as a window from the start, or spreading the new cells' placement with the rows' free sites in view, are the next things to try.

End of the ECO
--------------

The session's end stopped the last attempt, and the machine that held the released database and the ECO's build was then replaced, so neither the attempt's result nor the rebuild's sign-off exists. The next change to the block mended three defects of the RTL at its resets and in test mode and moved power to the workload's sustained window, which could have called for a change of the power grid that an ECO on the routed database cannot make. Release 1.1 was therefore laid out from the RTL with STALL_COUNT in the sources (*Release 1.1 from the RTL*). The ECO's scripts, patches and configuration stay in ``eco/`` and ``signoff/loddon_ase_eco1.toml`` and run at commit 70af3b2.
