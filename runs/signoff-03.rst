..
   ============================================================================
   signoff-03.rst  Clean make signoff with the fixed outline
   ============================================================================

======================================
Run signoff-03: Clean ``make signoff``
======================================

1 Run
=====

``make signoff JOBS=8 SIGNOFF_ARGS=--record`` was run as one command in a
fresh clone of commit 8a906e5, with an empty build folder. The layout flow
ran at its pinned four threads and the sign-off command at eight jobs. The
command rebuilt synthesis, the layout, the ECO stage and every own check
before the sign-off run, and ran the grid current check on that run's own
current files at the end. It started at 21:53 UTC and took 132 minutes,
of which the layout flow and the own checks took about 7 and the sign-off
run 126, most of it in the extra DRC rules. The routed DEF has the
checksum 4a57944d48180a27, the same as the layout of run route-01 and run
signoff-02, so the layout was rebuilt bit for bit.

Since signoff-02 the outline is fixed in the flow settings, the
specification's limits carry the die area as a goal, and the power checks
feed the grid only where the assumed TopMetal2 chip grid crosses the
TopMetal1 straps. The testbench is that of signoff-02.

2 Result
========

The run gave SIGNOFF PASS, with 28 checks passed. The lock was not compared,
because the clone had no locked limits beside it (run signoff-04 compared
it), and the record was written rather than compared. The record it wrote
equals the committed ``runs/signoff.csv``. Some lines of the report follow.

::

   PASS  bench        15 of 15 items passed, 49 s
   PASS  slack        42 of 42 items passed, 317 s
   PASS  routing      6 of 6 items passed, 1309 s
   PASS  gatesim      22 of 22 items passed, 1394 s
   PASS  lvs          11 of 11 items passed, 1442 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist,
           RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
   PASS  ir           2 of 2 items passed, 1820 s
           note: static, with ideal supplies: VDD at the 147 points of power.sources;
           VSS at the 150 points of power.sources
   PASS  mutants      2 of 2 items passed, 1875 s
   PASS  drc          3 of 3 items passed, 7548 s
           note: density was not checked
   PASS  goals        6 of 6 items passed, 0 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS chn: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The grid current check that ``make signoff`` runs last read that run's own
current files:

::

   VDD  Metal1     outside    64903  0.3473     0.05556    0.1600  min width 0.16
   VDD  TopMetal1  grid        7115  0.0290     0.95560   33.0000  width 2.20
   1098512 passed, 0 failed

The worst slack of each mode and corner is listed below, with the sign-off
command's extraction (maximum RC at the slow corner, minimum at the fast
corner) and 5% derates.

====== ================= ============ ===========
Mode   Corner            Setup (ns)   Hold (ns)
====== ================= ============ ===========
func   slow_1p08V_125C   +0.080       +0.423
func   typ_1p20V_25C     +2.163       +0.230
func   fast_1p32V_m40C   +2.840       +0.122
shift  slow_1p08V_125C   +22.778      +0.423
shift  typ_1p20V_25C     +25.516      +0.230
shift  fast_1p32V_m40C   +27.038      +0.122
====== ================= ============ ===========

The worst setup path is still the register read multiplexer, from the
captured address ``u_cfg_port.acc_addr[2]`` to ``u_regs.acc_rdata[8]``,
which reaches the coefficient words over the polyphase taps about 3 mm from
the register file. Its margin held at +0.080 ns, so the RTL stays frozen and
no registered read stage was added. The worst hold path is the replica
store's write data into its SRAM at the fast corner (+0.122 ns).

The changes since signoff-02 and what they moved are listed below.

================================= ============================ ============================
Item                              signoff-02                   signoff-03
================================= ============================ ============================
outline                           derived from the netlist     fixed in the flow settings,
                                  at every run                 derivation kept as a report
die-area goal                     not in the limits            4,673,424 um2 within 4,670,000
                                                               to 4,677,000
grid feed                         every TopMetal1 strap        147 and 150 chip-grid
                                  along its length             crossings
static drop, ``VDD`` / ``VSS``    0.103% / 0.088%              0.155% / 0.141%
grid current, worst of limit      0.344                        0.347 (Metal1 link into a
                                                               cell pin)
TopMetal1 strap current, worst    none                         0.96 mA, 0.029 of the limit
own checks in the same command    run separately               all passed
================================= ============================ ============================

Nothing failed, so nothing was burnt down and ``signoff/pending`` stays
empty.

3 Fixed Outline
===============

The floorplan check now compares the layout's die and core with the numbers
of the flow settings and the die area with the specification's goal, and
takes the starting utilization from the derivation report (62.8% against
63%). It was seen to fail on a copy of the placed DEF whose die was widened
to 3,800.16 um:

::

   FAIL outline              die 4725955 um2 (goal 4670000 to 4677000), core 3738.72 x 1220.94 um,
        3.06:1, north row 3667.45 um; DIE_AREA is {0.0 0.0 3800.16 1243.62} in the layout,
        {0 0 3757.92 1243.62} in the settings
   FAIL pin_sides            formatter 26, corner 100, centre 2, downlink 34; 34 misplaced,
        such as dl_data[0] (downlink) at 3757.6 972.3
   2 of the items failed.

4 Congestion
============

The global-route reserves of the flow (Metal2 0.45, Metal3 0.35, Metal4
0.15, Metal5 0.10) are below the usual 0.65 and 0.50 on Metal2 and Metal3.
The flow's global routing of this layout ends with two gcell edges one track
over (Metal2 at 1,598 um, 490 um and Metal4 at 2,621 um, 713 um), which the
detailed router clears. ``make congestion-map`` routes the final placement
again with the flow's reserves and sums the heat maps over the
standard-cell rows.

::

   gcells over rows 52129, median 73.3%, 99th percentile 100.0%
     at or above 100%:    937 (1.8%)
   full gcells (100%) by placement density, in fifths:
     density   0.0 to  50.7%:  0.9% full
     density  50.7 to  64.6%:  1.5% full
     density  64.6 to  75.9%:  1.9% full
     density  75.9 to  89.8%:  2.8% full
     density  89.8 to 100.0%:  1.9% full
   under a TopMetal1 strap: 9953 gcells, 3.0% full
   between straps: 42176 gcells, 1.5% full

The full gcells lie in the compressor's tap slices (x from 1,500 to
3,100 um, y from 440 to 770 um), where the pair and stage-one sum and carry
registers, the coefficient words and a cluster of the gated clock's leaf
buffers meet. Their own placement density is low (18 to 30% in the ten
fullest), so the wires that cross them, not the cells inside, fill them.
The three causes that were named for the thin reserves were judged as
follows.

* Slice rows near 90% are not the cause. The densest fifth of the gcells is
  no fuller than the middle ones, so a lower placement density or wider
  slice row spacing would spread cells without removing the wires.
* The tap multipliers' sample and digit wires through the compressor are
  the main cause. A relief would need the compressor's slices placed further
  apart along the band, which is a change of the slice plan and of the
  placement of the worst setup path.
* The via stacks under the TopMetal1 straps double the share of full gcells
  under a strap (3.0% against 1.5%). A trial with two-column via stacks
  (``add_pdn_connect -max_columns 2``) on the same netlist cut the overflow
  at the usual reserves from 189 to 80 gcell edges, but at the flow's
  reserves its changed placement ended with three gcell edges one track over
  at 2,621 to 2,635 um, 706 to 770 um after repair, where the route gate
  stopped it.

No fix was shown to remove the overflow at the flow's reserves, so the flow
is left as it is and the thin reserves stay a listed weakness. The next
netlist change should be judged at global route against the usual reserves
with the narrower via stacks and a compressor slice plan spread along the
band.

.. image:: congestion.png
   :width: 100%

The picture shows the congestion of each gcell against the flow's reserves,
from blue (none) through green and yellow to red (full). The SRAMs read as
full.

5 Not Run
=========

The kit's density rules were not run, because the block is filled only with
filler cells and the chip's fill is not yet known. The SRAMs are black boxes
for DRC and LVS, checked only at their boundaries, as the kit supplies them.
The figures that rest on the SRAMs' own timing models are taken as the kit
gives them. Static drop and grid currents are at the typical corner, with the
chip grid's positions assumed (Hintonia-CHN Integration Notes, section 4).

6 Continuous Integration
========================

CI on a clean clone of commit fdd941d, with an empty home folder, passed 16
of 16 steps in 1,946 s (32.4 minutes) with the machine nearly idle. The
steps that cost most were the routed checks of the sign-off command (878 s,
of which the extraction at three corners took 432 s), the testbench with its
mutants (528 s) and the early sign-off on the placed design (118 s). Each of
them carries a check that CI must make, so none was dropped. CI has the
machine to itself, so its sign-off steps were given eight jobs in place of
four (commit 6bd7286), and the next clean-clone run took 1,596 s
(26.6 minutes), with the routed checks at 748 s and the testbench with its
mutants at 344 s.
