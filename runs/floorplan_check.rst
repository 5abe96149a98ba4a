Floorplan check on a flipped macro
==================================

Recorded in commit 29d8bce.

``scripts/check_floorplan.py`` was run on a copy of the trial placement in which
grid 1 bank 2 had been turned from MX to R0, so that its pins faced the south edge.
It failed, as it must::

    FAIL  grid 1 bank 2 (u_engine.g_grid\[1\].g_bank\[2\].u_bank.u_macro) flush with the south core edge, MX (is R0 at y 148.31)
    FAIL  no cell inside a macro halo (2707 found ...)
    FAIL  floorplan and scan: 2 failed

The same script passes on the unchanged placement. The other rules (pin sides, taps,
chains, TopMetal2) were not mutated in this run.
