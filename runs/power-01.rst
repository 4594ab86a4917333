..
   ============================================================================
   power-01.rst  Power of the folded design before any change
   ============================================================================

=================================================
Run power-01: Power of Release 1.1's Function
=================================================

1 Run
=====

The sources of commit 0b918e4 hold register version 0x02 in ``rtl/``, the
function of release 1.1, and the flow of release 1.0. ``make eco`` laid
them out from synthesis, with the pins where the pin placer put them (the
pins were fixed at release 1.0's places only later, in commit 658670f).
The routed DEF has the checksum 298bfcda201b86ec. The sign-off command then
ran its power check alone and, beside it, its parasitics and slack checks:

::

   signoff run signoff/chn.toml --only power -j 8 --out build/signoff/power-01
   signoff run signoff/chn.toml --only slack,parasitics -j 6 --out build/signoff/slack-01

The power check took 828 s and gave ``power_mw`` = 117.39 mW on the
workload at the typical corner, 1.5% above release 1.1's 115.64 mW (run
eco1-01), which has the same function on release 1.0's layout. Setup slack
was +0.143 ns at the slow corner and hold slack +0.122 ns at the fast
corner. The power check notes that its activity comes from a run without
cell delays, so glitches are not counted.

2 Power by Unit and Group
=========================

``make power-table POWER_RUN=build/signoff/power-01``
(``checks/power/power_table.py``) sums the run's ``power/instances.tsv``
by unit and by group. Registers keep their unit's instance name. Unnamed
logic and repair buffers take the unit of most of their loads, or else of
their drivers. Cells of the clock network (reached from ``clk`` and
``cfg_clk`` through buffers, inverters and clock gates) form the clock
tree. The table below, in mW, adds up to the run's figures in every group.

======================================== ======== ====== ====== ====== ====== =======
Unit                                     Cells    Clock  Seq.   Comb.  Macro  Total
======================================== ======== ====== ====== ====== ====== =======
input and line queue                     907      --     1.16   0.03   --     1.19
polyphase filter                         21,999   --     15.49  5.50   --     20.99
FFT                                      10,450   --     9.88   2.26   --     12.14
echo buffers                             8,922    --     6.58   1.61   1.15   9.33
compressor                               59,266   --     18.68  17.04  --     35.71
replica store                            867      --     1.16   0.01   0.21   1.38
quantizer                                8,550    --     4.38   0.89   --     5.27
packer and output FIFO                   1,651    --     1.34   0.12   0.14   1.59
register file and port                   7,324    --     7.46   0.02   --     7.48
clock tree                               2,272    22.31  --     --     --     22.31
sum, and the run's figures               233,651  22.31  66.12  27.46  1.50   117.39
======================================== ======== ====== ====== ====== ====== =======

Leakage is 0.026 mW of the total. The cell counts include 111,427 fill,
tap and antenna cells, which carry only leakage. The sequential group is
more than half the power: 12,597 flip-flops on ``clk``, 85 on
``cfg_clk``.

The clock tree's 22.31 mW splits as follows, with each leaf buffer given
the unit whose registers it drives.

=============================================== ===== =======
Part of the clock tree                          Cells mW
=============================================== ===== =======
cells above the leaves, clock gates included    421   7.99
leaves of the polyphase filter                  310   2.99
leaves of the echo buffers                      234   2.58
leaves of the FFT                               252   2.42
leaves of the compressor (gated)                506   2.26
leaves of the register file and port            214   1.94
leaves of the quantizer (gated)                 213   0.93
leaves of the other units                       122   1.19
=============================================== ===== =======

3 Windows and Gaps
==================

``checks/power/windows.sh`` runs the workload on the RTL with a monitor
bound to the formatter port. Its two windows run from 51,650.1 to
148,017.0 ns and from 212,274.7 to 308,641.7 ns, and the run ends at
377,915.5 ns, so 51% of the workload lies inside a window. ``make
power-split`` ran the power check again over the first window and over the
gap after it (1,008 s and 990 s, side by side).

======================================= ======== ======== =========
Unit                                    Window   Gap      Whole run
======================================= ======== ======== =========
input and line queue                    1.35     1.09     1.19
polyphase filter                        31.85    12.28    20.99
FFT                                     17.25    8.65     12.14
echo buffers                            12.63    6.94     9.33
compressor                              57.52    18.13    35.71
replica store                           1.52     1.33     1.38
quantizer                               8.52     2.86     5.27
packer and output FIFO                  1.85     1.42     1.59
register file and port                  7.56     7.53     7.48
clock tree                              25.84    19.46    22.31
total                                   165.87   79.68    117.39
======================================= ======== ======== =========

In the gap, the polyphase filter and the FFT take 20.9 mW with no sample
to work on (0.02 mW of it combinational), and their clock leaves another
5.4 mW. The register file takes 7.5 mW in both, and its clock leaves
1.9 mW, although the workload writes it only while it is configured. The
compressor and the quantizer still clear the window's backlog in the gap,
behind their gate.

4 Order of the Changes
======================

The changes follow the table, largest gain first, each to be judged by its
own measured gain:

1. The channelizer's clock stops between windows. The filter bank and the
   FFT spend 20.9 mW in the gap on their registers' clock pins and 5.4 mW
   in their clock leaves, and 49% of the workload lies outside the
   windows, so some 12 mW can be gained.
2. The register file is clocked by bank through gates opened by the write,
   for up to 9.4 mW (7.5 in the registers, 1.9 in their leaves).
3. The clock tree above the leaves takes 8.0 mW. A trunk along the strip
   with the gates at the roots of their groups is the third change.
4. The compressor's combinational power is 17.0 mW over the run and
   27.7 mW in a window. Its share without a valid product is examined
   before operand isolation is added.
5. Post-route sizing by slack comes last.
