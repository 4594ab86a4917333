..
   ============================================================================
   signoff-05.rst  Release 1.0 sign-off after the ECO's commits
   ============================================================================

==========================================
Run signoff-05: Release 1.0 Rebuilt Again
==========================================

1 Run
=====

``make signoff JOBS=6 SIGNOFF_ARGS=--release`` was run as one command in a
fresh clone of commit d8dc419 beside the locked limits, with an empty build
folder. The commit holds the ECO's patch, scripts and configuration, the
views' new extraction and checks, and the own checks' new options for the
ECO, none of which release 1.0's flow reads. The run took 47.7 minutes
(06:34 to 07:22 UTC), with a second clone's ECO run beside it for its first
25 minutes.

The flow rebuilt the routed DEF with the checksum 4a57944d48180a27, the
layout of runs route-01 to signoff-04, so release 1.0 is still rebuilt bit
for bit.

2 Result
========

The run gave SIGNOFF PASS with the release bars, 30 checks passed, the lock
compared and the record compared (22 of 22 figures within 2%). Some lines of
the report follow.

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  bench        16 of 16 items passed, 59 s
   PASS  slack        42 of 42 items passed, 529 s
   PASS  lvs          11 of 11 items passed, 1517 s
   PASS  drc          3 of 3 items passed, 1572 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   PASS  routing      6 of 6 items passed, 1791 s
   PASS  gatesim      24 of 24 items passed, 1798 s
   PASS  ir           2 of 2 items passed, 1855 s
   PASS  mutants      2 of 2 items passed, 2046 s
   PASS  rtl          7 of 7 items passed, 2474 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS chn: 30 passed; not applicable: frozen, rebuilt, levels, faults

The own checks that ``make signoff`` runs passed: floorplan and scan
targets, scan shift through the ten chains, four-state reset, slice
placement (8,298 of 8,298), equivalence of the synthesized and layout
netlists, the clock tree at both corners, and the grid current check on the
run's own current files (1,098,512 items, worst 0.347 of the LEF limit). The
figures equal those of run signoff-04.
