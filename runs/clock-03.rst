..
   ============================================================================
   clock-03.rst  SRAM read lead for the fast grade
   ============================================================================

=====================================
Run clock-03: SRAM Read Lead, 1.0 ns
=====================================

1 Cause
=======

Run grade-01 found 288 of the fast grade's 354 failing endpoints on the
two-port reads, at -0.564 to -0.589 ns. The read takes 6.56 to 6.86 ns from
clock to data at the slow corner, 7.00 ns with the 5% derate, and the clock
tree clocked each SRAM only 0.29 to 0.36 ns ahead of its capture registers
(two buffers of its leaf group). With 235 ps of uncertainty and the capture
flip-flop's setup the read needs a lead of about 0.9 ns at 6.667 ns.

The lead can come from an earlier SRAM clock or a later capture clock. An
earlier SRAM clock takes its time from the SRAM's input paths, which had
+0.130 ns (``dl_ready`` into the FIFO's ``B_MEN``), +0.598 ns (echo
addresses) and +0.96 ns (echo macro enables) at the slow corner in
grade-01. A later capture clock takes it from the capture registers' own
outputs, which had +2.96 ns (echo), +4.90 ns (FIFO) and +4.47 ns (replica
store). The capture side was therefore moved.

2 Change
========

Commit 808daeb adds delay cells (``sg13g2_dlygate4sd1_1``) ahead of each
SRAM's group buffer in ``flow/sram_clock.tcl``, one at a time, until the lead
on the placement estimate reaches ``read_lead`` = 1.0 ns. Every SRAM took
three cells, 30 in all. The SRAM clock pins stay on their root net, so the
SRAM input paths and the hold into the SRAMs keep their clock. The replica
store's read already fitted, but it gets the same lead, since its capture
registers' outputs have +3.76 ns.

The leads on the placement estimate were 1.018 to 1.114 ns. After routing,
the clock report (``make check-clock``) read 1.016 to 1.081 ns at the slow
corner, every SRAM ahead of all its capture registers.

3 Result
========

The fast grade's timing on the global routes (``make grade-report``) and
after the flow's ECO on the routed layout is listed below beside grade-01.

=============================== ============= =============
Figure                          grade-01      clock-03
=============================== ============= =============
setup WNS at slow, global route -0.589 ns     +0.083 ns
setup TNS at slow, global route -171.964 ns   0
failing endpoints               354           0
worst SRAM read slack           -0.589 ns     +0.083 ns
hold WNS at slow / fast         +0.213/+0.090 +0.129/+0.051
setup after the ECO, slow       --            +0.083 ns
hold after the ECO, slow / fast --            +0.345/+0.143
hold buffers at the tree        211           346
cell area at global route       3,277,242 um2 3,283,324 um2
=============================== ============= =============

The logic paths of the polyphase filter, the FFT and the compressor that
missed by up to 0.33 ns in grade-01 were closed by the flow's repair once
the SRAM reads no longer held the worst slack. The 135 extra hold buffers
sit mostly on the scan inputs of the capture registers, which now capture
about 1.0 ns later than the flip-flops that feed them in shift. The change
costs about 6,100 um2 of the 57,000 um2 that the utilization bar leaves.
The SRAM input paths moved little: the worst address setup was +0.839 ns,
read enable +0.835 ns, macro enable +0.512 ns (FIFO), and hold into the
SRAM inputs at least +0.129 ns at the slow corner and +0.057 ns at the fast
one (``make grade-report``). Detailed routing followed at once, with no
overflow, and the flow from synthesis to the routed ECO took about four
minutes.
