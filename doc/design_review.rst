..
   ============================================================================
   design_review.rst  Hintonia-CHN review of the plan
   ============================================================================

=========================
Hintonia-CHN Plan Review
=========================

1 Findings
==========

The findings below come from working concrete cases through the plan before
design work started (R1 to R7 and M1 to M4, on normal operation, limits,
errors, mode changes and budgets) and from a second reading of the revised plan
(C1 to C4). Every finding changed the plan. Each row names the testbench run
(``+test=NAME``) or the layout step that covers it.

1.1 Serious findings
--------------------

The serious findings are listed below.

==== =========================================================== ========================================================== =========================
Item Failing case                                                Fix                                                        Covered by
==== =========================================================== ========================================================== =========================
R1   An idle compressor took 1 to 3 samples of a subband after   A visit takes whole 32-sample blocks, at most four, and    ``window_start``, block
     a start of line, so the quantizer needed eight open blocks  never crosses a line end. Since 32 is at least             assertion in the
     and a later visit re-read history from the previous line.   ``TAPS`` - 1, every re-read lies inside the line.          compressor
R2   Line settings were sampled at the input but used by the     A four-entry descriptor queue carries ``LINE_LEN``, set,   ``line_settings``
     compressor up to 14,500 cycles later, so a set switch or    shift, budget, gain and line number to the compressor.
     length change reached the wrong line.                       ``SETS_BUSY`` names the sets still in flight.
R3   A registered ``dl_ready`` made a word be taken twice or     ``dl_ready`` acts directly on a three-entry output stage,  ``ready_random``
     skipped when ready fell.                                    the one input used before a register.
R4   At ``LINE_LEN`` = 256 and ``TAPS`` = 20, shifting zeros in  The sample line is cleared in one cycle at a line start,   ``short_lines``
     at each line start cost 432 cycles for a 427-cycle line,    about 290 cycles a line.
     so the backlog grew until a buffer overflowed.
R5   One dropped sample unframed every later line of that        After the first drop the rest of the subband line is      ``stall``
     subband, because lines are framed only by counting.         dropped, a line record keeps the stored count, the
                                                                 compressor substitutes zeros and the header's STORED
                                                                 field marks the block.
R6   A core reset between the ``clk`` side's acknowledge and     A third reset synchronizer brings ``rst_n`` into           ``port_resets``
     its capture in ``cfg_clk`` passed the acknowledge on with   ``cfg_clk``, clears the acknowledge path and blocks the
     cleared read data, and a request still high was served      ``cfg_rdata`` load. The ``cfg_clk`` side drops its
     twice.                                                      internal request as soon as the acknowledge arrives.
R7   A 450 um west region and five two-ports left 153 um of a    Both macro rows start at the west core edge one halo       floorplan check,
     4,030 um core for five gaps, and about 21 um of south       apart, the channelizer sits at the west end of the band,   ``signoff run --early``
     edge for about 100 pins.                                    and the core is at least as wide as the north row.
C1   The compressor's right shift was a live register, so a      The shift is a field of the line descriptor.               ``line_settings``
     queued line was scaled by the next line's shift.
C2   One active and four queued lines can hold samples in a      Each buffer has five line records, and a record is freed   ``five_lines``
     buffer, but it had only four line records.                  only when the compressor has finished that line there.
C3   The clock gates could close after a line that was dropped   The gates also stay open from the pop of a descriptor      ``idle_drain``
     whole at the buffers was popped, so its substituted zero    until the last block of that line has left the
     blocks waited for the next line.                            quantizer.
C4   A register port reset during a write cleared the payload    Only the request and acknowledge flip-flops have a reset.  ``port_resets``
     registers bit by bit while the core captured them, so a     The payload registers load only when a request is
     corrupted write could reach another register.               accepted.
==== =========================================================== ========================================================== =========================

1.2 Minor findings
------------------

The minor findings are listed below.

==== =========================================================== ========================================================== =========================
Item Failing case                                                Fix                                                        Covered by
==== =========================================================== ========================================================== =========================
M1   A streaming FFT that advances only on input held the last   The FFT drains after a line's last sample, and the clock   ``idle_drain``
     frame of a line until the next start of line.               gates stay open while a pipeline holds work.
M2   ``LINE_LEN`` reset to 0, so a start of line in the first    ``LINE_LEN`` resets to 12,288 and the input enable to 0,   ``core_reset``
     cycle after a core reset ran with an illegal length.        so such lines are ignored and counted.
M3   The chain ending in ``cfg_clk`` flip-flops was timed on     That ``scan_out`` is timed on ``cfg_clk`` in ``shift``,    ``shift`` timing, four-
     ``clk``, and a chain ending on a flip-flop with no reset    and every chain ends on a flip-flop with a reset.          state reset simulation,
     left ``scan_out`` unknown.                                                                                             ``core_reset``
M4   The two-port read leaves about 0.26 ns at the slow corner,  No logic between ``B_DOUT`` and its capture register,     slow-corner setup report
     so an enable multiplexer on the capture side fails.         which loads every cycle on the free-running clock.         through every ``B_DOUT``
==== =========================================================== ========================================================== =========================

2 Budgets That Held
===================

The port budgets leave at least 2.5 ns after setup and port skew. SRAM input
setup is at most 0.46 ns. Hold into the SRAM inputs binds at the slow corner
(about 1 ns on data and address). No signal has to cross a macro row. The cell
estimate was about 91,000 at ``TAPS`` = 16 and 103,000 at 20, the replica
store holds two sets at ``TAPS`` = 20 in 160 words, and a TopMetal1 grid at a
75.6 um pitch keeps the drop well inside its limit.
