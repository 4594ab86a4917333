..
   ============================================================================
   clock-01.rst  Clock trunk along the strip and power recovery, trials
   ============================================================================

===================================================
Run clock-01: Clock Trunk and Power Recovery Trials
===================================================

1 Runs
======

The trials below were laid out from the folded design of run power-01
(commit 56f21e5, before the clock gates of the channelizer and the register
file), each from a copy of that build with only the flow changed, and
judged by the sign-off command's ``slack``, ``parasitics``, ``clocks``,
``electrical`` and ``power`` checks alone, each run with ``--only`` in a
folder of its own at four jobs. The starting point was the tree that the
tool builds from the clock pin in the middle of the south edge, 1.73 ns deep
on average at the slow corner after routing.

======== ======= =================================================== =========== ======== ========
Trial    Commit  Change                                              Setup at    Clock    Power
                                                                     sign-off    (mW)     (mW)
======== ======= =================================================== =========== ======== ========
start    56f21e5 the tool's tree from the port                       +0.143      22.31    117.39
trunk-1  b17d01b trunk, taps and gates placed, the tool's power      -0.165      18.99    113.54
                 recovery in the routed ECO
trunk-2  43fc0a0 taps and gates moved up the trunk to balance them   -0.030      --       --
trunk-3  8e7659f own sizing by slack in place of the tool's          +0.017      --       113.66
                 recovery (electrical check failed)
trunk-4  913c6a0 early taps delayed, cells on SRAM pins and heavy    +0.258      19.01    113.74
                 nets kept at their size
======== ======= =================================================== =========== ======== ========

2 Diagnosis
===========

**Trunk.** The trunk is an entry buffer at the clock pin, a root in the
middle of the core and three halving levels to eight column taps of
``sg13g2_buf_16`` (``flow/clock_trunk.tcl``, before the tree). Each register
and SRAM clock pin is given to the tap of its column, and each clock gate is
placed at the centre of its registers. In trunk-1 each gate hung one level
above the taps, and the gated branches came out 0.25 ns late, because the
compressor's subtree spans 2,000 um in seven levels. Sign-off then failed
setup by 0.165 ns on the register read path (``u_cfg_port.acc_addr[3]`` to
``u_regs.acc_rdata[29]``), for two reasons: the tool's power recovery had
shrunk that path to ``nand4_1`` and ``nor3_1`` cells with slews of 1.1 to
1.7 ns, and its capture tap led its launch tap by 0.35 ns.

**Balance.** ``flow/clock_balance.tcl``, run after the tree, moves each tap
and then each gate up the trunk to the net that brings the mean arrival of
its registers nearest the free-running mean (trunk-2). The read path's
capture tap, hung a level higher, still arrived 0.21 ns before its launch
tap, because the trunk's levels are about 0.2 ns apart, and the path missed
by 0.030 ns. trunk-4 puts a delay buffer in front of any tap or gate that
the levels leave more than 0.06 ns early (two buffers).

**Power recovery.** The tool's own recovery at margins of 0.25, 0.3 and
0.55 ns either did nothing or shrank the register read path, whose flow
slack is about 0.6 ns above sign-off's. The routed ECO now sizes cells down
by slack itself: a logic cell whose worst path keeps 1.0 ns goes one drive
strength down, and any change on a path that falls under 0.7 ns is taken
back. In trunk-3 that left four outputs over their capacitance limit (worst
365.5 fF against 300) and one SRAM address pin at 0.605 ns of slew against
0.595, so trunk-4 keeps the size of every cell that drives an SRAM pin or
more than 0.1 pF. In trunk-4 the recovery sized 1,594 cells down and took 3
back, and gave 0.056 mW at sign-off (113.80 mW in a run without it): the
repair after the tree had already sized 7,929 cells down for area.

3 Clock Tree Before and After
=============================

The figures below come from the project's clock report (``make
check-clock``) and the sign-off checks of the start and of trunk-4.
Latencies are the minimum, mean and maximum arrival at the registers, in ns.

=============================================== ======================= =======================
Figure                                          Start                   trunk-4
=============================================== ======================= =======================
clock tree cells on ``clk``                     2,249                   2,040
levels from the port to a register              8 to 14                 4 to 10
routed latency, slow                            1.515 / 1.731 / 1.825   1.152 / 1.474 / 1.664
routed latency, fast                            0.678 / 0.772 / 0.811   0.531 / 0.659 / 0.742
skew in the clock report, slow                  0.310                   0.512
port skew at sign-off, ``clk``, slow            0.210                   0.296 (limit 0.5)
clock slew at sign-off, typical                 52.9 ps                 81.9 ps (limit 150)
gated branches against the free-running mean    +0.047, -0.079          +0.006, +0.056
SRAM clock ahead of its captures, slow          0.280 to 0.322          0.283 to 0.380
clock power on the workload                     22.31 mW                19.01 mW
=============================================== ======================= =======================

The mean insertion at the slow corner falls by 0.26 ns, which the chip must
balance (Integration Notes, section 2.3). The skew in the clock report grows,
mostly from the SRAM capture groups of echo buffers 1 and 5, which the SRAM
script hangs on trunk nets, and from tap 3_7, which arrives 0.18 ns late
and has no nearer trunk net. Sign-off's port skew and clock slew checks
pass.

4 Global-Route Reserves
=======================

The global route of trunk-4's tree (``4_cts.odb``) was run once more with
the reserves raised on Metal2 and Metal3, as a measurement only, with one
``global_route -allow_congestion`` for each setting.

=================== ===== ===== ===== ===== ======================================
Reserves M2 / M3    M2    M3    M4    M5    Usage M2 / M3 / M4 / M5 (%)
=================== ===== ===== ===== ===== ======================================
0.45 / 0.35 (flow)  0     0     0     0     35.4 / 37.3 / 40.6 / 23.4
0.65 / 0.50         52    2     24    1     52.0 / 48.5 / 42.7 / 24.1
=================== ===== ===== ===== ===== ======================================

The overflow columns count gcell edges one track over. At 0.65 and 0.50
all 79 lie in the middle band (y 274 to 922 um), 46 of them at x 1,500 to
2,000 um, the west end of the compressor. Metal4 and Metal5 kept 0.15 and
0.10 in both.

5 Not Run
=========

The trials ran no whole sign-off run, CI, equivalence, slice, scan,
floorplan, DRC, LVS, antenna, drop or routing check. They were laid out at
eight threads from the make command line, and trunk-4 was laid out again at
the flow's pinned four threads to the same routed DEF (checksum
fb0da798).
