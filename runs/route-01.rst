..
   ============================================================================
   route-01.rst  First routed layout, with the clock tree and ECO
   ============================================================================

=================================
Run route-01: Clock Tree to GDS
=================================

The netlist of commit ae26d5c (108,406 cells after synthesis, 12,668
flip-flops) was taken from floorplan through the clock tree, global and
detailed routing, fill, the GDS merge and the scripted ECO with the flow of
commit 80909fc, at four threads. The stages after placement took about four
minutes, detailed routing 15 s of it.

The first attempts stopped at the route gate, which starts detailed routing
only with no global overflow and setup no worse than -0.3 ns. Global routing
left 12 to 124 overflowing gcell edges in the compressor strip and over the
FFT (capacity 20 to 24, usage one or two above), for three reasons read from
the congestion report and the picture: the 1,024 coefficient registers sat
above the FFT and sent their wires west to the polyphase filter, the FFT's
words were placed one row a bit and filled the horizontal tracks, and the
compressor's words stood in single short columns that packed the logic around
them to over 90%. The coefficient registers were moved over the polyphase
taps, the FFT's words given two rows a bit and the compressor's words
stacked by tap. The next run had no overflow. Two rows a bit in the
polyphase filter and the compressor made overflow worse (3,126 tracks) and
was not kept.

The reset tree and the SRAM leaf groups were built in the same run. The
buffer tree by location on the core reset took recovery from -0.77 ns to
+1.65 ns, and every SRAM now leads its capture registers by 0.28 to 0.32 ns
at the slow corner.

The figures by stage are given below (the flow's own extraction, nominal RC).

============== ================== ========== ========== ============== =======
Stage          Setup WNS/TNS slow Hold slow  Setup fast Hold fast      DRC
============== ================== ========== ========== ============== =======
place          -2.091 / -48.69    -0.499     +2.713     -0.201 / -4.71 --
clock tree     +0.396 / 0         +0.171     +2.594     +0.100 / 0     --
global route   +0.484 / 0         +0.198     +2.868     +0.106 / 0     --
routed         +0.595 / 0         +0.113     +2.799     +0.049 / 0     0
after ECO      +0.595 / 0         +0.347     +2.816     +0.145 / 0     0
============== ================== ========== ========== ============== =======

The ECO added 165 hold buffers and rerouted 295 nets. The final design has
no global overflow, no router DRC marker and no antenna violation. The die is
3,757.92 by 1,243.62 um (4.67 mm2) and the standard cells fill 67% of the
free area after routing.

The SRAM clock buffers first took the names of their nets, which the sign-off
command's netlist reader refused (run signoff-01). They were renamed and the
flow run again from the clock tree with the same results.
