..
   ============================================================================
   clock-04.rst  Insertion of cfg_clk, cause and scripted tree
   ============================================================================

==========================================
Run clock-04: Insertion of ``cfg_clk``
==========================================

1 Cause
=======

The port-budget reference of ``cfg_clk`` was 1.077 ns at the slow corner in
release 2.0 and 0.810 ns in release 3.0, although no script, constraint or
RTL of the ``cfg_clk`` tree changed between them. Both releases were
rebuilt with ``make eco`` (commit cc21525, DEF e8f6c19429ccf5cb as released,
and commit b52c478 with the clock report figures of run signoff-11), and
their trees were read on the routed databases.

The 85 ``cfg_clk`` flip-flops do not sit in the south-east corner. The
wire-length driven placement puts the whole register port (159 flip-flops,
mean at x 1,067 um and y 797 um, 80% of them between x 961 and 1,162 um)
beside the register file, whose mean lies at x 519 um and y 859 um, while
the ``cfg_clk`` pin is at x 3,457 um on the south edge. The same holds in
both releases. About 3.1 mm of wire therefore lies between the pin and the
registers, and the tree builder buffered it with five repeaters of its own
choice before three levels near the registers. The arrivals at the slow
corner, extracted from the routing, are listed below.

============================== ================================ ================================
Stage                          Release 2.0 (cc21525)            Release 3.0 (b52c478)
============================== ================================ ================================
wire from the pin              206 um to an inv_16, 0.092 ns    39 um to an inv_8, 0.035 ns
first long stage               613 um to an inv_4, 0.166 ns     770 um to an inv_16, 0.148 ns
second long stage              819 um to an inv_8, 0.380 ns     788 um to an inv_16, 0.256 ns
third long stage               818 um to an inv_8, 0.513 ns     713 um to an inv_16, 0.354 ns
fourth long stage              708 um to an inv_8, 0.706 ns     830 um to a buf_16, 0.446 ns
three levels at the registers  0.312 ns, 11 leaves              0.305 ns, 12 leaves
registers (mean)               1.018 ns                         0.751 ns
============================== ================================ ================================

The levels at the registers took the same time in both releases. The
difference of 0.267 ns lies in the long wire, where release 2.0's builder
chose an inv_4 and three inv_8 (0.13 to 0.21 ns a stage) and release 3.0's
inv_16 cells (0.09 to 0.11 ns a stage). The builder chooses its cells by
its own view of the design's timing, which changed with the netlist and the
period, and its result moved again with changes that have nothing to do
with ``cfg_clk``:

* release 3.0's placement, with the builder given ``cfg_clk`` alone:
  0.988 ns on the placement estimate against 0.876 ns in the flow,
* the same with six spare flip-flops on ``cfg_clk`` in the south-east
  corner: 1.086 ns on the estimate,
* release 3.0's code placed with another placement seed (7): 0.927 ns slow
  and 0.431 ns fast after routing,
* release 3.0's code with only the replica store's read lead dropped
  (run clock-05): 0.765 ns slow and 0.390 ns fast after routing.

The older layout of 0.732 ns (run power-03) was not rebuilt.

2 Change
========

Commit f084d38 builds the ``cfg_clk`` tree in ``flow/clock_trunk.tcl``
before the tree builder runs, and the builder is no longer given
``cfg_clk``. Sinks within 250 um of each other form a group. Each group
gets a tree of inverters at the centres of their loads (inv_8 leaves of up
to eight sinks, inv_16 nodes), and a spine of inv_16 repeaters at most
750 um apart carries the clock from an entry inverter beside the pin to the
group's root. Delay cells and then buffers ahead of the root bring the mean
arrival of the group's sinks to ``register_insertion`` = 0.751 ns. Every
cell is ``dont_touch``. The placement estimate reads a long spine later than
the routing does, by about 0.036 ns a millimetre on this layout, so a group
aims that much later on the estimate. A group that arrives late before any
delay is added is warned about, because its registers then sit too far from
the pin for this insertion.

On release 3.0's placement the register port's group took 4 repeaters over
3,119 um and no delay cells (0.858 ns on the estimate against an aim of
0.863 ns). Six stand-in spare flip-flops in the south-east corner formed a
second group, which took one delay cell and two buffers (0.758 ns against
0.755 ns on the estimate).

Commit fd54efc adds an item to the clock report (``make check-clock``),
which CI runs at the slow corner on the routed layout. The mean register
arrival of ``cfg_clk`` must stay within 0.05 ns of 0.751 ns (slow) and
0.383 ns (fast). The item failed on release 2.0's layout (+0.267 ns and
+0.082 ns) and on release 3.0's code with seed 7 (+0.176 ns).

3 Result
========

The ``cfg_clk`` tree from the clock report after routing and the flow's ECO
is listed below, in ns, for the builder's trees and the scripted one. The
scripted tree on release 3.0's placement is the layout of commit 9547577
(DEF 572ada9849c326e5), which also drops the replica store's read lead.
The spare flip-flops were stand-ins (``sg13g2_sdfrbp_1`` with tied inputs,
placed by a trial hook that was not committed). The seed runs and the
stand-in run passed the route gate's overflow test only with that test
eased in their trial checkouts, and run clock-05 describes the same for
its trial.

===================================== ============= ============= ============= =============== ================
Layout                                Sinks, cells  Slow min /    Fast mean     Reference slow  Change from
                                      and levels    mean / max                  / fast          release 3.0 (slow)
===================================== ============= ============= ============= =============== ================
release 2.0, builder                  85, 19, 7     1.013 / 1.018 0.465         1.077 / 0.455   +0.267
                                                    / 1.019
release 3.0, builder                  85, 21, 7     0.749 / 0.751 0.383         0.810 / 0.420   --
                                                    / 0.752
release 3.0 code, seed 7, builder     85, 21, 7     0.924 / 0.927 0.431         --              +0.176
                                                    / 0.933
scripted, commit 9547577              85, 19, 8     0.743 / 0.752 0.396         0.814 / 0.428   +0.001
                                                    / 0.757
scripted, seed 7                      85, 19, 8     0.717 / 0.725 0.380         --              -0.026
                                                    / 0.731
scripted, six spare flip-flops added  91, 23, 5-8   0.742 / 0.751 0.391         --              0.000
                                                    / 0.757
===================================== ============= ============= ============= =============== ================

The scripted layout's reference comes from ``make port-figures`` on the
sign-off command's slack group at the fast grade (run folder
``build/signoff/clock-05``), and the releases' references from the
integration notes. Every scripted layout held the slow mean within
0.026 ns and the fast mean within 0.013 ns of release 3.0's. With the spare
flip-flops the fast corner spread grew to 0.086 ns (0.313 to 0.399 ns),
because the delay cells that pad the spares' group are slower against the
wire at the slow corner than at the fast one. The sign-off command's slack
group at the fast grade gave setup +0.103 ns and hold +0.112 ns on the
layout of commit 9547577, and setup +0.042 ns and hold +0.088 ns on the
scripted tree with the replica store's lead still in place (run folder
``build/signoff/clock-04``). That layout was built with the first form of
the script, whose aim and grouping distance commit f084d38 changed, and on
this placement both forms give the same tree (no delay cells, 0.858 ns on
the estimate). The worst path there was a register file read
within ``clk`` (``u_cfg_port.acc_addr[6]`` to ``u_regs.acc_rdata[9]``),
which the ``cfg_clk`` tree does not clock. The sign-off command's clocks,
electrical and structure groups passed on the layout of commit 9547577 at
the fast grade (run folder ``build/signoff/clock-05-clocks``), with a
``cfg_clk`` port skew of 0.009 ns at the slow corner and a clock slew of at
most 88.7 ps at the typical corner.

4 Open
======

The scripted tree holds the insertion while the register port's group
stays about where it is. Its delay cannot be shortened, so a register port
placed more than about 300 um further from the pin would arrive over
0.05 ns late, and the flow then warns. The register port was not placed in
the south-east corner, where the floorplan puts it, because that is a
placement change. The spare flip-flops of the coming release were stood in
for, not built, and no scripted layout was signed off beyond the slack,
clocks, electrical and structure groups.
