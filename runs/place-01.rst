..
   ============================================================================
   place-01.rst  First placement of the full-size netlist
   ============================================================================

=============================
Run place-01: Trial Placement
=============================

The full RTL at ``TAPS`` = 20 (commit 63b3e56, 105,659 cells after synthesis)
was taken through floorplan, macro placement, power grid, scan swap, global
placement with chain stitching, resizing and detailed placement with the
project's flow at four threads. The layout stages took 25 s. Timing is the
slow corner with ideal clocks, placement parasitics, 235 ps of setup
uncertainty and 5% derates.

The outline came out at 3,757.92 by 1,111.32 um (4.18 mm2), with the core at
62.98% of the area that the SRAMs and their halos leave free. The core width
is set by the south row plus 300 um of free south-east edge (3,738.6 um),
which is wider than the 3:1 width of 3,494 um. Utilization rose to 76.2% of
the free area at detailed placement, mostly from the scan flip-flops.

The worst endpoints of each unit are given below.

========================== ===================================== =========
Unit                       Worst registers                       Slack (ns)
========================== ===================================== =========
polyphase filter           ``half_q``, ``half_i``                -2.37
compressor datapath        ``stage1_carry_q``, ``stage1_sum_q``  -2.14
FFT                        ``split_twiddle_q``                   -1.13
echo buffers               ``capture`` (SRAM read)               -0.99
compressor datapath        ``line_i`` (reset recovery)           -0.77
output FIFO                ``capture_data`` (SRAM read)          -0.33
quantizer                  ``decide_request``                    -0.07
========================== ===================================== =========

The report line of the worst path follows.

::

   Startpoint: u_polyphase.delay_q[0][1]$_DFFE_PN0P_
   Endpoint: u_polyphase.half_q[0][20]$_DFF_PN0_
                                  6.99   data required time
                                 -9.36   data arrival time
                                 -2.37   slack (VIOLATED)

Diagnosis and fix. The polyphase filter, the compressor's first stage and
the FFT rotation each did a multiply and an addition in one stage; synthesis
had estimated them as met because its wire model left out the buffers that
placement adds. They are pipelined in the RTL. The SRAM reads miss because
the capture registers were placed far from the SRAM pins and clocked with no
skew; the slice placement puts them beside the pins and the clock tree
clocks each SRAM ahead of them. The reset recovery misses through chains of
repair buffers on a net of about 10,000 loads; a buffer tree by location
replaces them.

WNS was -2.37 ns and TNS -247.65 ns. Hold, clock tree and routing were not
run.
