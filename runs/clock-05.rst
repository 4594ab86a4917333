..
   ============================================================================
   clock-05.rst  Read lead of the replica store
   ============================================================================

============================================
Run clock-05: Read Lead of the Replica Store
============================================

1 Question
==========

Run clock-03 gave every SRAM the same 1.0 ns read lead, the replica store
(``u_replica.u_store.u_sram``, the single-port 256x32) included, although
only the two-port read needs it. The lead delays the replica store's 32
capture registers by three delay cells, which also moves the hold of the
paths into them and the timing of their outputs. The rule was to drop the
lead if the replica read keeps at least 0.1 ns of setup at the slow corner
at the fast grade's period (6.667 ns) without it, and otherwise to keep it.

Commit fe1d09b gives each SRAM role its own read lead in
``flow/sram_clock.tcl`` (``read_leads``, with the roles ``echo_buffer``,
``output_fifo`` and ``replica_store`` found by instance name). A lead of 0
adds no delay cell, and the SRAM then leads its capture registers by the
group's two buffers alone.

2 Runs
======

Three routed layouts were timed. The lead was measured with the replica
store's lead set to 0 on release 3.0's code (trial checkout, DEF
79ab7c79fb9bcdde). The flow's route gate stopped that layout for one gcell
edge over capacity by one track in the compressor, so the gate's overflow
test was eased in that checkout alone and detailed routing ran without
violations. The other two layouts carry the scripted ``cfg_clk`` tree of
run clock-04: with the lead (the trial of commit f084d38) and without it
(commit 9547577, DEF 572ada9849c326e5, which passed the route gate as it
is). Each was timed with ``signoff run signoff/chn.toml -D grade=fast --only
lock,slack,parasitics -j 4`` and on its global routes with ``make
grade-report``.

The replica read without the lead, timed in the layout tool on commit
9547577's layout, is shown below. The SRAM's clock to data is 5.48 ns at
the slow corner with the derate, against 7.0 ns for the two-port.

::

   0.00    1.19 ^ u_replica.u_store.u_sram/A_CLK (RM_IHPSG13_1P_256x32_c2_bm_bist)
   5.48    6.67 ^ u_replica.u_store.u_sram/A_DOUT[7] (RM_IHPSG13_1P_256x32_c2_bm_bist)
   0.12    8.02 ^ u_replica.capture[7]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
           7.57   data required time
           0.90   slack (MET)

3 Result
========

The replica store's figures are listed below in ns, from the sign-off
command's slack group at the fast grade unless a line names the global
routes. Setup is at the slow corner, and the SRAM input hold is the worst
over each pin group.

======================================== ============= ============= =============
Figure                                   With lead,    Without,      Without,
                                         f084d38 trial release 3.0   9547577
                                                       code trial
======================================== ============= ============= =============
read setup, SRAM to capture registers    +1.574        +0.904        +0.904
read setup on the global routes          +1.574        +0.893        +0.892
SRAM clock ahead of its capture regs     1.019         0.298         0.299
capture registers onward, setup          +3.114        +3.791        +3.731
hold into the capture registers, slow    +0.497        +0.473        +0.478
hold into the capture registers, fast    +0.174        +0.151        +0.153
hold into A_ADDR, slow / fast            +0.678/+0.206 +0.570/+0.162 +0.601/+0.176
hold into A_DIN, slow / fast             +0.420/+0.141 +0.435/+0.122 +0.411/+0.121
hold into A_WEN, slow / fast             +0.745/+0.254 +1.147/+0.359 +1.057/+0.336
hold into A_REN, slow / fast             +0.811/+0.277 +1.033/+0.348 +1.028/+0.353
hold into A_MEN, slow / fast             +1.214/+0.402 +0.943/+0.315 +0.943/+0.321
whole block setup / hold at sign-off     +0.042/+0.088 +0.101/+0.102 +0.103/+0.112
======================================== ============= ============= =============

The lead between the SRAM clock and its capture registers comes from the
clock report at the slow corner. The read keeps +0.904 ns without the lead,
well above 0.1 ns, so commit 9547577 sets the replica store's lead to 0 and
the two-port roles keep 1.0 ns. The SRAM clock pins stay on their root net,
so the hold into the SRAM inputs moves only with the placement and repair
of each layout, by up to 0.1 ns at the fast corner, and stays above
+0.12 ns. The capture registers now take their data 0.7 ns earlier, which
gives their outputs about 0.6 ns more setup and costs 0.02 ns of hold into
them. Three delay cells are saved, and the block's worst setup at the fast
grade stays on an echo buffer read (+0.103 ns).

4 Not Run
=========

The standard grade was not timed, since it has more time for every path.
Only the slack, parasitics, clocks, electrical and structure groups of the
sign-off command ran, all passing, so the layout of commit 9547577 is not
signed off.
