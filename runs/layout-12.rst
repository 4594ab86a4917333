..
   ============================================================================
   layout-12.rst  Layout of the register port's one-bit acknowledge move
   ============================================================================

===============================================
Runs layout-12 to layout-14: Release 3.3 Layout
===============================================

1 Change
========

Release 3.3 is release 3.2 with one RTL mend (commit 4c79df9). The
register port's acknowledge state is coded 11 and its release state 10, so
the move from the request state (01) to the acknowledge state changes one
bit, the one that drives ``cfg_ack``. On release 3.2's code a core reset
that landed on the acknowledging edge could part both bits into the release
state, which raised ``cfg_ack`` and dropped it again while ``cfg_req`` was
still high, and the request could be served a second time (Hintonia-CHN
Verification, section 3.9). The outline, pins, macro places, slices and
spare clusters are release 3.2's.

The layout runs below were made with ``make eco`` at four threads, each in
under three minutes. Trials marked as such ran in a scratch clone or in the
working tree with the one change described, and are not committed.

2 Runs
======

**layout-12 (commit 4c79df9, flow of release 3.2).** Global routing left
one horizontal gcell edge one Metal3 track over its adjusted capacity
(23 of 22, gcell at x 2,513 to 2,520 um, y 742 to 749 um), with free
tracks, so the route gate stopped the flow (setup +0.044 ns on the global
routes). The gcell lies under a TopMetal1 strap (x 2,518 um), whose via
stacks to the Metal1 rails take Metal3 tracks before the reserve does, in
the row through which the compressor's adder stages send their sums along
Metal3 (the nets at the edge include ``stage1_sum_q`` and ``pair_sum_q``
bits). In a congestion map of that global route, gcells under straps were
full in 0.6% of cases and gcells between straps in 0.1%.

A trial that lowered the Metal5 reserve from 0.10 to 0.05 instead left one
Metal3 edge over (24 of 23) under the strap four pitches further east
(x 2,664 um), in the same row, so the shortage is Metal3's alone.

**layout-13 (commit 3980d38).** The Metal3 reserve went from 0.35 to 0.30
of the layer. Global routing then ended with no overflow (setup -0.019 ns,
hold +0.099 ns on the global routes), detailed routing with no violations,
and the routed ECO gave +0.091 ns setup at the slow corner and +0.112 ns
hold at the fast corner (routed DEF db6b92c60929754e). The clock report
failed its ``cfg_clk`` insertion at the slow corner: 0.686 ns against
release 3.0's 0.751 ns, 0.065 ns early with a tolerance of 0.05 ns (fast
corner 0.340 ns against 0.383 ns, within it). The register port's 87
flip-flops stood at (1,037, 771) um, 3,180 um of spine from the pin and
94 um nearer than on layout-11. The placement estimate read their mean
arrival at 0.880 ns against an aim of 0.910 ns, and the tree script placed
no pad cell, because the finest, a buf_2 ahead of the group's inv_16 root,
would have overshot the aim by more than the shortfall. The estimate read
the spine 0.061 ns a millimetre later than the routing, against the
script's 0.050.

A trial in the working tree with the script's excess at 0.060 ns a
millimetre alone moved the aim to 0.942 ns, and still no pad was placed
(routed DEF unchanged).

**layout-14 (commit b92371c).** The excess is 0.060 ns a millimetre and
sg13g2_buf_8 is the last and finest pad. The group took one (0.983 ns on
the estimate against 0.942 ns). A run with the excess left at 0.050 and the
new pad list placed none, and was stopped. Global routing ended with no
overflow (setup +0.054 ns, hold +0.101 ns on the global routes), and the
routed ECO gave +0.091 ns setup at the slow corner and +0.136 ns hold at
the fast corner (routed DEF 2f45cddfaf77b8dc). The clock report gave the
figures below.

=========== ============================= ============ ==================
Corner      ``cfg_clk`` mean arrival      Aim          Reset assertion
=========== ============================= ============ ==================
slow        0.795 ns (0.741 to 0.809)     0.751 ns     -1.624 ns
fast        0.383 ns (0.310 to 0.394)     0.383 ns     -0.652 ns
=========== ============================= ============ ==================

The slow corner is 0.044 ns late, inside the tolerance of 0.05 ns. The
reset assertion item gives the acknowledge side's latest clear less the
read data's earliest clear, against a bound of +10 ns.

3 Checks on layout-14
=====================

Every own check passed on the routed DEF 2f45cddfaf77b8dc: floorplan and
spare items, the spare items on the routed layout, scan shift through ten
chains of 1,285 and 1,286 flip-flops, the four-state reset check, slices
(8,298 of 8,298 at their sites), both equivalence proofs and the clock
report at both corners. The spare list was written again from it (85
clusters, 2,048 cells, commit a93bab1). The sign-off runs of this layout
are recorded in run signoff-15.

4 Not Checked
=============

The trials were judged at global route or on the clock report alone, not
signed off. Density rules and metal fill were not run, as in earlier
releases.
