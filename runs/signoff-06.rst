..
   ============================================================================
   signoff-06.rst  Release 2.0 sign-off
   ============================================================================

=================================
Run signoff-06: Release 2.0
=================================

1 Run
=====

``make signoff JOBS=8 SIGNOFF_ARGS=--release`` was run as one command in a
fresh clone of commit 20ef75f with an empty build folder and an empty home
folder. The whole target took 100 minutes (20:11 to 21:52 UTC), beside the
views' work and, for its last 75 minutes, a CI run in another clone.

A first release run, of commit e81f503, had failed its gate-level
simulation: the scan stitch had ended chain 9 on the register port's reset
synchronizer, which only ``cfg_rst_n`` clears, and four testbench runs found
``scan_out[9]`` at 1 during a core reset on the final netlist:

::

   fail final/test=core_reset: fails from seed1, seed2, seed3, ones: BENCH FAIL cycle 11856 run
   core_reset: scan_out is 1000000000 during a core reset

That run was stopped there. Commit 20ef75f lets a chain end only on a
flip-flop that ``rst_n`` clears, and chain 9 ends again on the core reset's
``cfg_clk`` synchronizer stage, as in release 1.0. The flow rebuilt the
routed DEF with the checksum ae8c162b6b0fdea1, the same as the layout of
the working tree it was made from.

2 Result
========

The run gave SIGNOFF PASS with the release bars, 30 checks passed, the lock
compared and the record compared (22 of 22 figures within 2% of those
recorded on run power-03's layout). Some lines of the report follow.

::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  bench        16 of 16 items passed, 302 s
   PASS  slack        42 of 42 items passed, 1383 s
   PASS  clocks       16 of 16 items passed, 1968 s
   PASS  routing      6 of 6 items passed, 3050 s
   PASS  gatesim      24 of 24 items passed, 3104 s
   PASS  lvs          11 of 11 items passed, 3686 s
   PASS  mutants      2 of 2 items passed, 3692 s
   PASS  ir           2 of 2 items passed, 4011 s
   PASS  drc          3 of 3 items passed, 4278 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   PASS  rtl          7 of 7 items passed, 5159 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS chn: 30 passed; not applicable: frozen, rebuilt, levels, faults

The own checks that ``make signoff`` runs passed: floorplan and scan
targets (61.9% starting utilization on the fixed outline), scan shift
through the ten chains of 1,267 and 1,268 flip-flops, four-state reset,
slice placement (8,298 of 8,298), equivalence of the synthesized and layout
netlists with the RTL, the clock tree at both corners, and the grid current
check on the run's own current files (1,096,426 items, worst 0.349 of the
LEF limit at 105 C). The static drop was 0.132% (1.58 mV) on ``VDD`` and
0.10% on ``VSS``. Mutants: 28 of 30, and 18 of 20 in control logic.

3 Power
=======

``power_mw`` is 95.32 mW, 18.8% below run power-01's 117.39 mW and 17.5%
below release 1.1's 115.6 mW, under the goal of 104.0 mW. By group: clock
14.71, sequential 50.58, combinational 28.73 and macro 1.30 mW, with
0.026 mW of leakage. ``make power-table POWER_RUN=build/signoff/chn`` gives
the units (Runs signoff-07 to signoff-09, section 3).

4 Worst Paths
=============

The worst paths of release 2.0 beside release 1.1's (run eco1-01) are given
below, in ns.

=========================== ============ ============
Slack                       Release 1.1  Release 2.0
=========================== ============ ============
setup, func, slow           +0.192       +0.431
setup, func, fast           --           +2.854
hold, func, fast            +0.122       +0.085
hold, func, slow            +0.423       +0.328
setup, shift, slow          +22.8        +22.4
hold, shift, fast           +0.122       +0.085
=========================== ============ ============

Release 1.1's worst setup path was the register read path. In release 2.0
the flow holds data nets to 0.75 ns of slew, and that path passes with
margin (run power-03).

5 Not Run
=========

* The kit's extra DRC rules and the density rules; a release run leaves the
  extra rules out at this size. The SRAMs are checked only at their
  boundaries.
* Gate-level simulation with cell delays.

6 CI
====

``.ci/run`` was run in a clean clone of commit 20ef75f with an empty home
folder, beside this run: 16 of 16 steps passed in 2,467 s. Its critical
path was synthesis (49 s), placement (183 s), routing (726 s) and the
routed checks (1,508 s). It was not run alone, so the 30-minute aim is not
shown.
