..
   ============================================================================
   clock-02.rst  Short clock trunk nets, diagnosis and trial
   ============================================================================

===========================================
Run clock-02: Short Nets on the Clock Trunk
===========================================

1 Diagnosis
===========

The routed tree of run signoff-06 (DEF ae8c162b6b0fdea1) was 1.94 ns deep
on average at the slow corner, 0.13 ns deeper than release 1.0's, and its
registers spread over 1.50 ns, while the balance script, which judges the
trunk on placement estimates, had seen the taps and gates within 0.2 ns of
each other. The clock report (``make check-clock``) and the trunk nets of
that layout, read with OpenROAD on its routed database, gave the cause: the
trunk's nets were long, because the branches that the balance script moved
up the trunk, and their delay buffers, stay where they were placed, often
2,000 um away from the trunk buffer that now drives them.

========================= ================ ========================================
Trunk net                 Routed length    Loads far from the driver
========================= ================ ========================================
entry                     2,452 um         two bank gate delay buffers, 1,718 and 2,448 um
root                      4,011 um         five bank delay buffers about 2,000 um away, the quantizer gate at 1,826 um
first level, 1_0          2,231 um         --
second level, 2_0         1,404 um         --
column tap 3_0            1,227 um         --
========================= ================ ========================================

Such a net is slow at every sink, the trunk buffer's own successors
included: after extraction the slow-corner arrivals at the trunk inputs
were 0.292 ns (root), 0.747 ns (1_0), 1.122 ns (2_0) and 1.831 ns (tap
3_0), against 1.286 ns at tap 3_4, whose net was short. The placement
estimate had read tap 3_0 at 0.91 ns, and a branch hung on a delay buffer's
net stacked a second long wire behind the first. Over the tree, the routes
read 0.6 to 0.9 ns deeper than the placement estimates on which it had been
balanced. The balance log showed the register bank gates from 0.95 ns
early to 1.0 ns late against the free-running mean.

2 Change
========

Commit b4e7775 keeps every trunk net local (``flow/sram_clock.tcl``,
``flow/clock_balance.tcl``):

* A branch, SRAM group or clock gate more than 100 um from the trunk buffer
  that feeds it hangs on a drop buffer (``sg13g2_buf_16``) placed beside
  that buffer. Loads of one trunk net in one eighth of the core share a drop
  buffer, up to eight a buffer, so the long wire is the drop buffer's and
  the trunk net stays short.
* No branch hangs on the net of a delay buffer. The balance script counts a
  drop buffer's own delay when it chooses the trunk net for a far branch.
* Drop nets emptied by the balance script are removed.

On the layout of this change, the trunk nets measured 504 um (entry),
1,959 um (root), 1,022 um (1_0), 514 um (2_0) and 110 um (tap 3_0), and 15
drop buffers drive nets of 421 to 1,815 um. The placement estimate of the
mean register arrival at the tree stage, from the same helper that sign-off
uses for port budgets, fell from 2.113 to 1.633 ns at the slow corner, and
the balance log put the bank gates from 0.048 ns early to 0.203 ns late.

3 Clock Tree Before and After
=============================

The tree of commit b4e7775 is set below beside release 1.0's and run
signoff-06's. Buffers, levels and latencies come from the clock report
(``make check-clock`` on the routed ``eco`` database). Run signoff-07
rebuilt this layout with the same clock report figures, and its sign-off
run gave the port skew and the clock power of the last column. Latencies
are the minimum, mean and maximum arrival at the registers of ``clk``, in
ns, and skew is their spread.

=========================================== ===================== ===================== =====================
Figure                                      Release 1.0           signoff-06            b4e7775, signoff-07
=========================================== ===================== ===================== =====================
clock tree buffers on ``clk``               1,962                 2,213                 2,197
levels from the port to a register          10 to 16              3 to 11               5 to 11
clock gates                                 2                     44                    44
latency, slow                               1.529 / 1.815 / 1.941 1.197 / 1.941 / 2.692 1.302 / 1.595 / 1.695
skew, slow                                  0.412                 1.495                 0.393
latency, fast                               0.694 / 0.809 / 0.861 0.589 / 0.911 / 1.220 0.586 / 0.706 / 0.746
skew, fast                                  0.167                 0.631                 0.160
register bank gates against the mean, slow  --                    -0.634 to +0.859      -0.017 to +0.153
register bank gates against the mean, fast  --                    --                    -0.011 to +0.061
port skew at sign-off, ``clk``, slow        0.286 (signoff-05)    met (clocks check)    0.280 (limit 0.5)
clock power on the workload (mW)            20.3 (signoff-02)     14.71                 14.97
=========================================== ===================== ===================== =====================

The drop buffers take 0.35 ns off the mean insertion at the slow corner and
bring the skew to about a quarter of run signoff-06's, for 0.26 mW more
clock power.

With the change the channelizer gate's registers arrive 0.214 ns, the
compressor's 0.164 ns and the quantizer's 0.112 ns after the free-running
registers (1.302 / 1.460 / 1.587 ns) at the slow corner. The SRAM clock
pins arrive at 0.993 / 1.142 / 1.298 ns, 0.28 to 0.32 ns ahead of the
registers that capture their read data, and ``cfg_clk`` at 1.013 to
1.019 ns. The mean insertion is now 0.22 ns shallower than release 1.0's
(1.815 ns), and the skew within 0.02 ns of it.

4 Global-Route Reserves
=======================

``make route-reserves`` runs the global route of the built tree once more
with other reserves on Metal2 and Metal3 and congestion allowed, as a
measurement only. On the tree of commit b4e7775, reserves of 0.65 on Metal2
and 0.50 on Metal3 left 178 gcell edges over capacity (Metal2 138,
Metal3 7, Metal4 31, Metal5 2), by at most two tracks. 133 of the 158
edges that the router listed lie at x 1,500 to 2,000 um and y 432 to
763 um, the west end of the compressor. The flow's 0.45 and 0.35 left 3
edges over in the same single pass; the flow's own global route, which
repeats its passes, ended without overflow. The flow keeps 0.45 and 0.35.

5 Not Run
=========

The trial layout was judged by the clock report and by the sign-off
command's ``size``, ``placement``, ``bench`` and ``slack`` checks alone,
which passed; its other sign-off checks were stopped with the machine. The
same commit's code was then laid out again and signed off as a whole in run
signoff-07.
