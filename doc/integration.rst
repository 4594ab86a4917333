..
   ============================================================================
   integration.rst  Hintonia-CHN notes for chip integration
   ============================================================================

==============================
Hintonia-CHN Integration Notes
==============================

1 Block
=======

Hintonia-CHN is delivered as one flat hard block, ``chn_top``, in IHP SG13G2.
It sits in a long strip between the azimuth processor's memory controller to
the north and the housekeeping subsystem to the south, with data flowing from
the ADC formatter at its west edge to the downlink formatter at its east edge.
The ports and registers are specified in the Hintonia-CHN Interface
Specification, and the block's internals in the Hintonia-CHN Design
Specification.

2 Views
=======

The block is handed over as the views below, all built by ``make`` from this
repository (Design Specification, section 9, gives the outline).

=============== ===============================================================
View            Contents
=============== ===============================================================
GDS             the routed block with fill, cells and SRAMs merged
LEF             abstract with the signal pins, obstructions over the whole
                block on Metal1 to Metal5, and the supply pins on TopMetal1
Liberty         timing views at slow_1p08V_125C and fast_1p32V_m40C, each
                written in a session with only that corner loaded
Netlist         the final Verilog netlist with the scan chains stitched
SPEF            extracted parasitics at the slow and fast corners
SDC             the functional and shift mode constraints
=============== ===============================================================

The timing views are written from the functional constraints, one corner to
a session, so they hold no shift-mode arcs. The layout tool leaves out of the
models the exceptions that use ``-through`` or ``-to``, among them the bounds
on the register port's crossings, so the models are tighter than the block.
The SDC files read the sign-off command's helper for the budgets counted from
the mean clock arrival (``at_mean_arrival``).

3 Pins and Edges
================

Each interface sits on one edge, so that the chip's routing to the
neighbouring blocks stays short. The pin groups are listed below.

===================================== ====================================
Pins                                  Edge
===================================== ====================================
``adc_*``                             west, between the two SRAM rows
``dl_*``                              east
``clk``, ``rst_n``                    south, in the channel between the
                                      replica store and echo buffer 6
``cfg_*``, ``test_mode``, ``scan_*``  south-east corner
===================================== ====================================

Signal pins are on Metal2 and Metal3. No signal of the block uses TopMetal1
or TopMetal2.

4 Power
=======

The block has one supply, ``VDD``, and one ground, ``VSS``, carried on
TopMetal1 straps that are the block's supply pins. TopMetal2 is left to the
chip grid, which must drop onto every TopMetal1 strap. The static drop inside
the block is held to 3% of the supply per rail at the workload's power. The
chip's share of the drop comes on top of the block's, so the chip grid must
be planned with the block's figure (section 6) taken off its budget.

5 Clocks, Resets and Timing
===========================

The block has two asynchronous clocks and two modes, given in the Design
Specification, section 6. The port budgets of the Interface Specification are
counted from the mean clock arrival at the block's registers. The chip must
deliver the formatter inputs with 3.1 ns of input delay, the downlink ports
with 3.5 ns of input and output delay, and the register port with 9 ns on
``cfg_clk``. ``dl_ready`` is used before a register and has about 4.1 ns
inside the block after its budget. The block's clock tree is about 1.9 ns
deep at the slow corner, so its inputs need about 1.3 ns of hold at the slow
corner and 0.5 ns at the fast corner, measured from the clock pin (timing
views of run route-01).

``rst_n`` and ``cfg_rst_n`` may be asserted at any time and are released
inside the block through synchronizers. ``test_mode`` and ``scan_en`` are static
in every mode and must be held at 0 in functional operation.

6 Test
======

The block has full scan with ten chains (``scan_in[k]`` to ``scan_out[k]``),
shifted at 25 MHz with ``test_mode`` = 1 and ``scan_en`` = 1, both clocks driven
from one tester waveform. Chain 9 ends in the ``cfg_clk`` flip-flops, and its
``scan_out`` is timed on ``cfg_clk``. Every chain ends on a flip-flop with a
reset, so ``scan_out`` is 0 after a core reset.
