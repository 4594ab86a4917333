..
   ============================================================================
   signoff-14.rst  Release run of release 3.2
   ============================================================================

===========================================
Run signoff-14: Release 3.2 at Both Grades
===========================================

1 Run
=====

``make signoff JOBS=8 SIGNOFF_ARGS=--release`` ran as one command in a clean
clone of commit 0528985, with an empty build folder and an empty home
folder. It rebuilt the layout from synthesis to the routed ECO (routed DEF
5e3c3cd935de6a4b, the layout of run layout-11), ran the own checks, signed
off the standard grade and then the fast grade with the release bars, and
ran the grid current check (1,122,750 links passed, worst 0.524 of the
LEF's limit on a Metal1 link of VDD, with the fast grade's currents). The command took 2,886 s and ended with exit
status 0.

.. code-block:: text

   SIGNOFF PASS chn-standard: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS chn-fast: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Before the run, the sign-off command's ``--record`` wrote both grades' rows
of ``runs/signoff.csv`` on the same layout, in a run of every check but DRC,
LVS, the RTL proof, levels, mutants, coverage, gate-level simulation and
the fault cases (23 checks passed at each grade, commit 0528985). The
workload takes 49,259 cycles at the standard grade against 48,103 for
release 3.1, because each register access takes up to two ``cfg_clk``
cycles more, so the record check would have failed on the old rows. The
record check of this run then passed 23 of 23 items at each grade.

The ``lock`` check had nothing to compare in the clean clone, which holds
only the committed limits, and the sign-off configuration freezes no view,
lists no rebuilt view, no hardened macro and no fault case (N/A).

Every own check passed: the floorplan check with its spare items on the
placed layout, the spare items again on the routed layout, the scan shift
through ten chains of 1,285 and 1,286 flip-flops, the four-state check, the
slice check (8,298 of 8,298 at 0 um), both equivalence proofs, and the
clock report at both corners. Its ``cfg_clk`` insertion was 0.743 ns (slow)
and 0.371 ns (fast), within 0.05 ns of release 3.0's 0.751 and 0.383 ns,
and its reset item found the acknowledge side cleared 1.705 ns (slow) and
0.683 ns (fast) before the read data.

2 Figures
=========

The figures of the sign-off command at each grade are listed below beside
release 3.1's (run signoff-13). Both grades passed every check that had
something to judge, DRC (the kit's main rules) and LVS among them. Slacks are at the slow corner for setup and
at the fast corner for hold.

========================= ============ ============ ============ ============
Figure                    3.1 standard 3.1 fast     3.2 standard 3.2 fast
========================= ============ ============ ============ ============
setup, func               +1.244 ns    +0.068 ns    +1.268 ns    +0.092 ns
hold, func                +0.088 ns    +0.088 ns    +0.087 ns    +0.087 ns
power on the workload     98.04 mW     --           96.72 mW     112.73 mW
energy per cycle          768.9 pJ     --           758.6 pJ     751.5 pJ
static drop (worst rail)  0.112%       --           0.183%       0.216%
mutants caught            28 of 30     28 of 30     28 of 30     28 of 30
branches covered          99.79%       99.78%       99.79%       99.79%
cells after synthesis     106,610      106,610      106,455      106,455
wire length               7.22 m       7.22 m       7.09 m       7.09 m
workload cycles           --           --           49,259       49,803
========================= ============ ============ ============ ============

Release 3.1's fast-grade slacks come from run layout-08, and a dash marks a
figure that its unfinished fast run had not given. The power falls by
1.3 mW at the standard grade with 0.13 m less wire. The static drop rose
from 0.112% to 0.183% (worst rail), far inside the 3% limit; it was not
looked into.

The surviving mutants are the four of earlier releases: the compressor's
sample line never reset, the channelizer hold count's bit 1 stuck at 1, the
FFT's end-mark term of its busy flag stuck at 1 and the compressor's busy
term inverted. The RTL proof settles 415 of 40,922 compare points on
random cycles only, as in earlier releases.

3 Not Run
=========

The kit's extra DRC rules, which the release bars leave out at this size,
the density rules (no metal fill) and gate-level simulation with cell
delays were not run. The sign-off command's bench does not bind the
internal checks, so the store pin check and the reset race check ran only
in the simulator (Hintonia-CHN Verification, section 3.7).
