..
   ============================================================================
   signoff-15.rst  Release run of release 3.3
   ============================================================================

===========================================
Run signoff-15: Release 3.3 at Both Grades
===========================================

1 Run
=====

``make signoff JOBS=8 SIGNOFF_ARGS=--release`` ran as one command in a clean
clone of commit 1dff098, with an empty build folder and an empty home
folder. It rebuilt the layout from synthesis to the routed ECO (routed DEF
2f45cddfaf77b8dc, the layout of run layout-14), ran the own checks, signed
off the standard grade and then the fast grade with the release bars, and
ran the grid current check (1,120,440 links passed, worst 0.333 of the LEF's limit on a Metal1 link of VSS into a cell pin, with the fast grade's currents). The command took 3,213 s and ended
with exit status 0.

.. code-block:: text

   SIGNOFF PASS chn-standard: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS chn-fast: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Before the run, the sign-off command's ``--record`` wrote both grades' rows
of ``runs/signoff.csv`` on the same layout, in a run of every check but DRC,
LVS, the RTL proof, levels, mutants, coverage, gate-level simulation and
the fault cases (23 checks passed at each grade). The record check of this
run then passed at each grade.

The ``lock`` check had nothing to compare in the clean clone, which holds
only the committed limits, and the sign-off configuration freezes no view,
lists no rebuilt view, no hardened macro and no fault case (N/A).

Every own check passed: the floorplan check with its spare items on the
placed layout, the spare items again on the routed layout, the scan shift
through ten chains of 1,285 and 1,286 flip-flops, the four-state check, the
slice check (8,298 of 8,298 at 0 um), both equivalence proofs, and the
clock report at both corners. Its ``cfg_clk`` insertion was 0.795 ns (slow)
and 0.383 ns (fast), within 0.05 ns of release 3.0's 0.751 and 0.383 ns,
and its reset item found the acknowledge side cleared 1.624 ns (slow) and
0.652 ns (fast) before the read data.

2 Figures
=========

The figures of the sign-off command at each grade are listed below beside
release 3.2's (run signoff-14). Both grades passed every check that had
something to judge, DRC (the kit's main rules) and LVS among them. Slacks
are at the slow corner for setup and at the fast corner for hold.

========================= ============ ============ ============ ============
Figure                    3.2 standard 3.2 fast     3.3 standard 3.3 fast
========================= ============ ============ ============ ============
setup, func               +1.268 ns    +0.092 ns    +1.267 ns    +0.091 ns
hold, func                +0.087 ns    +0.087 ns    +0.116 ns    +0.116 ns
power on the workload     96.72 mW     112.73 mW    96.06 mW     111.95 mW
energy per cycle          758.6 pJ     751.5 pJ     753.4 pJ     746.4 pJ
static drop (worst rail)  0.183%       0.216%       0.123%       0.144%
mutants caught            28 of 30     28 of 30     28 of 30     28 of 30
lines covered             99.87%       99.87%       99.87%       99.87%
branches covered          99.79%       99.79%       99.79%       99.79%
cells after synthesis     106,455      106,455      106,240      106,240
wire length               7.09 m       7.09 m       7.05 m       7.05 m
workload cycles           49,259       49,803       49,259       49,803
========================= ============ ============ ============ ============

The new layout has 0.05 m less wire and 0.7 mW less power at the standard
grade. Hold rose by 0.029 ns at the fast corner; the static drop fell from
0.183% to 0.123%. Neither was looked into further.

The surviving mutants are the four of earlier releases: the compressor's
sample line never reset, the channelizer hold count's bit 1 stuck at 1, the
FFT's end-mark term of its busy flag stuck at 1 and the compressor's busy
term inverted. The RTL proof settles 417 of 40,922 compare points on
random cycles only, against 415 in release 3.2.

3 Not Run
=========

The kit's extra DRC rules, which the release bars leave out at this size,
the density rules (no metal fill) and gate-level simulation with cell
delays were not run. The sign-off command's bench does not bind the
internal checks, so the store pin check and the reset race check ran only
in the simulator (Hintonia-CHN Verification, sections 3.7 and 3.9).
