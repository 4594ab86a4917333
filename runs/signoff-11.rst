..
   ============================================================================
   signoff-11.rst  Sign-off of release 3.0's layout at both grades
   ============================================================================

===================================================
Run signoff-11: Release 3.0's Layout at Both Grades
===================================================

1 Runs
======

The layout of commit 2ba1b84 (routed DEF 744a806ef11aeab5) was signed off at
both grades with ``--record``, which writes each grade's rows of the sign-off
record under ``chn-standard`` and ``chn-fast``.

* ``make signoff JOBS=8 SIGNOFF_ARGS=--record`` ran the own checks and the
  standard grade's whole run, which without the release bars includes the
  kit's extra DRC rules (862 rules in all). It gave **SIGNOFF PASS
  chn-standard: 29 passed** in about 5,000 s, the extra rules' DRC taking most of
  it (4,962 s on one thread).
* The fast grade's run of that command was stopped, since its DRC would
  have repeated the same rules on the same GDS for another 80 minutes, and
  the release bars cannot be combined with ``--record``. It ran again with
  ``--record`` on every check but ``drc`` and gave **SIGNOFF PARTIAL
  chn-fast: 28 passed**, nothing failed, ``drc`` not run (1,294 s). Both
  grades' DRC with the release bars is in the release run, signoff-12.
* The own checks all passed: floorplan (utilization 62.1%), scan shift
  through ten chains of 1,267 and 1,268, four-state, slice placement 8,298
  of 8,298 at 0 um, equivalence of the synthesized and layout netlists, the
  clock report at both corners, and the grid current on the fast grade's
  currents (1,108,348 items).

2 Figures
=========

The main figures of each grade are listed below beside release 2.0's (run
signoff-07).

=============================== ============= ============= =============
Figure                          Release 2.0   3.0 standard  3.0 fast
=============================== ============= ============= =============
clk period                      7.843 ns      7.843 ns      6.667 ns
setup, func, slow               +0.488        +1.286        +0.110
setup, func, fast               +2.938        +3.124        +1.948
hold, func, fast                +0.123        +0.103        +0.103
hold, func, slow                +0.407        +0.328        +0.328
recovery, func, slow            --            +1.850        +0.674
recovery, shift, slow           +22.705       +23.628       +23.628
hold, shift, fast               +0.123        +0.103        +0.103
port skew, func, slow           0.280         0.148         0.148
power on the workload           95.64 mW      96.07 mW      112.12 mW
energy per cycle                750 pJ        753.5 pJ      747.5 pJ
static drop VDD / VSS           0.121/0.101%  0.123/0.102%  0.144/0.119%
mutants, all / control          28/30, 18/20  28/30, 18/20  27/30, 18/20
lines / branches covered        99.87/99.78%  99.87/99.78%  99.87/99.57%
=============================== ============= ============= =============

Slacks are in ns. The worst setup path at the slow corner is now the echo
buffers' read at both grades (``u_echo.gen_buffer[0].u_buffer.u_sram/B_DOUT[18]``
to ``u_echo.capture[0][18]``), and the logic paths that release 2.0 led
with have more room. The worst hold path at both corners runs from the
packer into the output FIFO's write data (``u_packer.fifo_word[4]`` to
``A_DIN[4]``, fast). Hold does not depend on the period, so both grades
give the same hold figures. The clock report read each SRAM 1.019 to
1.227 ns ahead of its capture registers at the slow corner and 0.421 to
0.512 ns at the fast one, and the ``clk`` registers at 1.387 / 1.575 /
2.348 ns (minimum, mean, maximum), the maximum being the capture registers.

3 Not Met or Not Run
====================

* At the fast grade the mutant check caught 27 of 30: the register port
  payload mutant (survivor 15, ``accept`` stuck at 1) is caught by
  ``port_resets`` at 7.843 ns but not at 6.667 ns, and branch coverage
  lost ``rtl/chn_cfg_port.sv`` line 115, which the same run reaches only at
  the standard period. Both stay above their bars.
* The fast grade's DRC was not run here (see above).
* The density rules (no metal fill) and gate-level simulation with cell
  delays, as in release 2.0.
