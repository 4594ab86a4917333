..
   ============================================================================
   signoff-10.rst  First sign-off of the fast grade's layout
   ============================================================================

============================================================
Run signoff-10: Port Skew on the First Layout of Release 3.0
============================================================

``make signoff JOBS=8 SIGNOFF_ARGS=--record`` ran at commit 55b9000 on the
layout of run clock-03 (the flow of commit 808daeb). A first attempt had
stopped at the own clock report, which did not yet trace the tree through
the delay cells and found no capture register behind them; commit 55b9000
mended the report. The own checks then passed. The standard grade's run
failed one check, and the run was stopped before its DRC and before the
fast grade's run, because the fault lay in the layout.

.. code-block:: text

   FAIL  clocks       14 of 16 items passed, 727 s
     fail port_skew/func/slow_1p08V_125C/clk: 0.87203 ns (at most 0.5),
       u_echo.capture[4][23]$_DFF_PN0_/CLK at 2.578, mean 1.706; 3 of 155 port registers over
     fail port_skew/func/typ_1p20V_25C/clk: 0.53797 ns (at most 0.5),
       u_echo.capture[4][23]$_DFF_PN0_/CLK at 1.634, mean 1.096; 2 of 155 port registers over

The other 25 checks that had finished passed, the slack check among them.
A capture register is a port register only where ``scan_in`` reaches it,
that is at the start of a scan chain. The stitch kept capture registers off
a chain's end but not off its start, and seven of the ten chains began on
one (review finding G1). Their clocks lag the mean arrival by the 1.0 ns
read lead less the mean's own offset.

Commit 2ba1b84 lets no chain start on a capture register, and the floorplan
check's chain item now fails on such a start; it was seen failing on this
layout's placement, chains 1 to 7. On the new layout the clocks check
passed at the fast grade with ``--only parasitics,clocks,slack`` (all three
checks), and run signoff-11 followed.
