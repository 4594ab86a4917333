..
   ============================================================================
   signoff-07.rst  Release 2.0 sign-off with the short trunk nets
   ============================================================================

==========================================
Runs signoff-07 to signoff-09: Release 2.0
==========================================

1 Runs
======

``make signoff JOBS=8 SIGNOFF_ARGS=--release`` was run as one command in a
fresh clone of commit 63bf0b0, the code of run clock-02's change, with an
empty build folder and an empty home folder (run signoff-07). The whole
target took 1,823 s (23:39 to 00:10 UTC), alone on the machine. It rebuilt
the routed DEF with the checksum e8f6c19429ccf5cb, and the project's clock
report gave the figures of run clock-02's trial layout.

After it, the sign-off record (``runs/signoff.csv``), which had been written
on run power-03's layout, was written again with ``--record`` from the
checks that give its figures, on signoff-07's layout (``signoff run
signoff/chn.toml --only bench,size,placement,routing,power,slack,constrained,exceptions,record
--record``, 600 s, all eight checks passing). It moved power from 95.67 to
95.64 mW, setup slack from +0.511 to +0.488 ns, hold slack from +0.118 to
+0.123 ns, cell area by 0.09% and wire length by 0.24%. Run
signoff-08 is the same command in a fresh clone of the commit that holds
that record, commit cc21525. It took 1,989 s (00:27 to 01:00 UTC), beside
a rebuild of releases 1.0 and 1.1 and the DRC run of section 5, and gave
SIGNOFF PASS with the release bars, 30 checks passed and the new record
compared (22 of 22). It rebuilt the same routed DEF, and every figure of
its report equals signoff-07's but the RTL simulation's run time. Every own
check passed again.

Run signoff-09 is the same command once more, in a fresh clone of commit
225d2a9, which adds the port figures report (``make port-figures``), the
documents and these records to commit cc21525. It took 1,965 s (01:52 to
02:25 UTC), alone on the machine, and gave SIGNOFF PASS with the release
bars, 30 checks passed, every own check passing, the same routed DEF and
the same figures.

2 Result
========

Run signoff-07 gave SIGNOFF PASS with the release bars, 30 checks passed,
the lock compared and the record compared (22 of 22 figures within 2% of
those recorded on run power-03's layout). Some lines of the report follow.

::

   PASS  bench        16 of 16 items passed, 80 s
   PASS  slack        42 of 42 items passed, 348 s
   PASS  power        4 of 4 items passed, 622 s
   PASS  clocks       16 of 16 items passed, 637 s
   PASS  gatesim      24 of 24 items passed, 910 s
   PASS  lvs          11 of 11 items passed, 953 s
   PASS  drc          3 of 3 items passed, 962 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   PASS  routing      6 of 6 items passed, 1002 s
   PASS  ir           2 of 2 items passed, 1042 s
   PASS  mutants      2 of 2 items passed, 1134 s
   PASS  rtl          7 of 7 items passed, 1524 s
           note: not a full proof: 416 of 40919 compare points rest on 20000 random cycles (u_compressor.u_datapath.stage1_count_i[1], ...)
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS chn: 30 passed; not applicable: frozen, rebuilt, levels, faults

The own checks that ``make signoff`` runs passed: floorplan and scan
targets (61.9% starting utilization on the fixed outline), scan shift
through the ten chains of 1,267 and 1,268 flip-flops, four-state reset,
slice placement (8,298 of 8,298 at 0 um), equivalence of the synthesized
and layout netlists with the RTL, the clock tree at both corners, and the
grid current check on the run's own current files (1,095,270 items, worst
0.330 of the LEF limit at 105 C, on a Metal1 link into a cell pin). The
static drop was 0.121% (1.45 mV) on ``VDD`` and 0.101% (1.21 mV) on
``VSS``, fed at the 147 and 150 chip-grid crossings. Coverage was 99.87% of
lines and 99.78% of branches, and mutants 28 of 30, 18 of 20 in control
logic, with the survivors of run signoff-06.

3 Power and Clock
=================

``power_mw`` is 95.64 mW, 18.5% below run power-01's 117.39 mW and 17.3%
below release 1.1's 115.6 mW, under the goal of 104.0 mW. By group: clock
14.97, sequential 50.59, combinational 28.78 and macro 1.30 mW, with
0.026 mW of leakage. Against run signoff-06 the clock tree takes 0.26 mW
more, for the drop buffers and their wires.

``make power-table POWER_RUN=build/signoff/chn`` splits the run's power by
unit and group, and the split adds up to the run's figures. The units are
listed below beside the folded design before any change (run power-01), the
clock gates on release 1.0's tree (run power-02) and the first trunk (run
signoff-06), in mW. Every figure is the sign-off command's ``power_mw`` on
the workload at the typical corner.

====================== ======== ======== ========== ==========
Unit                   power-01 power-02 signoff-06 signoff-07
====================== ======== ======== ========== ==========
input and line queue   1.19     1.19     1.20       1.17
polyphase filter       20.99    16.84    16.88      16.93
FFT                    12.14    9.17     9.35       9.38
echo buffers           9.33     9.18     8.86       8.83
compressor             35.71    35.51    35.49      35.50
replica store          1.38     1.18     1.20       1.19
quantizer              5.27     5.23     5.30       5.35
packer and output FIFO 1.59     1.60     1.59       1.59
register file and port 7.48     0.72     0.72       0.73
clock tree             22.31    16.25    14.71      14.97
total                  117.39   96.85    95.32      95.64
====================== ======== ======== ========== ==========

The groups of the same runs follow, in mW.

============= ======== ======== ========== ==========
Group         power-01 power-02 signoff-06 signoff-07
============= ======== ======== ========== ==========
clock         22.31    16.25    14.71      14.97
sequential    66.12    51.87    50.58      50.59
combinational 27.46    27.43    28.73      28.78
macro         1.50     1.30     1.30       1.30
leakage       0.026    0.026    0.026      0.026
============= ======== ======== ========== ==========

The clocks check read a mean ``clk`` arrival of 1.622 ns at the slow corner
and 0.707 ns at the fast corner, a port skew of 0.280 ns (limit 0.5) and a
worst clock slew of 90.0 ps at the typical corner (limit 150).

4 Worst Paths
=============

The worst paths of release 2.0 are given below beside release 1.1's (run
eco1-01) and the first layout of release 2.0 (run signoff-06), in ns.

=========================== ============ ============ ============
Slack                       Release 1.1  signoff-06   signoff-07
=========================== ============ ============ ============
setup, func, slow           +0.192       +0.431       +0.488
setup, func, fast           --           +2.854       +2.938
hold, func, fast            +0.122       +0.085       +0.123
hold, func, slow            +0.423       +0.328       +0.407
recovery, shift, slow       +22.8        +22.4        +22.705
hold, shift, fast           +0.122       +0.085       +0.123
=========================== ============ ============ ============

The worst setup path at the slow corner runs inside the polyphase filter
(``u_polyphase.half_q[0][0]`` to ``u_polyphase.br_q[29]``), and the worst
hold path at the fast corner from ``adc_i[5]`` to the input register
``u_input.in_i[5]``. The shift mode's worst setup-type slack is the core
reset's recovery from ``rst_n``.

5 Not Run
=========

* The density rules; the block has no metal fill.
* The kit's extra DRC rules, which a release run leaves out at this size.
  They were run on the same layout in a DRC check of its own (section 6).
* Gate-level simulation with cell delays.
* The sign-off command's RTL check settles 416 of its 40,919 compare points
  on random cycles only. The project's own equivalence check proves the
  layout netlist equal to the RTL in full.

6 DRC with the Kit's Extra Rules
================================

A release run of this size runs only the kit's main DRC rules, so the drc
check was run alone without the release bars on signoff-07's layout
(``signoff run signoff/chn.toml --only drc -j 4`` in a folder of its own).
It ran the main and the extra rules, 862 KLayout rules in all, and passed
in 4,741 s:

::

   PASS  drc          3 of 3 items passed, 4741 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist, RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
           note: density was not checked
