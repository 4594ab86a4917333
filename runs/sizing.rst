..
   ============================================================================
   sizing.rst  Trial synthesis and the choice of TAPS
   ============================================================================

=========================
Sizing by Trial Synthesis
=========================

The replica taps per subband (``TAPS``) set most of the block's size. The
plan estimated about 91,000 cells at ``TAPS`` = 16 and 103,000 at 20, and the
specification asks for the value from 4 to 20 that comes nearest to 105,000
cells. The whole RTL was synthesized at the slow corner (slow_1p08V_125C) at
7.843 ns, with every register kept, at ``TAPS`` = 16 and 20. Both runs used the
project's synthesis script at four threads on the RTL of commit a8f4cfc,
with only the package value changed.

The results are given below. Cell counts include the ten SRAMs, and areas
include their 1.405 mm2.

======== ======== ========== ============== ================ ===============
``TAPS`` Cells    Registers  Area (mm2)     Cell area (mm2)  Estimated slack
======== ======== ========== ============== ================ ===============
16       95,036   10,155     2.716          1.311            +0.20 ns
20       105,669  10,525     2.835          1.429            +0.15 ns
======== ======== ========== ============== ================ ===============

Each tap costs about 2,660 cells, so ``TAPS`` = 20 comes within 0.6% of
105,000 and 18 would fall about 5,300 short. ``TAPS`` = 20 was chosen, which
is the top of the range that the plan accepts. The peak echo-buffer occupancy
at 20 is 352 samples (Design Specification, section 7), and every testbench
run passes at 20 after the cases were generated again.

The estimated slack is the synthesis tool's estimate of the layout. Its own
report of the unplaced netlist with ideal wires shows -1.63 ns, in the
polyphase filter's half sums, which the placed runs will judge.

The cell area is below the plan's first estimate of 1.9 to 2.3 mm2, so the
outline is recomputed from the measured area (Design Specification, section 9).
