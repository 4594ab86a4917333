..
   ============================================================================
   signoff-01.rst  First sign-off runs on the routed layout
   ============================================================================

=====================================
Run signoff-01: First Sign-off Runs
=====================================

The sign-off command was run twice on copies of the routed layout of run
route-01, first on the layout before the SRAM clock buffers were renamed,
then on the renamed layout (commit 80909fc) with every check but DRC and LVS.

The first run failed in rtl, structure, crossings, equiv, power, ir, gatesim
and parasitics with one cause:

::

   ERROR rtl  yosys exited with 1: .../layout/final.v:468299: ERROR: Cannot add
   cell `\sram_clock_92085_group' because a signal with the same name was
   already created
   FAIL  parasitics  50 of 122859 loaded nets have no or partial parasitics:
   sram_clock_92085_group, sram_clock_92085_leaf_0, ...

The SRAM leaf-group script gave each clock buffer the name of the net that it
drives. The buffers were renamed (``*_group_buffer``, ``*_leaf_buffer_N``) and
the flow run again from the clock tree. Routing and LVS passed in this run,
and the DRC decks that finished (front end, back end, wells and four of the
six tiles of the extra rules) found nothing before the run was stopped.

The second run passed every check but gate-level simulation, which failed in
four runs of the final netlist only:

::

   fail final/test=core_reset: fails from seed1, seed2, seed3, ones:
   BENCH FAIL cycle 11855 run core_reset: scan_out is 1101001001 during a core reset

A probe of the simulation showed ``rst_n`` falling at the very falling clock
edge at which the testbench samples its outputs, so the check saw the reset
before the flip-flops had cleared. The testbench now drops the reset 1 ns after
that edge (commit 94ab8f3), and the four runs pass on the same netlist.

The figures of the second run are given below.

=================================== ==========================
Figure                              Value
=================================== ==========================
setup slack, func, slow             +0.080 ns
hold slack, func, fast              +0.122 ns
hold slack, func, slow              +0.423 ns
setup slack, shift, slow            +22.78 ns
clock latency, skew (clk, slow)     1.859 ns, 0.407 ns
port skew                           0.286 ns
power (workload, typical)           115.6 mW
static drop, fed along every strap  0.10% (1.24 mV)
router violations                   0
coverage, lines and branches        99.60%, 99.34%
mutants, all and control            90%, 95%
=================================== ==========================

The static drop of this run was fed along the whole length of every TopMetal1
strap, which shows little. The next run feeds the straps only where a
TopMetal2 chip grid at a 400 um pitch would meet them.
