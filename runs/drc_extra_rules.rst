DRC with the kit's extra rules
==============================

Sign-off runs the kit's main DRC rules on every run and leaves the extra ones
out above 10,000 cells, as a release does. We ran sign-off's drc once with the
extra rules included, on the final GDS of commit aaedc8d, so that each marker
could be fixed at its cause before the clean run reached its GDS. The run is
``make drc-extra``, which writes a copy of the sign-off configuration with
``extra_rules = true`` and a patience of 8 and runs only the drc check:

.. code-block:: text

   signoff run <copy>/loddon_ase_extra_drc.toml --only drc -D build=<build of aaedc8d> --out <folder> -j 3

Result
------

The check passed with no marker in 95 minutes. The longest of the extra rule
sets ran for 88 minutes on one core:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 5714 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x16_c2_bm_bist, RM_IHPSG13_1P_256x32_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
           note: density was not checked

   Number of DRC errors for maximum rule set: 0
   KLayout DRC run for maximum ruleSet completed in 5288.31 seconds

============================== ==========================================
item                           result
============================== ==========================================
gds/wires                      0 shapes of the database missing from the GDS
gds/cells                      0 cells differ between the GDS and the database
deck                           862 KLayout rules, 0 markers
============================== ==========================================

The front-end, back-end, well and extra rule sets each wrote an empty marker
database. No marker needed a fix.

Not checked
-----------

- The SRAM macros are the kit's black boxes, so nothing inside them was checked.
- Density was not run. The block has no fill, and fill and density are left to
  the chip.
- The first run judged the GDS of aaedc8d, whose last ECO round differs from
  that of release 1.0. The runs below cover the later GDS files.

Preview of the last round
-------------------------

The same run on the GDS of the preview of the last ECO round (the round-5
database of aaedc8d with the 311 SRAM input diodes, *Clean run of make signoff*)
passed as well: 862 rules, no marker, 105 minutes with the machine shared.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 6301 s
   Number of DRC errors for maximum rule set: 0

Release GDS
-----------

``make drc-extra NUM_CORES=3`` then ran on the GDS of the clean ``make
signoff`` of commit 8286fd4, which is release 1.0 (sha256 e59f9c72...,
the digest that sign-off recorded for it), beside the release run and the
hand-off collection. It passed with no marker in 87 minutes:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 5211 s
   pass deck | ran 862 KLayout rules; markers in .../signoff_extra/out/drc
   Number of DRC errors for maximum rule set: 0
   KLayout DRC run for maximum ruleSet completed in 4563.21 seconds

That GDS has the same layout as the preview's above (KLayout's layout compare
found no difference), so the two runs judged the same shapes.
