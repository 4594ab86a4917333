..
   ============================================================================
   signoff-12.rst  Release run of release 3.0 at both grades
   ============================================================================

==========================================
Run signoff-12: Release 3.0 at Both Grades
==========================================

``make signoff JOBS=8 SIGNOFF_ARGS=--release`` ran as one command in a clean
clone of commit b079a6c, with an empty build folder and an empty home
folder. It rebuilt the layout from synthesis to the routed ECO (routed DEF
744a806ef11aeab5, the layout of run signoff-11), ran the own checks, and
then the sign-off command with the release bars at each grade, comparing
each grade's figures with its rows of the sign-off record. The whole
command took 3,914 s.

.. code-block:: text

   SIGNOFF PASS chn-standard: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS chn-fast: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  drc          3 of 3 items passed (590 KLayout rules, each grade)
   PASS  record       23 of 23 items passed (each grade)
   PASS  goals        8 of 8 items passed (fast: period_ns 6.667, energy_pj 747.48)

Every own check passed: floorplan, scan shift through ten chains, four-state,
slice placement 8,298 of 8,298 at 0 um, both equivalence proofs, the clock
report at both corners, and the grid current on the fast grade's currents
(1,108,348 items, worst 0.460 of the LEF limit, on a Metal1 link into a cell
pin). Every figure equals run signoff-11's.

========================= ============ ============
Figure                    Standard     Fast
========================= ============ ============
setup, func, slow         +1.286 ns    +0.110 ns
hold, func, fast          +0.103 ns    +0.103 ns
power on the workload     96.07 mW     112.12 mW
energy per cycle          753.5 pJ     747.5 pJ
mutants caught            28 of 30     27 of 30
========================= ============ ============

Not run: the kit's extra DRC rules, which the release bars leave out at this
size (they ran on the same GDS in run signoff-11), the density rules (no
metal fill) and gate-level simulation with cell delays.
