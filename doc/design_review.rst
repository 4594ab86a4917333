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

.. list-table::
   :header-rows: 1
   :widths: 6 32 9 32 14

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - An idle compressor took 1 to 3 samples of a subband after a start of line, so the quantizer needed eight open blocks and a later visit re-read history from the previous line.
     - serious
     - A visit takes whole 32-sample blocks, at most four, and never crosses a line end. Since 32 is at least ``TAPS`` - 1, every re-read lies inside the line.
     - ``window_start``, block assertion in the compressor
   * - R2
     - Line settings were sampled at the input but used by the compressor up to 14,500 cycles later, so a set switch or length change reached the wrong line.
     - serious
     - A four-entry descriptor queue carries ``LINE_LEN``, set, shift, budget, gain and line number to the compressor. ``SETS_BUSY`` names the sets still in flight.
     - ``line_settings``
   * - R3
     - A registered ``dl_ready`` made a word be taken twice or skipped when ready fell.
     - serious
     - ``dl_ready`` acts directly on a three-entry output stage, the one input used before a register.
     - ``ready_random``
   * - R4
     - At ``LINE_LEN`` = 256 and ``TAPS`` = 20, shifting zeros in at each line start cost 432 cycles for a 427-cycle line, so the backlog grew until a buffer overflowed.
     - serious
     - The sample line is cleared in one cycle at a line start, about 290 cycles a line.
     - ``short_lines``
   * - R5
     - One dropped sample unframed every later line of that subband, because lines are framed only by counting.
     - serious
     - After the first drop the rest of the subband line is dropped, a line record keeps the stored count, the compressor substitutes zeros and the header's STORED field marks the block.
     - ``stall``
   * - R6
     - A core reset between the ``clk`` side's acknowledge and its capture in ``cfg_clk`` passed the acknowledge on with cleared read data, and a request still high was served twice.
     - serious
     - A third reset synchronizer brings ``rst_n`` into ``cfg_clk`` and clears the acknowledge path, and ``cfg_ack`` rises one edge after ``cfg_rdata`` loads, only if the acknowledge is still up. The move into the acknowledge state changes one state bit, so a core reset on that edge leaves ``cfg_ack`` up until ``cfg_req`` falls or the request waiting for the end of the reset. The ``cfg_clk`` side drops its internal request as soon as the acknowledge arrives.
     - ``port_resets``
   * - R7
     - A 450 um west region and five two-ports left 153 um of a 4,030 um core for five gaps, and about 21 um of south edge for about 100 pins.
     - serious
     - Both macro rows start at the west core edge one halo apart, the channelizer sits at the west end of the band, and the core is at least as wide as the north row.
     - floorplan check, ``signoff run --early``
   * - C1
     - The compressor's right shift was a live register, so a queued line was scaled by the next line's shift.
     - serious
     - The shift is a field of the line descriptor.
     - ``line_settings``
   * - C2
     - One active and four queued lines can hold samples in a buffer, but it had only four line records.
     - serious
     - Each buffer has five line records, and a record is freed only when the compressor has finished that line there.
     - ``five_lines``
   * - C3
     - The clock gates could close after a line that was dropped whole at the buffers was popped, so its substituted zero blocks waited for the next line.
     - serious
     - The gates also stay open from the pop of a descriptor until the last block of that line has left the quantizer.
     - ``idle_drain``
   * - C4
     - A register port reset during a write cleared the payload registers bit by bit while the core captured them, so a corrupted write could reach another register.
     - serious
     - Only the request and acknowledge flip-flops have a reset. The payload registers load when a request is accepted and again until the request level has risen, and the level rises one edge after the payload loads.
     - ``port_resets``

1.2 Minor findings
------------------

The minor findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 6 32 9 32 14

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - A streaming FFT that advances only on input held the last frame of a line until the next start of line.
     - minor
     - The FFT drains after a line's last sample, and the clock gates stay open while a pipeline holds work.
     - ``idle_drain``
   * - M2
     - ``LINE_LEN`` reset to 0, so a start of line in the first cycle after a core reset ran with an illegal length.
     - minor
     - ``LINE_LEN`` resets to 12,288 and the input enable to 0, so such lines are ignored and counted.
     - ``core_reset``
   * - M3
     - The chain ending in ``cfg_clk`` flip-flops was timed on ``clk``, and a chain ending on a flip-flop with no reset left ``scan_out`` unknown.
     - minor
     - That ``scan_out`` is timed on ``cfg_clk`` in ``shift``, and every chain ends on a flip-flop with a reset.
     - ``shift`` timing, four-state reset simulation, ``core_reset``
   * - M4
     - The two-port read leaves about 0.26 ns at the slow corner, so an enable multiplexer on the capture side fails.
     - minor
     - No logic between ``B_DOUT`` and its capture register, which loads every cycle on the free-running clock.
     - low-corner setup report through every ``B_DOUT``

2 Change Review: Register Version 0x02
======================================

Register version 0x02 adds SET_FREE (Interface Specification, section 7.3)
as a functional ECO on release 1.0. The change was reviewed in the same way
as the plan, by working cases through the RTL patch and the specification:
the queue to compressor hand-over cycle by cycle, back-to-back lines of
alternating sets, both bits falling together, a STATUS write in the cycle of
the event, writes above bit 6, a core reset and a register port reset with
lines in flight, ID and STATUS reads, and the clock, reset and scan of the
added flip-flops. No fault was found in the RTL. The findings on the
specification are listed below, and each changed its text.

.. list-table::
   :header-rows: 1
   :widths: 6 32 9 32 14

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The specification said that software need not poll ``SETS_BUSY``, but SET_FREE names no set and stays set from an earlier fall. With lines of set 0 queued after an idle gap, software that selects set 1 and then waits for SET_FREE finds it already set and writes set 0 while it is busy. With lines of sets 0, 1, 0, 1, SET_FREE rises when set 0 falls, 270 cycles before set 1 does.
     - serious
     - Section 7.3 states that SET_FREE names no set and gives the order: select the other set, clear SET_FREE, read ``SETS_BUSY``, and wait for SET_FREE only while the old set is still busy. The RTL is unchanged.
     - ``core_reset`` (event of each set, checkpoints)
   * - E2
     - The order of the clear and the read was open. A read of ``SETS_BUSY`` = 01, then the fall, then a clear of SET_FREE leaves STATUS at 0 and ``SETS_BUSY`` at 00, and software that waits for the interrupt waits for ever if no more lines come.
     - minor
     - The clear must come before the read (section 7.3).
     - ``core_reset`` (STATUS access against the event)
   * - E3
     - The verification document still described the model's ``SETS_BUSY`` as the idle block and gave the old size of the ``core_reset`` case.
     - minor
     - The verification document describes the model's busy sets, the checkpoints and the SET_FREE checks.
     - Hintonia-CHN Verification, section 2.8

Cases that showed no fault: the hand-over keeps both the queue entry and
``active`` for one cycle, so no bit drops for a cycle; both bits never fall
in one cycle, because the queue gives up a line only when the compressor
takes it; a write in the event cycle leaves SET_FREE set; IRQ_ENABLE keeps
bits 6:0; a core reset clears the busy history with the queue, so no event
follows it; a register port reset leaves SET_FREE and ``IRQ_ENABLE`` alone
and ``cfg_irq`` returns at the fourth ``cfg_clk`` edge; the added flip-flops
share the free-running ``clk``, the core reset and the scan enable of their
neighbours. The ECO's layout, timing, equivalence and scan were not part of
this review. They are covered by the ECO's sign-off run.

3 Change Review: Channelizer Clock Gate
=======================================

Release 2.0 stops the clock of the polyphase filter and the FFT between
echo windows (Design Specification, section 5.8). The change was reviewed
by working cases through the RTL and the specification cycle by cycle, and
by directed simulation against the RTL before the change: a sample in the
first cycle after the gate opens, with gaps of 0 to 40 cycles between lines
so that a sample meets the hold count's last edge and the first closed
edge; a start of line while the FFT drains; a core reset and a register
port reset with the gate closed, in the middle of a line and during the
drain, with a sample in the first cycle after the release; a coefficient
write with the gate closed and in the middle of a line; scan shift and
capture with the gate closed; short, ignored, dropped and stray lines; and
the enable's timing. No fault was found in the RTL. The findings on the
checks and the specification are listed below.

.. list-table::
   :header-rows: 1
   :widths: 6 32 9 32 14

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The check that compares every gated register with an ungated copy kept its result in a static variable with an initializer, which the language sets once at time zero. In a simulator that follows the standard the check can never fail, so a filter register loaded in every cycle would pass.
     - minor
     - The result is an automatic variable, evaluated in every cycle.
     - ``make bench-internal``, seen failing on a filter sample register loaded in every cycle (``core_reset``, ``framing``)
   * - G2
     - No run wrote a coefficient while the gate was closed, so a coefficient row loaded in every cycle, against section 5.8, passed every run.
     - minor
     - A directed run, ``gate_cases``, works the review's cases through the block with every internal check bound in, a coefficient rewrite in a closed gap among them.
     - ``gate_cases``, seen failing on the coefficient row loaded in every cycle
   * - G3
     - The first-sample table said that the coefficient row is loaded from every coefficient word at the third edge. The RTL loads one coefficient into tap 0 and zeros into the seven other taps.
     - minor
     - The table names the row as the RTL loads it.
     - Design Specification, section 5.8

Cases that showed no fault: the input unit's registered valid opens the
gate in time for the filter's first edge, whatever the gap before it; the
FFT's run, valid and end mark terms hold the gate open through a start of
line during the drain; every gated register and every enable term clears
with the asynchronous core reset, and the release comes with the enable at
0; the register port reset reaches no enable term; a coefficient written
with the gate closed is taken by the row at the next line's third edge, as
with a free-running clock; ``scan_en`` opens the gate in shift, and in
capture the enable comes from scan flip-flops; every enable term is a
register output, so the enable cannot glitch while the clock is low. The
register file's gates by bank (section 5.9) were examined only for their
interaction with this gate: a coefficient word changes only at its own
write edge, and the row samples it only with a sample. The timing of the
path from the gated coefficient words to the gated filter was left to the
layout's timing checks.

4 Change Review: 150 MHz Speed Grade
====================================

Release 3.0 signs the one layout off at two grades, 127.5 MHz and 150 MHz.
The plan of the grade was reviewed against the requirements, the limits and
release 2.0's documents before work started, and its findings (S1 to S5)
changed the plan. They are listed below.

.. list-table::
   :header-rows: 1
   :widths: 6 32 9 32 14

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The two-port read takes 6.56 to 6.86 ns at the slow corner, 7.00 ns with the derate. With 235 ps of uncertainty and the capture setup, every read misses 6.667 ns by about 0.6 ns at release 2.0's SRAM clock lead of 0.28 to 0.32 ns, whatever the RTL does.
     - serious
     - The SRAM reads are a class of their own in the first measurement, and the clock plan gives each SRAM a read lead of 1.0 ns over its capture registers, with the SRAM input budgets derived (Design Specification, section 8). The lead is made on the capture side, since the SRAM inputs had 0.13 to 0.6 ns to spare and the capture outputs about 3 ns.
     - runs grade-01 and clock-03; sign-off setup at the slow corner through every ``B_DOUT`` and hold into the SRAMs at the fast corner, both grades
   * - S2
     - The record of the sign-off figures keys its rows by configuration name, and period, slack and power differ between the grades by 15 to 18%, against a 2% tolerance.
     - serious
     - The configuration's name carries the grade (``chn-standard``, ``chn-fast``), and each grade records its own rows.
     - the record check at both grades
   * - S3
     - One power bound of 104.0 mW would also bind the fast grade, which needs about 112 mW at release 2.0's energy per cycle.
     - serious
     - One goal on ``power_mw * period_ns`` of at most 815.7 pJ, release 2.0's goal as energy per cycle.
     - the goals check at both grades
   * - S4
     - At 64% of the free area the fixed outline holds about 57,000 um2 more than release 2.0's netlist, about 900 scan flip-flops, which pipelining three slice-placed datapaths can exceed.
     - minor
     - The first measurement gives the scan-counted area by unit (``make unit-area``), and each change is weighed against that budget, changes without area first. The clock plan cost about 6,100 um2, and no register was added.
     - the floorplan check at every landing (62.1% at the start)
   * - S5
     - The specification's clock limit is a longest period (7.843 ns), so a fast grade whose description drifted to a slower period would still pass.
     - serious
     - The fast grade's configuration has a goal on ``period_ns`` of at most 6.667 ns, and ``make check-grades`` holds each grade's description, constraints and goal to one period.
     - the goals check at the fast grade; ``make check-grades`` in CI

The change itself (one netlist built for 150 MHz, and the 1.0 ns read lead
made by delay cells ahead of each SRAM's capture registers) was then
reviewed by working cases through the RTL, the constraints, the clock
scripts and the timing of the layout of commit 808daeb, in timing sessions
on the flow's parasitics. The findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 6 32 9 32 14

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The scan stitch kept SRAM capture registers off the end of a chain but not off its start, so chains 1 to 7 began on capture registers of echo buffers 4 to 7 and the replica store. ``scan_in`` into a chain's first flip-flop is a port path timed from the mean clock arrival, and ``u_echo.capture[4][23]`` was clocked 0.868 ns after the mean at the slow corner, against the 0.5 ns port skew limit at both grades.
     - serious
     - No chain starts on a capture register (Design Specification, section 10.3). The floorplan check's chain item fails when a chain starts or ends on one.
     - floorplan check, seen failing on the placement of commit 808daeb; sign-off clocks check at both grades
   * - G2
     - At the slow corner a two-port read now ends after the SRAM's next clock edge (6.95 ns with the derate against 6.667 ns). The macro's Liberty gives only a 0.4 ns pulse width and no minimum cycle time, so no timing check covers the macro's own cycle at 150 MHz.
     - minor
     - None in the project. The read data is captured by a register that the read lead places after the read completes, and the capture is timed. The macro's own cycle time at 150 MHz stays an open point for the SRAM's provider.
     - not covered (listed in the README)

Cases that showed no fault: both clock pins of each two-port share a net,
and the RTL never reads and writes one address on one edge, so a read in
every cycle beside writes is unchanged; the read data's hold at the capture
register has at least +1.39 ns at the fast corner, since the shortest read
is 2.235 ns with the derate against a lead of about 0.48 ns; the capture
registers' onward paths keep +2.0 ns (echo), +4.1 ns (FIFO) and +3.7 ns
(replica store); the packer's bit pointer is 0 at every header, so a width
change cannot meet a word boundary, and it has +3.74 ns; the credit takes
its budget from the line's descriptor, so a budget write in that cycle does
not reach the block, and it has +1.10 ns; the first coded sample comes 5
cycles after a block's last sample; the channelizer gate's enable has
+1.51 ns of setup and +0.71 ns of hold; ``dl_ready`` never reaches the
FIFO's capture register, and its paths keep +0.13 ns of setup and +0.17 ns
of hold; at the capture registers reset recovery has +2.50 ns and removal
+0.60 ns at the fast corner, and the FIFO's capture register has no reset,
but its valid flag clears, so no stale word is taken; the scan inputs of
the capture registers have at least +0.108 ns of hold after repair; the
capture registers move the mean arrival by 14 ps at the slow corner; every
budget of the standard grade is looser than the fast grade's except
``rst_n`` into the ``cfg_clk`` reset synchronizer, whose quarter-period
input delay grows by 0.294 ns against a 20 ns bound (+14.6 ns). The replica
store's read fitted without the lead, and limiting the lead to the two-port
macros was proposed; the lead was kept, as the plan asks for every SRAM,
because with G1 fixed the replica store's capture registers are on no port
path and their onward paths keep +3.7 ns. Adding the port skew to the
project's own timing report was also proposed; it was not done, because the
port skew is a check of the sign-off command, which was run on each layout
(``--only parasitics,clocks``).

5 Change Review: Spare Cells
============================

Release 3.1 adds spare clusters to the base layers (Design Specification,
section 10.4). The plan was reviewed twice before work started, against the
requirements, release 3.0's specification and the sign-off command's help,
and its findings (R1 to R8) changed the plan. They are listed below with
the run or test that covers each.

.. list-table::
   :header-rows: 1
   :widths: 6 32 9 32 14

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Four cluster rows inside the middle band leave a register-file cell at y = 20 um about 327 um from the nearest cluster, and the pocket above the replica store about 190 um, where a new status bit would go.
     - serious
     - Clusters cover every standard-cell region, with four in the south-east corner, and the rule is measured from every placed standard cell.
     - the floorplan check's ``spare_reach`` and ``spare_clusters`` items on the placed and routed layouts; ``spare_clusters`` and ``spare_reach`` fail with cluster ``spare_c76`` removed (``make check-spares-bad``)
   * - R2
     - Clusters dropped on a grid after placement and legalized move slice registers by 8 to 33 um, against the 10 um rule.
     - serious
     - Cluster sites are reserved before the slice placement, in column slots or gaps, and the clusters are fixed there before global placement.
     - the slice check after routing (8,298 of 8,298 at 0 um); the ``spare_sites`` item, which fails with a spare moved onto a slice site
   * - R3
     - ECO nets of 200 to 400 um from minimum-size spare inputs break antenna rules, and inserted diodes are cells, which a base-layer freeze forbids.
     - serious
     - Two antenna diodes in every cluster; an ECO repairs antennas with them and by layer changes.
     - the ``spare_clusters`` item (mix); the antenna check of the first metal ECO, not run yet
   * - R4
     - A spare flip-flop feeding a gated bank across 0.35 ns of clock spread needs about 0.4 ns of data delay at the fast corner, which two or three small gates do not give.
     - serious
     - Two delay cells and a BUF8 in every cluster; a delay cell on 200 um of wire adds 0.381 ns at the fast corner (``make spare-delay``).
     - the ``spare_clusters`` item (mix); the hold check of the first metal ECO, not run yet
   * - R5
     - Synthesis folds the version constant into the read multiplexer, so a version change needs an address decode and about nine gates.
     - serious
     - Each version bit comes from a pair of kept tie cells behind ``chn_version``, with a read gate of its own.
     - both equivalence proofs; the ``version_ties`` item on the routed layout, which fails with bit 1's tie output left open
   * - R6
     - Spare flip-flops with tied scan pins fail the chain checks, and one taken into use would be an unscanned register.
     - serious
     - The spares are created before the scan stitch and stitched by location, with ``scan_en``, their domain's reset and the data input tied low.
     - the ``spare_scan`` and ``spare_resets`` items; the chain trace and the scan shift simulation through every chain (``make check-scan``)
   * - R7
     - A grid inside the band leaves the bottom of the south-east corner, the north-east strip and the strip above the replica store 189 to 348 um from a cluster, and a register change there needs four flip-flops.
     - serious
     - Four register-file clusters in the south-east corner with four flip-flops each (two on ``cfg_clk``), two in the north-east strip and three above the replica store.
     - the ``spare_reach`` and ``spare_clusters`` items; the ``spare_clocks`` item for the ``cfg_clk`` spares
   * - R8
     - The polyphase, coefficient and FFT columns stand 6.8 to 27.1 um apart, narrower than a spare flip-flop, and legalizing the clusters there would move them 45 to 145 um.
     - serious
     - The polyphase, coefficient and FFT tiers leave a 19.2 um column slot at each spare column that crosses them, and the compressor's columns move aside into their own gaps. The slots narrowed the FFT's columns by 20% and overflowed the routes there, so its share was widened (run layout-02).
     - the slice check after routing; the ``spare_reach`` item; runs layout-01 to layout-08

6 Budgets That Held
===================

The port budgets leave at least 2.5 ns after setup and port skew. SRAM input
setup is at most 0.46 ns. Hold into the SRAM inputs binds at the slow corner
(about 1 ns on data and address). No signal has to cross a macro row. The cell
estimate was about 91,000 at ``TAPS`` = 16 and 103,000 at 20, the replica
store holds two sets at ``TAPS`` = 20 in 160 words, and a TopMetal1 grid at a
75.6 um pitch keeps the drop well inside its limit.
