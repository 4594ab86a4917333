..
   ============================================================================
   grade-01.rst  Release 2.0's design placed at 150 MHz
   ============================================================================

=============================================
Run grade-01: Release 2.0's Design at 150 MHz
=============================================

1 Run
=====

Release 2.0's RTL was synthesized against the fast grade's constraints (clk
at 6.667 ns, ``constraints/chn_func_fast.sdc``) and laid out with release
2.0's flow through the clock tree and global routing (commit 610eb35,
``make route``). The flow's route gate stopped before detailed routing, with
setup at -0.588 ns against its -0.300 ns bar and no overflow. The tables
below come from ``make grade-report``, which times the global routes in the
functional mode (``scan_en`` held at 0), and from ``make unit-area``. The
whole flow to global routing took about five minutes at four threads.

2 Failing Endpoints
===================

The failing setup endpoints at the slow corner are listed below by the unit
of their endpoint and by path class. Hold was met at both corners (+0.213 ns
slow, +0.090 ns fast), and the fast corner's setup had +1.831 ns.

============================ ========= ======== =========
Endpoint unit                Endpoints WNS (ns) TNS (ns)
============================ ========= ======== =========
echo buffers                 256       -0.589   -146.363
output FIFO                  32        -0.569   -18.132
polyphase filter             50        -0.330   -5.733
FFT                          14        -0.205   -1.590
compressor                   2         -0.099   -0.146
all                          354       -0.589   -171.964
============================ ========= ======== =========

============================ ========= ======== =========
Path class                   Endpoints WNS (ns) TNS (ns)
============================ ========= ======== =========
SRAM output to register      288       -0.589   -164.494
register to register         66        -0.330   -7.469
============================ ========= ======== =========

Every failing SRAM path is a two-port read into its capture register. The
worst logic paths end in a product register of a polyphase multiplier
(``delay_i[40][2]`` to ``product_i[5][27]``, -0.330 ns), of the FFT's
rotation (``split_twiddle_i[9]`` to ``rotate_product_i[45]``, -0.205 ns)
and of a compressor tap's pair sum (``coef_active[3][18]`` to
``pair_sum_i[1][11]``, -0.099 ns).

3 SRAM Paths
============

The read slack and the clock lead of each SRAM (capture register clock less
SRAM clock, late arrivals at the slow corner) are listed below.

======================== ========== ============= ============= =========
SRAM                     Read slack SRAM clock    Capture clock Lead
======================== ========== ============= ============= =========
echo buffers 0 to 7      -0.589 to  1.033 to      1.323 to      0.289 to
                         -0.564     1.395         1.702         0.347
output FIFO              -0.569     1.261         1.617         0.356
replica store            +0.895     1.290         1.598         0.307
======================== ========== ============= ============= =========

The read takes about 0.88 ns more lead than the tree gives. The SRAM input
side is tight too: the worst setup slack into the echo buffers' addresses
was +0.598 ns, into their read and macro enables +0.96 ns, and
``dl_ready`` into the FIFO's macro enable (``B_MEN``) +0.130 ns. Hold into
the SRAM inputs was at least +0.213 ns at the slow corner and +0.093 ns at
the fast one. The paths that leave the capture registers had much more room:
+2.964 ns (echo), +4.898 ns (FIFO) and +4.474 ns (replica store).

4 Loops, Quantizer and Ports
============================

The single-cycle loops and the ports are listed below with their setup slack
at the slow corner.

================================== ========== ======================================
Paths                              Slack (ns) Worst path
================================== ========== ======================================
packer bit pointer                 +3.013     ``fill[0]`` to ``fill[2]``
packer partial word                +1.838     ``fill[0]`` to ``partial[0]``
subband credit                     +1.088     ``block_band[2]`` to ``credit[3][7]``
quantizer, any register            +0.547     ``start`` to ``fetched_odd[24]``
formatter inputs                   +1.862     ``adc_q[11]`` to ``in_q[11]``
``dl_ready``                       +0.130     ``dl_ready`` to the FIFO's ``B_MEN``
downlink outputs                   +1.904     ``stage_valid[0]`` to ``dl_valid``
register port inputs               +8.496     ``cfg_wdata[21]``
register port outputs              +8.466     ``cfg_rdata[4]``
================================== ========== ======================================

Neither loop nor the quantizer's 6-cycle path needs a change at 6.667 ns.

5 Area
======

The scan-counted cell area by unit (each flip-flop at its scan twin's area)
of the netlist synthesized at 6.667 ns is listed below, beside the same RTL
synthesized at 7.843 ns.

============ ========= ============= =============
Unit         Cells     Area (um2)    At 7.843 ns
============ ========= ============= =============
input        729       17,180        17,144
polyphase    21,218    320,094       317,070
FFT          9,826     176,775       175,156
echo         5,164     114,873       115,194
compressor   56,255    780,945       781,127
replica      585       17,416        17,361
quantizer    7,753     152,691       152,786
output       1,142     23,797        23,827
registers    3,701     111,047       110,983
clock gates  44        1,357         1,357
other        12        87            87
all cells    106,429   1,716,262     1,712,093
============ ========= ============= =============

The faster synthesis costs 4,169 um2, mostly in the polyphase filter and
the FFT. The floorplan check's bar of 64% on the fixed outline leaves about
57,000 um2 beyond release 2.0's netlist for the changes that follow.

6 Order of the Changes
======================

The SRAM reads are 288 of the 354 failing endpoints and 96% of the TNS, and
no RTL change can shorten them, so the clock plan comes first (run
clock-03). The logic paths miss by 0.1 to 0.33 ns in three multipliers,
which repair or synthesis can close without new registers, so pipelining
was held back until the clock plan's result was known.
