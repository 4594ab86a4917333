..
   ============================================================================
   power-02.rst  Clock gates of the channelizer and the register file
   ============================================================================

===========================================================
Run power-02: Clock Gates of the Channelizer and Registers
===========================================================

1 Run
=====

Commit ca195a6 adds the two RTL changes that run power-01 put first: the
channelizer's own clock gate, which stops the polyphase filter and the FFT
between windows (Design Specification, section 5.8), and the register
file's clock gates by bank, opened by the writes (section 5.9), with the
replica store's read enable raised only with its select. Every other SRAM
select was already tied to an access. The pins were already fixed at
release 1.0's places. ``make eco`` laid the design out
with the tree and repair of release 1.0 (routed DEF a46fbb1f58d59a8c), and
the sign-off command's power check and timing checks ran on it with
``--only``, each in a folder of its own.

The power check gave 96.85 mW against 117.39 mW in run power-01, 17.5%
less, which is below the 104.0 mW goal. Setup failed at the slow corner
(``--only slack,parasitics``):

::

   FAIL  slack        41 of 42 items passed, 365 s
           fail setup/func/slow_1p08V_125C: -0.49878 ns (at least 0), u_cfg_port.acc_addr[5]$_DFFE_PN0P_/Q
           to u_regs.acc_rdata[11]$_DFF_PN0_/D; 7 of 25824 endpoints miss, by 1.443 ns in all

The miss is the register read path, run on to run power-03 (Hintonia-CHN
Runs).

2 Gain by Unit
==============

The table below, from ``make power-table``, sets the units of the two runs
side by side, in mW. The two changes touch different units, so each unit's
change belongs to one of them, apart from the cells above the clock leaves.

======================================= ======== ======== ========= ==================
Unit                                    power-01 power-02 Change    Change that acts
======================================= ======== ======== ========= ==================
polyphase filter                        20.99    16.84    -4.15     channelizer gate
FFT                                     12.14    9.17     -2.97     channelizer gate
leaves of the filter and the FFT        5.41     1.80     -3.61     channelizer gate
register file and port                  7.48     0.72     -6.76     bank gates
leaves of the register file             1.94     0.34     -1.60     bank gates
replica store                           1.38     1.18     -0.20     read enable
cells above the clock leaves            7.99     6.81     -1.18     both
other units and leaves                  60.06    59.99    -0.07     --
total                                   117.39   96.85    -20.54
======================================= ======== ======== ========= ==================

The channelizer gate gave 10.7 mW and the bank gates 8.4 mW. The replica
store's macro power fell from 0.21 to 0.01 mW once its read enable stopped
being high while idle. Synthesis gives 2,998 cells fewer than before
(105,361 against 108,359), because each coefficient word's gate replaces the
word's 32 load multiplexers.

3 Compressor Operands
=====================

``checks/power/windows.sh`` counts the compressor's sample line shifts in
the workload: 24,576 shifts carry a kept product and 4,066 (14%) re-read
the history, whose products are dropped. The multiplier operands change
only on a shift, so at most about 14% of the compressor's 16.9 mW of
combinational power is spent without a valid product, some 2.3 mW, and
isolating the operands to zero would keep two of the toggles of each
re-read run of about 19. The isolation gates would sit between the sample
line and the tap multipliers, on the compressor's timing paths, for about
2% of the block's power. The goal is met without it, so it was not built.
