..
   ============================================================================
   layout-01.rst  Spare clusters in the base layers
   ============================================================================

================================================
Runs layout-01 to layout-08: Spare Cell Clusters
================================================

1 Change
========

Release 3.1 adds 85 spare clusters to release 3.0's layout, so that a later
functional fix can be made in the metal layers alone (Design Specification,
section 10.4). The spare stage (``flow/spare_plan.tcl`` and
``flow/spare_cells.tcl``, commit 446b97a) runs inside the slice placement
before global placement. It sets the cluster grid, makes the polyphase,
coefficient and FFT tiers leave a column slot at each spare column, and
creates, ties and fixes the clusters once the slices and capture registers
stand. The flip-flops join the clock port nets, their domain's reset and
``scan_en`` there, so the scan stitch and the tree builder take them like any
other flip-flop. The only RTL change is the version wrapper (commit 6935806),
whose 16 tie cells the floorplan step now keeps.

The stage placed the clusters as below (run layout-04, from the stage's site
report).

=========================== ======== ========= ============ ==============
Region                      Clusters Cells     Area (um2)   Largest shift
=========================== ======== ========= ============ ==============
middle band                 76       1,824     25,924       0
south-east corner           4        104       1,872        0
north-east strip            2        48        682          0
pocket above replica store  3        72        1,023        0
all                         85       2,048     29,502       0
=========================== ======== ========= ============ ==============

Every cluster stands on its grid point, in a column slot of a slice tier or
in free rows. In run layout-03 twelve compressor clusters had moved up to
15.36 um into gaps between slice columns instead (section 2).

The chains grew from
1,267 and 1,268 to 1,285 and 1,286 flip-flops, with the 170 spare
flip-flops among them.

2 Runs
======

**layout-01 (commit 446b97a).** Global routing left 12 tracks of vertical
overflow on 12 gcell edges over the bottom of the FFT tier (x 929 to 1,058 um,
y 425 to 439 um), so the route gate did not start detailed routing. Three
spare column slots cross the FFT tier, each taking 19.2 um plus the width of
a register from the column starts, and the tier's 45 columns stood 20%
closer than in release 3.0. Setup on the global routes was +0.086 ns.

**layout-02 (commit a3eac59).** The FFT's share of the band was widened from
0.205-0.355 to 0.205-0.375 of the core width, into the compressor's west
margin, which gave back two slots' width. Global routing then left no
overflow (setup +0.065 ns, hold +0.099 ns on the global routes), and the
layout routed with no DRC or antenna violation. The sign-off command's
structure check could not read the written netlist, because each spare tie
net had its tie cell's name, and 425 tie nets had no parasitics for the same
reason:

.. code-block:: text

   ERROR structure    0 of 1 items passed, 32 s
        error run: yosys exited with 1: ... ERROR: Cannot add cell `\spare_c00_tie_0'
        because a signal with the same name was already created
   FAIL  parasitics   0 of 3 items passed, 519 s
        fail slow_1p08V_125C: 425 of 126678 loaded nets have no or partial parasitics

**layout-03 (commit 370ba2d).** The tie nets were renamed ``spare_cNN_low_K``.
The structure check (6 of 6 items), parasitics, slack and the constrained
check passed at the fast grade, so no spare shows as a structure finding or
an unconstrained endpoint.

**layout-04 (commit 2f3c52b).** The floorplan check's pitch
item failed on layout-03: 241 placed cells were up to 103.9 um from a
cluster, in two stripes beside clusters that had moved 11 to 15 um into
gaps of the compressor tier. The band's grid of 196.77 um leaves only
1.6 um of the 100 um reach, so the compressor tier now leaves column slots
like the other tiers. No cluster moves, the farthest placed cell is 98.4 um
from a cluster (126,249 cells on the routed layout), and global routing left
no overflow with setup +0.080 ns. The compressor's 38 columns stand about
9 um closer.

A further attempt, not kept, let the flow's timing ECO repair setup to a
0.1 ns margin with cells of the same footprint only. It changed no cell,
because the worst of its 61 endpoints under that margin are the echo reads,
which only the clock plan can move.

**layout-05 (commit 0ac1fa1).** The scripted ``cfg_clk`` tree and the
replica store without a read lead (runs clock-04 and clock-05) joined the
spares. Global routing then left one gcell edge one track over its adjusted
capacity beside the second compressor slot (x 1,663 um, y 500 um), with
free tracks on it, and the route gate stopped the flow.

**layout-06 (commit 31784e3, reverted).** The compressor's share was widened
by two slots, to 0.375-0.865. The routes cleared, but the compressor's read
control moved east, and sign-off then read -0.247 ns at the fast grade from
``u_compressor.rd_band[2]`` to echo buffer 0's ``B_MEN`` (5 endpoints), a
path with 3.4 ns of wire and repeaters to the west end.

**layout-07 (not committed).** Routing every net again after the
incremental passes, in place of the widened share, left five gcell edges
over instead of one, as the global-route script's own note had found
before.

**layout-08 (commits 6d63389 and e117ab3).** The compressor's columns keep
release 3.0's even spacing (about 47 um), and a column that would cross a
spare slot moves to the nearer side of it, into its own gap. Global routing
left no overflow (setup +0.090 ns on the global routes). Sign-off then read
-0.036 ns at the fast grade on one endpoint, ``u_polyphase.tap_coef[5][8]``
to ``product_q[5][27]``, which the flow's own extraction read at +0.078 ns.
The flow's routed ECO now repairs setup to a 0.15 ns margin with any drive
strength. It resized five cells up, and sign-off read +0.068 ns setup and
+0.088 ns hold at the fast grade (routed DEF bbd3fdc125636eab).

3 Margin
========

The worst setup paths at the slow corner are given in the record of the
release's sign-off run, beside release 3.0's. On layout-03 the polyphase
branch sum had lost 0.32 ns of data path against release 3.0 (6.087 against
5.765 ns), with its registers at the same sites and its clocks within
0.05 ns of release 3.0's, in one timing session on each layout's database
with placement parasitics and no derate. Synthesis built the branch sum's
carry chain anew after the version wrapper changed the register file:
106,620 cells against 106,439, with 32 stages on this path against 31.
Synthesis with release 3.0's operator choices gave the same netlist again
(all 131 operators followed), so the change lies in how the cells were
drawn, not in the operators. The spares themselves cost the echo 0 read
16 ps on layout-03 (+0.094 against +0.110 ns).
