Planted faults of the own checks
================================

``make check-faults`` ran on the build of the clean ``make signoff`` of commit
8286fd4 and ended with status 0. Each own check failed on its planted fault
with its own verdict:

.. code-block:: text

   FAIL scan_shift: chains broken 1 (3)
   FAIL scan_shift: SRAM enables seen during shift 1481
   FAIL xprop_reset: 1 of 11 control outputs unknown after reset: m_det_valid (from cycle 557)
   FAIL em_supply: 425.2% of the supply limit at 1.25 x peak, over on TopMetal1
   FAIL em_clock: 292.7% of the derated limit on a clock-trunk net
   FAIL loop_latency: loop_edges 9 over the limit of 8
   FAIL bist_fault: grid0_bank1 not named alone in STATUS: BIST_FAIL 0, BIST_FAIL_MACRO = 0x002, expected BIST_FAIL 1 and 0x002

The faults lie in tests/faults. Two break the scan netlist (a chain link cut,
an SRAM enable left on in shift), one removes a register's reset, two raise
the current of one supply strap and one clock trunk, one adds a butterfly
pipeline stage, and one patch makes the change of sign-off's mutant 21.
``make check-faults`` runs each check on its fault and fails unless the check
fails with the verdict that the fault should give.

Not checked: each check meets only its one planted fault, and the supply and
trunk faults set a current or add capacitance rather than edit the layout.
