..
   ============================================================================
   spares-01.rst  First layout of release 3.1's spare cells
   ============================================================================

=========================================================
Run spares-01: First Layout and Checks of the Spare Cells
=========================================================

``make eco`` ran at commit 446b97a, the first commit that places the 85
spare clusters. Synthesis, placement, the clock tree and global routing
finished, and the route gate then stopped the flow, because the global
routes overflowed.

.. code-block:: text

   [INFO GRT-9010] 17 gcell edges exceed the adjusted capacity by 19 tracks; all have free tracks.
   [ERROR FLW-0970] Detailed routing not started: setup 0.086 ns against -0.300 ns, overflow in
     .../5_route_gate_congestion.rpt.

Eight of the nine overflowing gcells lie along the bottom of the FFT tier
(x = 929 to 1,058 um, y = 425 to 439 um), between the column slots left
for the spare columns at x = 895 and 1,092 um. The ninth lies in the
polyphase tier beside the slot at x = 108 um. The two slots take about
75 um of the FFT's share, and its columns now stand 9.60 to 10.08 um apart.
Release 3.0 routed with no overflow. The slots are the likely cause, but
no layout without them was made to show it.

To check the spares on a routed layout, detailed routing was run past the
gate in the build folder alone. It finished with no violation, and the
ECO left setup at +0.090 ns at the slow corner and hold at +0.134 ns at the
fast corner, at the fast grade's period (routed DEF checksum
7461be33099c3207). This layout is not a result of the committed flow, and
the route gate stays as it is.

The spare items of the floorplan check (runs spares-02 and spares-03 in
the Verification Plan, section 3.6) found two faults on it. The pitch rule
fails for 243 cells, up to 104.2 um from a complete cluster, where
clusters moved up to 12.96 um off a grid of 196.8 um pitch. The sign-off
structure check cannot run, because each tie net carries the name of the
tie cell that drives it. With the nets renamed in a copy, the structure
check found nothing (run spares-05).

The table below sets the layout against release 3.0's.

=========================== ======================== ===================================
Figure                      Release 3.0 (signoff-11) spares-01
=========================== ======================== ===================================
Global-route overflow       0                        19 tracks on 17 gcell edges
Setup at the route gate     not recorded             +0.086 ns
Setup after the ECO (slow)  +0.110 ns (sign-off)     +0.090 ns (flow's extraction)
Hold after the ECO (fast)   +0.103 ns (sign-off)     +0.134 ns (flow's extraction)
Spare cells                 none                     2,048 cells, 29,502 um2
Cells out of spare reach    not judged               243, up to 104.2 um
=========================== ======================== ===================================

Both faults and the overflow are open. The layout was not signed off, and
DRC, LVS, the equivalence checks and the four-state check were not run on
it.

The overflow was mended by widening the FFT's share (run layout-02), the
tie net names in run layout-03, and the pitch rule by column slots in the
compressor tier (run layout-04); see the record of runs layout-01 to
layout-04.
