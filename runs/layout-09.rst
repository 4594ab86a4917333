..
   ============================================================================
   layout-09.rst  Layout of the mended register port and queue
   ============================================================================

===============================================
Runs layout-09 to layout-11: Release 3.2 Layout
===============================================

1 Change
========

Release 3.2 is release 3.1 with four RTL mends (commits c1c5374 and
0b0dfb5). The queue lets go of its head at the edge at which the compressor
takes it. The replica store's request path clears at ``clk`` edges and its
address and data registers have no clear, so none of its pins changes
between edges during a core reset. The register port raises its request
level one ``cfg_clk`` edge after the payload loads and ``cfg_ack`` one edge
after the read data loads, and it leaves its acknowledge states on a
registered copy of the acknowledge. Synthesis gave 106,455 cells against
106,610 for release 3.1 (sign-off's counts, runs signoff-14 and signoff-13). The outline, pins, macro places, slices and spare
clusters are release 3.1's.

The layout runs below were made with ``make eco`` at four threads, each in
under four minutes. Trials marked as such ran in a scratch clone of the
named commit with the one change described, and are not committed.

2 Runs
======

**layout-09 (RTL of commit c1c5374, flow of release 3.1).** Global routing
left four gcell edges in a row at y 907 um (x 173 to 252 um) one vertical
track over their adjusted capacity, on Metal2 (13 tracks) and Metal4 (20),
each with free tracks, so the route gate stopped the flow (setup +0.081 ns
on the global routes). The same edges were over after the first full route,
so the placement sets them, not the repair. They lie over the top of the
coefficient tier. Its 1,024 registers stand in fixed columns, and the
placer packs their readback logic into the rows above them, at about 100%
placement density from y 870 to 930 um in the congestion map, so every
coefficient output leaves the tier upward through those gcells. Release
3.1's layout had the same band at its limit and cleared it in the
incremental passes.

Three trials on this placement followed. More routability rounds in global
placement (check from 0.5 overflow) left one edge a track over. A region
adjustment over the tier cut capacity further (34 edges over), because the
router applies it on top of the layer's. Ripping up and rerouting the 70
nets named in the congestion report changed nothing.

**layout-10 (commit 6ba46fd).** The Metal2 reserve went from 0.45 to 0.40
of the layer. On the same placement global routing left no overflow after
repair (setup +0.088 ns, hold +0.101 ns on the global routes), and the
routed ECO gave +0.092 ns setup at the slow corner and +0.130 ns hold at the
fast corner (routed DEF dd66e09ab49d096f). The own checks passed, and a
sign-off subset at the standard grade passed its routing, LVS, slack,
parasitics, electrical and structure checks before the next RTL change
stopped it. The reset race check at slower ``clk`` periods then found the
acknowledge state's exit (Hintonia-CHN Verification, section 3.7).

**layout-11 (commits 0b0dfb5 and 03a4de6).** With the acknowledge exit
mended, the flow gave routed DEF 409496e26f3f79d6, and the clock report
failed its ``cfg_clk`` insertion at the slow corner. The register port's
83 flip-flops stood at (968, 796) um, 3,274 um of spine from the pin and
about 120 um further out than on layout-10, and the scripted tree arrived
there with no delay cells at all, 0.059 ns after its aim. At the slow
corner the spine's delay is its inverters', 0.09 to 0.13 ns a stage into
0.13 to 0.15 pF, and at the fast corner more of it is wire. The clock
report's mean register arrival on the routed layouts tried is given below.

================================================ ========== ========== ========
Spine                                            Slow (ns)  Fast (ns)  Verdict
================================================ ========== ========== ========
750 um stages, plain wire (layout-11 first run)  0.810      0.421      slow off
750 um stages, double-width wire (trial)         0.809      0.385      slow off
1,100 um stages, plain wire (trial)              0.789      0.440      fast off
flip-flops in a region beside the pins (trial)   0.815      0.357      slow off
1,100 um stages, double-width wire (kept)        0.743      0.371      pass
aim, tolerance 0.05 ns                           0.751      0.383      --
================================================ ========== ========== ========

The tree beside the pins is all cells, whose slow-to-fast ratio (2.3) is not
release 3.0's (1.96), so no choice of its delay cells meets both corners.
The kept spine has two repeaters on a non-default rule of twice the width
and spacing on Metal4 and Metal5. The flow then gave routed DEF
5e3c3cd935de6a4b, with no overflow (setup +0.086 ns on the global routes),
+0.092 ns setup at the slow corner and +0.129 ns hold at the fast corner
after the routed ECO (flow extraction, fast grade's period).

3 Checks on layout-11
=====================

Every own check passed on the routed DEF 5e3c3cd935de6a4b: floorplan and
spare items, scan chains, four-state reset, slices (8,298 of 8,298 at their
sites), both equivalence proofs and the clock report at both corners. The
clock report's new reset item gave the results below.

=========== ===================== ============================ ==========
Corner      Read data cleared      Acknowledge side cleared     Difference
=========== ===================== ============================ ==========
slow        3.873 ns (earliest)    2.169 ns (latest)            -1.705 ns
fast        1.575 ns               0.892 ns                     -0.683 ns
=========== ===================== ============================ ==========

The acknowledge synchronizer is cleared before the read data at both
corners, against a bound of +10 ns. The sign-off runs of this layout are
recorded in run signoff-14.

4 Not Checked
=============

The placement region and the repair trials were judged on the clock report
alone, not signed off. Density rules and metal fill were not run, as in
earlier releases.
