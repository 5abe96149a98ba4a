BIST with a faulty macro
========================

Mutant 21 of sign-off's mutant run makes STATUS.BIST_FAIL leave out grid 0
bank 1, while BIST_FAIL_MACRO still shows the bank. It survives because the
kit's SRAM models never fail, so every bank passes the march and the fail bits
stay 0. Sign-off's bench may not reach inside the design, so the test lives
outside it, in ``scripts/bist_fault.py``.

The script compiles the bench, the design and the kit's SRAM models in
Verilator with one more top module. That module forces one read-data bit
(A_DOUT[7]) of the chosen macro to 1 from time 0 and records every STATUS read
at the register port. The bench's bist test then ends at its own STATUS check
after the first BIST run, which is expected here. The check passes only if the
first STATUS read after the run has BIST_FAIL set and BIST_FAIL_MACRO equal to
that macro's bit alone, and if the bench ended at that check and quoted the
same STATUS. On a netlist, Yosys first maps the standard cells to logic from
their Liberty functions and flattens the design, and the macros are found by
name pattern.

Runs
----

On the RTL and on the final netlist of the build of commit aaedc8d, with the
script of commit 5aa4f2e (4 threads):

.. code-block:: text

   PASS bist_fault: grid0_bank1 named alone in STATUS (BIST_FAIL_MACRO = 0x002)
   PASS bist_fault: grid1_bank2 named alone in STATUS (BIST_FAIL_MACRO = 0x040)

The RTL build took 282 s and the netlist build 481 s, almost all of it C++
compilation. Two more RTL runs, on the same build, passed for the other
grid 1 banks that were tried:

.. code-block:: text

   PASS bist_fault: grid1_bank3 named alone in STATUS (BIST_FAIL_MACRO = 0x080)
   PASS bist_fault: grid1_bank0 named alone in STATUS (BIST_FAIL_MACRO = 0x010)

With ``tests/faults/bist_fail_bank_dropped.patch``,
which makes the mutant's change in the RTL, the check fails as it must:

.. code-block:: text

   FAIL bist_fault: grid0_bank1 not named alone in STATUS: BIST_FAIL 0, BIST_FAIL_MACRO = 0x002, expected BIST_FAIL 1 and 0x002

The clean ``make signoff`` of commit 8286fd4 ran both checks on its own build
and passed (*Clean run of make signoff*).

Not checked
-----------

- Only one bit stuck at 1 is tried, and only the first BIST run of the bench
  (on an idle engine) sees it, because the bench stops there.
- The kit's clock gate is replaced by a latch of the same function, and the
  netlist runs without delays.
- The kit's standard-cell Verilog models did not work in Verilator: with no
  fault the bench stopped on a register write that got no acknowledge. The
  cause was not traced, and the netlist runs use the Liberty functions instead.
- Mutant 21 still counts as a survivor in sign-off's mutant score.
