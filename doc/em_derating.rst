Electromigration derating
=========================

Loddon-ASE goes into a part qualified to AEC-Q100 grade 1. The current limits that the kit gives in its technology LEF are rated for a shorter and cooler life than that part's mission, so we derate them before any strap, via or clock trunk is checked.

Mission profile and kit rating
------------------------------

================================ ================================ ================================
item                             mission                          kit rating
================================ ================================ ================================
life                             15 years                         11 years
temperature                      125 C junction                   105 C
failure fraction                 as rated                         under 0.01%
================================ ================================ ================================

The kit's rating is stated in the *SG13G2 Process Specification*, section 2.15 (Maximum Current Densities) and its measurement note A.v. The DCCURRENTDENSITY values in the kit's technology LEF are the figures of that table. They are in mA per um of width for the routing layers and in mA per cut for the via layers. The same document (section 1, General Information) gives the back end as aluminium layers, five thin ones and two thick ones.

We take the metal at the junction temperature of 125 C for the whole mission. Self-heating of the supply straps is small at these currents and is not added.

Black's equation
----------------

The median time to failure of a line follows Black's equation,

.. code-block:: text

   t50 = A * j^(-n) * exp(Ea / (k T))

with j the current density, n the current-density exponent, Ea the activation energy, k Boltzmann's constant (8.617e-5 eV/K) and T the metal temperature. Failure times are lognormal with a shape factor that does not change with the stress, so every failure fraction scales with t50. This is the extrapolation to operating conditions used in *Extrapolation of Highly Accelerated Electromigration Tests on Copper to Operation Conditions*, section "Extrapolation of Tests Results to Operation Condition".

Holding the failure fraction of the kit's rating, the current density allowed for the mission is

.. code-block:: text

   j_mission / j_LEF = [ (t_kit / t_mission) * exp( -(Ea / k) * (1 / T_kit - 1 / T_mission) ) ]^(1 / n)

with t_kit = 11 years, t_mission = 15 years, T_kit = 378.15 K and T_mission = 398.15 K. The life alone costs a factor of (11/15)^(1/n). The 20 C rise costs exp(-(Ea/k)(1/378.15 - 1/398.15)), which is 1 / 2.94 for Ea = 0.7 eV.

Parameters
~~~~~~~~~~

The reference documents give these values:

.. list-table::
   :header-rows: 1

   * - source
     - metal
     - Ea
     - n
   * - *Metallization Qualification for VLSI (TRACE Test)*, section 2.2
     - aluminium
     - 0.5 to 0.8 eV
     - 1.5 to 2.0
   * - same document, sections 5.8 and 5.10 (its qualification rule)
     - aluminium
     - 0.5 eV
     - 1.5
   * - *Electromigration Testing on Via Line Structures with a SWEAT Method in Comparison to Standard Package Level Tests*, section "Activation energy and current density exponent" (package level)
     - aluminium, tungsten vias
     - 0.95 eV
     - 1.3
   * - same document, section "Extrapolation with new n" (wafer level, temperature corrected)
     - aluminium, tungsten vias
     - 0.95 eV
     - 1.5
   * - *Extrapolation of Highly Accelerated Electromigration Tests on Copper to Operation Conditions*, section "Activation Energy Ea and Current Density Exponent n"
     - copper
     - 0.92 eV
     - 1.0

In its answers to questions, the SWEAT document gives a slightly higher Ea of 0.98 eV for the temperature-corrected wafer-level fit.

Derating factor
~~~~~~~~~~~~~~~

The formula above gives these factors on the LEF limit:

============== ========== ================= ================
Ea             n          j_mission / j_LEF note
============== ========== ================= ================
0.5 eV         1.5        0.49              qualification rule
0.7 eV         2.0        0.50              aluminium range
0.8 eV         2.0        0.46              aluminium range
0.95 eV        1.3        0.26              aluminium with tungsten vias
0.98 eV        1.5        0.30              same, temperature corrected
0.92 eV        1.0        0.18              copper, not this back end
============== ========== ================= ================

The specification sets the supply limit at half the LEF value for this profile. That factor follows from Black's equation with n = 2.0 and Ea = 0.7 eV, inside the aluminium ranges of the qualification report. For n = 2.0 the factor stays at 0.5 or above up to Ea = 0.70 eV, and for n = 1.5 up to Ea = 0.47 eV. The copper values do not apply to this back end and are listed only for completeness.

Note that the measurements on aluminium lines with tungsten vias give 0.26 to 0.30. The kit does not state its own Ea and n, so we cannot tell which set describes it. The supply targets below come to 0.28 of the LEF value at the workload current, which covers that reading, but the clock-trunk rule at 0.5 does not. We keep the specification's factor and report every net's figure against 0.28 as well, so that the margin under the lower reading can be seen.

Limits by layer
---------------

The supply target is 70% of the derated limit at 1.25 times the peak workload current. At the workload current, which is what sign-off reports for each segment, the same target is the last column, 0.5 x 0.7 / 1.25 = 0.28 of the LEF value.

=============== ============ =============== ======================= ========================
layer           LEF limit    derated (x 0.5) supply, 1.25 x peak     supply, workload current
=============== ============ =============== ======================= ========================
Metal1          1 mA/um      0.5 mA/um       0.35 mA/um              0.28 mA/um
Metal2 to 5     2 mA/um      1.0 mA/um       0.7 mA/um               0.56 mA/um
TopMetal1       15 mA/um     7.5 mA/um       5.25 mA/um              4.2 mA/um
Via1 to Via4    0.4 mA/cut   0.2 mA/cut      0.14 mA/cut             0.112 mA/cut
TopVia1         1.4 mA/cut   0.7 mA/cut      0.49 mA/cut             0.392 mA/cut
=============== ============ =============== ======================= ========================

The process specification also gives a current per line for narrow lines (0.36 mA on Metal1 up to 0.36 um, 0.6 mA on Metal2 to Metal5 up to 0.3 um). At those widths the LEF's figure per um is the lower one, so the LEF governs everywhere.

``scripts/em_supply.py`` reads the segment currents that sign-off writes in amperes, multiplies them by 1.25, converts them to mA and divides by the drawn width or the cut count. Every supply segment and via must be within the fourth column. The script must fail on a planted segment over its limit, and is run once that way.

Electromigration uses the run's average current. The per-grid FFT windows used for IR drop last 18 us, far shorter than the mission, so they do not change the average that drives wear-out.

Clock trunks
------------

The clock trunks are the nets from each clock pin through the trunk buffers placed by script, down to the inputs of the leaf clusters. They run every cycle, since no clock gate sits above them, and they carry the most average current of any signal net. Each trunk net is held to the derated limit (third column) on its average current.

We compute the average current of a full-swing clock net as

.. code-block:: text

   I_avg = C_net * VDD * f

- C_net is the net's extracted wire capacitance at the slow corner with maximum RC, plus the Liberty input capacitance of every pin on it.
- VDD is 1.32 V, the highest supply of the corners, which costs 10% and removes any question of supply tolerance.
- f is the clock frequency, 140 MHz for clk_core and 50 MHz for clk_reg.

Each rising edge moves C_net * VDD into the net through every segment, and each falling edge moves the same charge back. Averaged over a period, the current in either direction is C_net * VDD * f. The signed average is zero, but we give no credit for the reversed half-cycle and hold C_net * VDD * f to the DC limit as if it flowed one way. The whole net's capacitance is applied to every segment. This overstates the current near the leaves and is exact at the driver.

``scripts/em_clock.py`` divides I_avg by each segment's drawn width, or by the cut count of each via, and compares the result with the derated limit of its layer. As an estimate, a trunk net of 1 pF carries 0.185 mA. On Metal4 at the non-default width of 0.4 um the derated limit is 0.4 mA, so such a net is at 46% of it.

The mean of the current's magnitude, 2 * C_net * VDD * f, governs Joule heating. The kit gives no RMS limit, and it is not checked.

Not covered
-----------

- Length effects. The qualification report (section 5.10) shows that a long line fails earlier than a short one at the same density. The kit's rating is for its own test structures, and we apply it per segment.
- The metal temperature above the junction from self-heating, taken as zero.
- The ratio of the peak workload to the long-term average of the part in the vehicle. The workload is treated as running for the whole mission.
