..
   ============================================================================
   power-03.rst  Gates, clock trunk and data slew together
   ============================================================================

=================================================
Run power-03: Gates, Clock Trunk and Data Slew
=================================================

1 Runs
======

The clock gates of run power-02 and the clock trunk of run clock-01 were
laid out together, and the sign-off command's timing, clock, electrical and
power checks ran on each layout with ``--only``, each in a folder of its
own. Three layouts decided the flow of release 2.0.

========= ======= =============================================== ========= ========= ========
Layout    Commit  Flow                                            Setup     Clocks    Power
                                                                  (ns)                (mW)
========= ======= =============================================== ========= ========= ========
A         66bec31 trunk and sizing of run clock-01                -0.403    not run   --
B         f48184b A, with data nets held to 0.75 ns of slew       +0.118    fail      95.83
C         ac142ef B, with the register banks' gates left as sinks +0.511    pass      95.67
                  of their columns' taps
========= ======= =============================================== ========= ========= ========

2 Diagnosis
===========

**Layout A.** The flow read +0.098 ns of setup at the slow corner after its
routed ECO, and sign-off failed it:

::

   fail setup/func/slow_1p08V_125C: -0.40336 ns (at least 0), u_cfg_port.acc_we$_DFFE_PN0P_/Q
   to u_regs.acc_rdata[31]$_DFF_PN0_/D; 11 of 25824 endpoints miss, by 2.086 ns in all

On the same path in run power-02, a ``nand4_1`` drove 103 fF with 1.85 ns
of slew and a ``nor4_2`` 84 fF with 1.31 ns, 3.2 ns of the path between
them. The flow's own extraction puts such long, weakly driven nets 0.5 to
0.6 ns faster than sign-off's, so its repair stopped short. The flow's
constraints now hold every data net to 0.75 ns of slew
(``constraints/chn_flow.sdc``), which sign-off does not read.

**Layout B.** Setup passed at sign-off with +0.118 ns. The electrical and
clock checks failed:

::

   fail fanout/func/slow_1p08V_125C: 1 pins over; worst clock_trunk_2_0/X 38 (at most 8)
   fail slew/func/fast_1p32V_m40C: 2 pins over; worst u_echo.gen_buffer[4].u_buffer.u_sram/B_CLK 0.3966 ns (at most 0.38)
   fail port_skew/func/slow_1p08V_125C/clk: 0.82359 ns (at most 0.5), u_echo.capture[5][19]$_DFF_PN0_/CLK at 1.07, mean 1.894

The trunk script hung every clock gate on the nearest trunk net, and 38 of
the register file's 41 gates found the same one, which then slowed the
SRAM clock beside it. Only the gates of the units, with more registers than
one level of eight leaves of eight takes, now hang on the trunk. A bank's
gate stays a sink of its column's tap, so that the tree builder drives it
like a register.

**Layout C.** Every check that was run passed: ``slack`` (42 of 42),
``parasitics``, ``electrical`` (19 of 19) and ``clocks`` (16 of 16), with
setup +0.511 ns at the slow corner and hold +0.118 ns at the fast corner.
The flow read +0.562 ns of setup after its routed ECO, so its margin over
sign-off's is now 0.05 ns in place of 0.5. The routed DEF has the checksum
19319cd060862e8d, and the own checks passed on it: floorplan and scan
targets, slice placement, scan shift, four-state reset and both
equivalence checks.

3 Power
=======

The power check gave 95.67 mW on layout C. The table below, from ``make
power-table``, compares it with runs power-01 and power-02, in mW.

======================================= ======== ======== ========
Unit                                    power-01 power-02 power-03
======================================= ======== ======== ========
input and line queue                    1.19     1.19     1.20
polyphase filter                        20.99    16.84    16.86
FFT                                     12.14    9.17     9.25
echo buffers                            9.33     9.18     8.86
compressor                              35.71    35.51    35.66
replica store                           1.38     1.18     1.19
quantizer                               5.27     5.23     5.27
packer and output FIFO                  1.59     1.60     1.60
register file and port                  7.48     0.72     0.73
clock tree                              22.31    16.25    15.05
total                                   117.39   96.85    95.67
======================================= ======== ======== ========

By group, clock 15.05, sequential 50.59, combinational 28.73 and macro
1.30 mW, with 0.026 mW of leakage. The trunk took 1.2 mW off the clock
tree beside the gates, and the slew limit added 1.3 mW of combinational
power, in buffers and larger drivers on long nets, against run power-02.

4 Clock Tree
============

The clock report of layout C (``make check-clock``, slow corner) gives
2,158 buffers on ``clk``, 3 to 11 levels, and register latencies of 1.369,
2.279 and 2.562 ns (minimum, mean and maximum). Release 1.0's layout has
1,962 buffers, 10 to 16 levels and 1.529, 1.815 and 1.941 ns. The tree is
shallower in levels but later: the script that balances the taps and gates
judges them on placement estimates, which put the free-running mean at
1.61 ns, and the extracted routes put it at 2.19 ns. Every unit's branch
lies within 0.18 ns of the free-running mean, the bank gates' branches
within -0.82 to +0.38 ns, and sign-off's port skew and clock checks pass.
