..
   ============================================================================
   specification.rst  Hintonia-CHN design specification
   ============================================================================

=================================
Hintonia-CHN Design Specification
=================================

1 Design
========

Hintonia-CHN is the channelizer of a spaceborne SAR data processor. It splits
the single receive channel into eight critically sampled subbands, range
compresses each subband against a programmed replica and codes the result with
a block-adaptive quantizer. It is one flat block, ``chn`` with top module
``chn_top``, in IHP SG13G2, closed at the slow corner (slow_1p08V_125C)
with on-chip variation in two speed grades of one layout: the standard grade
at 127.5 MHz and the fast grade at 150 MHz. Data enters at the west edge from
the ADC formatter and leaves at the east edge toward the downlink formatter.

What is seen at the ports and in the registers is given in the Hintonia-CHN
Interface Specification. This document defines the arithmetic of each stage,
the units and their internal interfaces, the clocks and resets, the memories
and the floorplan.

2 Units
=======

The pipeline carries one sample per cycle at most. The units are listed below
from west to east, with their RTL modules.

============== =================================== =========================================
Unit           Module                              Function
============== =================================== =========================================
input          ``chn_input``                       input registers, line framing, descriptors
queue          ``chn_desc_queue``                  four-entry line descriptor queue
polyphase      ``chn_polyphase``                   8 branches of 8 taps, 16 real multipliers
fft8           ``chn_fft8``                        streaming 8-point FFT, rounding, saturation
echo           ``chn_echo``                        eight 512x32 buffers, pointers, line records
compressor     ``chn_compressor``                  visit scheduler and datapath control
compressor     ``chn_compressor_datapath``         sample line, tap multipliers, adder tree
replica        ``chn_replica``                     256x32 replica store and coefficient loads
quantizer      ``chn_quantizer``                   block magnitude, width, credit, codes
packer         ``chn_packer``                      header and code words, bit pointer
output         ``chn_output``                      512x32 FIFO, three-entry output stage
registers      ``chn_regs``                        register file, counters, status
register port  ``chn_cfg_port``                    four-phase port and its crossing
============== =================================== =========================================

Wrappers hold the kit-specific parts: ``chn_sram_2p`` and ``chn_sram_1p``
(SRAM macros), ``chn_clock_gate`` (integrated clock gate), ``chn_sync`` (two-stage
level synchronizer) and ``chn_reset_sync`` (reset synchronizer with test
bypass). ``chn_pkg`` holds the parameters, of which ``TAPS`` is the sizing
parameter, even and from 4 to 20.

3 Notation
==========

``rne(v, s)`` is ``v / 2^s`` rounded to the nearest integer, ties to even. With
``q = floor(v / 2^s)`` and ``r = v - q 2^s``, the result is ``q + 1`` if
``r > 2^(s-1)``, or if ``r = 2^(s-1)`` and ``q`` is odd, and ``q`` otherwise.
``rne(v, 0) = v``. ``sat_n(v)`` limits ``v`` to the ``n``-bit two's-complement
range. ``len(m)`` is the number of bits of a non-negative integer ``m``
(``len(0) = 0``, ``len(1) = 1``, ``len(255) = 8``). A complex value ``a + jb`` is
handled as I = a and Q = b. Multiplication by ``-j`` maps ``a + jb`` to
``b - ja``.

4 Arithmetic
============

4.1 Polyphase filter
--------------------

The samples of a line are ``x[n] = adc_i + j adc_q`` for n = 0 to L - 1, with
``x[n] = 0`` for n < 0, so the filter restarts from zero state at each line.
Frame ``m`` holds samples 8m to 8m + 7. The output of branch ``p`` (p = 0 to 7)
for frame ``m`` is

``u_p[m] = sum over k = 0..7 of h[8k + p] x[8m + 7 - p - 8k]``

computed exactly for I and Q (31-bit results). In hardware the sample
``x[n]`` with ``n mod 8 = q`` forms the output of branch ``p = 7 - q`` from the
delay line taps ``x[n]``, ``x[n-8]`` to ``x[n-56]``, so one branch output is made
each cycle with 16 real multipliers of 12 by 16 bits.

4.2 FFT
-------

For each frame, with ``W = -j``,

``E_b = sum over r = 0..3 of u_(2r) W^(r b)``, and ``O_b = sum over r = 0..3 of u_(2r+1) W^(r b)``,

both exact. For even b, ``T_b = (-j)^(b/2) O_b``. For odd b, ``R_b`` is ``O_b``
turned by ``exp(-j pi/4)`` with the constant K = 23170:

``R_b.I = rne(K (O_b.I + O_b.Q), 15)``, and ``R_b.Q = rne(K (O_b.Q - O_b.I), 15)``,

and ``T_b = (-j)^((b-1)/2) R_b``. Then ``X_b = E_b + T_b``, and the subband sample
is

``Y_b[m] = sat_16(rne(X_b, CHAN_SHIFT))`` for I and Q separately.

Subband ``b`` of frame ``m`` is sample ``m`` of subband line ``b``. A line of
L samples gives L/8 samples in each subband line. After the last sample of a
line the FFT completes the last frame without waiting for more input.

4.3 Range compressor
--------------------

Subband line ``b`` holds samples ``z[i]`` for i = 0 to L/8 - 1. Samples that
were not stored (a dropped tail or a short line) read as 0, and so do samples
before i = 0. With the ``TAPS`` complex coefficients ``c_k`` of subband ``b`` from
the descriptor's replica set,

``y[i] = sum over k = 0..TAPS-1 of c_k z[i - k]``

computed exactly with complex products, and the compressed sample is

``v[i] = sat_16(rne(y[i], RSHIFT))`` for I and Q separately.

Software stores the time-reversed conjugate of the replica, so that the sum is
the correlation with the replica.

4.4 Quantizer
-------------

Block ``n`` of subband line ``b`` holds ``v[32n]`` to ``v[32n + 31]``. With
``|x|`` the magnitude of a 16-bit component (32768 for -32768):

1. ``S`` is the sum of ``|I| + |Q|`` over the 32 samples, and the mean magnitude
   is ``M = floor(S / 64)``. Let ``a = len(M)``.
2. The requested width is ``r = min(6, max(2, a - GAIN))``.
3. The credit ``C`` of the subband is an 8-bit signed count, set to 0 before
   block 0 of each subband line. The width is ``w = r`` if ``C >= 0``, else
   ``w = min(r, BUDGET)``.
4. The credit becomes ``C = sat_8(C + BUDGET - w)`` in the same cycle.
5. The exponent is ``e = min(15, max(0, a - w + 2))``.
6. Each component is coded as ``sat_w(rne(x, e))``.

BUDGET and GAIN come from the line's descriptor. The credit makes the mean
width of a subband line approach BUDGET. It cannot fall below -4, because it
goes negative only from a non-negative value and a block spends at most 4 bits
over the budget.

4.5 Words
---------

The header and code words are defined in the Interface Specification, section
4.2. Each block gives exactly 1 + 2w words.

5 Internal Operation
====================

5.1 Input and descriptors
-------------------------

The input unit registers ``adc_valid``, ``adc_sol``, ``adc_i`` and ``adc_q`` before
any logic. It counts the samples of the open line and ends the line at the
``LINE_LEN``-th. At a start of line it pushes a descriptor into the queue, or
counts the line as ignored or dropped (Interface Specification, section 3.2).
A line ended short is closed in the channelizer by an end mark with no
sample.

The descriptor is

==================== ====== =============================================
Field                Bits   Meaning
==================== ====== =============================================
``blocks``           6      blocks per subband line, ``LINE_LEN`` / 256
``set``              1      replica set
``rshift``           5      compressor right shift
``budget``           3      quantizer budget
``gain``             4      quantizer gain offset
``line``             8      line number
==================== ====== =============================================

The queue holds four descriptors. The compressor takes the head when it
starts a line, and the queue lets it go at the same edge, so a line is never
counted both waiting and active. ``SETS_BUSY`` is the OR of the set bits of the queued descriptors and of
the active line.

5.2 Channelizer stream
----------------------

The input unit passes samples to the polyphase filter with a first mark on the
first sample of a line and an end mark on the last, or alone for a short line.
The polyphase filter clears its delay line with the first sample, and discards
an incomplete frame at an end mark. The FFT passes the end mark on after the
last subband sample of the line, so the echo unit can close its line records.
Every descriptor pushed is followed by exactly one end mark.

5.3 Echo buffers
----------------

Buffer ``b`` is a ring of 512 words, each ``{Q[15:0], I[15:0]}``, written at port
A by the channelizer and read at port B by the compressor. For each buffer the
echo unit keeps a write pointer, the stored count of the open line, a drop
flag for the open line, and a record FIFO of five entries holding the stored
count of each closed line not yet finished by the compressor. Five entries
cover one line in the compressor and four in the queue.

The compressor keeps ``TAPS`` - 1 samples of history behind its read pointer.
A sample is written only if ``512 - (unread samples) - (TAPS - 1)`` is above 0
and the drop flag is clear. Otherwise it is dropped, counted, and the drop
flag is set until the line's end mark.

For the compressor's current line in buffer ``b``, the samples available are
the head record's count if the record FIFO is not empty, else the stored count
of the open line. The line is closed for writing when its record exists.

5.4 Compressor
--------------

The compressor works on one line at a time. It visits subbands 0 to 7 in turn
and starts over at 0 until every subband line of the line is done. A visit to
subband ``b`` takes ``n`` whole blocks, where ``n`` is the smallest of 4, the blocks
left in the subband line, and the blocks available. A block is available when
its 32 samples are stored, or when the line is closed for writing (the rest
is substituted). The last block of a subband line is taken only once the line
is closed, so that every finished line frees a record. The compressor waits at
``b`` until at least one block is available.

A visit that starts at sample ``i0 > 0`` first re-reads samples ``i0 - TAPS + 1``
to ``i0 - 1`` and discards the outputs that they produce. A visit that starts at
``i0 = 0`` clears the sample line in one cycle instead. Because 32 is at least
``TAPS`` - 1, every re-read lies inside the line. After the last visit of a
subband line the compressor advances that buffer's read base by the stored
count and frees its record.

Each tap holds an active and a shadow coefficient. While a visit runs, the
shadow coefficients of the next subband to visit are loaded from the replica
store (``TAPS``/2 words). At a line start the first subband's coefficients are
loaded from the descriptor's set before the first visit. The shadow set is
copied to the active set in one cycle between visits.

The datapath forms the four products of each tap as radix-4 Booth partial
products reduced by 4:2 compressor trees, keeps them in carry-save form
through the adder tree over the taps, and ends with one carry-propagate adder
for each of I and Q, then the shift, rounding and saturation of section 4.3.
There is no approximate mode.

5.5 Quantizer and packer
------------------------

The quantizer accumulates ``S`` while a block arrives and keeps the block in a
block store that holds more than one block. At most 6 cycles pass between a
block's last sample and its first coded sample. The credit update and the
packer's bit pointer each take a single cycle. The packer writes the header
word, then packs 2w bits for each sample, least significant bit first, and
writes each full word to the FIFO. A block always ends on a word boundary.

5.6 Flow control
----------------

The output FIFO holds 512 words behind a three-entry output stage, so that
``dl_valid`` and ``dl_data`` come from registers and ``dl_ready`` acts in the cycle
in which it is sampled. When the FIFO's free space falls below what the
quantizer and compressor can still deliver, the quantizer stops starting
blocks and then the compressor stops starting blocks. Nothing is dropped after
the echo buffers.

5.7 Clock gating
----------------

The compressor and the quantizer each run on a clock behind a gate. Both gates
are enabled while a descriptor waits, a line is active in the compressor (from
its pop until its last block has left the quantizer), a buffer holds unread
samples, or the compressor pipeline or the quantizer block store holds data,
and for four cycles after. ``scan_en`` enables both gates. The polyphase
filter and the FFT have a third gate of their own (section 5.8), and the
register file has a gate for each bank of registers that only writes or
rare events load (section 5.9). ``scan_en`` enables every gate. The SRAM
read ports and their capture registers stay on the free-running clock.

5.8 Channelizer clock gate
--------------------------

The polyphase filter and the FFT run on ``clk_channel``, the output of a
third ``chn_clock_gate`` (``u_channel_gate``) whose test enable is
``scan_en``. The gate opens with the first sample of a line and closes once
both units have drained after the last, so their clock stops between echo
windows. The kit's gate cell latches ``enable`` OR ``scan_en`` while ``clk`` is
low, and a rising edge of ``clk`` reaches the two units only if the latched
value is 1. The gate is then said to be open on that edge.

The enable ``channel_enable`` is 1 when any of the terms below is 1, or when
the hold count is not 0. The hold count is a register on the free-running
clock that is loaded with 4 in every cycle in which a term is 1 and counts
down to 0 otherwise, so the gate stays open for four edges after the last
term falls. Every term is a register output. The terms are listed below.

====================== ============================================== ========================================
Term                   Registers                                      Meaning
====================== ============================================== ========================================
sample to the filter   ``ch_valid`` of the input unit                 a sample leaves the input unit
cut to the filter      ``ch_cut`` of the input unit                   a cut mark leaves the input unit
filter stages          valid and cut marks of the input, tap,         a sample or cut mark inside the filter
                       product, half sum and branch sum stages
FFT frame              ``run``                                        a frame is read from the frame hold
FFT output stages      ``part_valid``, ``split_valid``,               a subband sample on its way out
                       ``rotate_valid``, ``bin_valid``, ``sb_valid``
FFT end marks          the 14 stages of ``end_mark``                  a line end on its way to ``sb_end``
====================== ============================================== ========================================

The gating must not change any register of the two units against a
free-running clock. Every register of both units is either loaded only with
a valid mark, a frame or a cut mark, or loaded in every cycle from registers
that stop changing once the marks have passed. When every term is 0, each
register therefore already holds the value that the next edge would load. To
keep this rule, the filter's input sample register loads only when
``ch_valid`` is 1, and its coefficient row only when its input stage holds a
sample. Both follow the port or the coefficient registers in no other cycle.

The input unit stays on the free-running clock. It frames lines, counts
stray samples and ignored or dropped lines and raises the register events in
cycles in which the channelizer has no work, and its registered
``ch_valid`` is the earliest signal from which the enable can be made. The
echo unit also stays on it, because its write side shares the unread counts
and line records with the read side that the compressor uses through the
gaps, and its SRAM capture registers belong to the free-running tree.

The first sample of a line is never lost, because the gate is open on the
edge at which the filter's input stage takes it. Edge 0 is the rising edge of
``clk`` at which the input port registers take the sample with ``adc_valid``
and ``adc_sol`` at 1. The sequence is given below for an accepted line that
starts with the gate closed.

====== ========================================================================
Edge   Event
====== ========================================================================
0      the port registers take the sample
1      the input unit frames it and sets ``ch_valid`` and ``ch_first``, so
       ``channel_enable`` rises and is latched in the low phase that follows
2      first edge of ``clk_channel``, at which the filter's input stage takes
       the sample
3      the delay line shifts, and the coefficient row of branch 7 is loaded:
       tap 0 takes ``COEF3`` bits 31:16, and the seven other taps take 0,
       because only tap 0 is live
4 to 6 products, half sums and the branch sum, with ``br_valid`` set at 6
13     the eighth branch output (branch 0) completes the first frame
14     the frame hold is loaded and ``run`` is set
19     the first subband sample, with ``sb_valid``
====== ========================================================================

The gate closes as follows when the port registers take the last sample of a
line at edge L and no further sample or start of line follows.

============== ================================================================
Edge           Event
============== ================================================================
L + 1          ``ch_valid`` with ``ch_last``
L + 6          the last branch output, with ``br_last``, completes the last
               frame
L + 7          the frame hold is loaded, and the end mark enters ``end_mark``
L + 19         the last subband sample, with ``sb_valid``
L + 20         ``sb_end``
L + 21         ``sb_end`` is cleared, every term is 0, and the hold count is 4
L + 22 to 25   hold edges, on which no register of the two units changes
L + 26         the first edge with the gate closed
============== ================================================================

The table below gives what each special case does to the gate and to the two
units.

============================== ==================================================================
Case                           Behaviour
============================== ==================================================================
scan shift                     ``scan_en`` = 1 opens the gate on every edge, whatever the
                               enable, so every flip-flop of both units shifts.
scan capture                   With ``test_mode`` = 1 and ``scan_en`` = 0 the gate follows
                               ``channel_enable``. Its terms and the hold count are scan
                               flip-flops, so a pattern that loads a 1 into any of them
                               captures into both units, and the units hold otherwise.
                               ``test_mode`` does not act on the gate.
core reset                     Every register of both units, ``ch_valid``, ``ch_cut`` and the
                               hold count are cleared asynchronously, with no clock edge
                               needed, so the reset acts with the gate closed. The enable is
                               0 from the start of the reset, and the gate stays closed after
                               the release until the first sample is framed. A reset in the
                               middle of a line ends it with no end mark, as in the rest of
                               the core.
register port reset            It clears only the ``cfg_clk`` side of the register port. No
                               term, no coefficient and no register of the two units changes,
                               and the gate stays open or closed as before.
coefficient write, gate        ``COEFk`` is a register of the register file behind its own
closed                         gate (section 5.9), which opens for the write, so the word takes
                               the write whatever the channelizer gate does. The filter's
                               coefficient row still
                               holds the row of the previous line's last sample, which no valid
                               product reads. The row is loaded again at edge 3 of the next
                               line from the new value, which is what a free-running clock
                               gives, so the write acts from the next sample.
start of line while the FFT    The FFT terms hold the gate open, and the hold count never
drains                         reaches 0 between the lines. The new line's first sample enters
                               at edge 2 and restarts the filter from zero state with its
                               first mark (branch 7, tap 0 live), while the FFT reads the last
                               frame of the previous line and sends its end mark. The new
                               line's first frame completes eight branch outputs later, so the
                               frames of the two lines never mix.
short line ended by an         ``ch_cut`` alone, with ``ch_valid`` at 0, opens the gate at edge
ignored or dropped start       2. The cut mark passes the filter stages to ``end_mark`` and
of line                        leaves as ``sb_end``, after which the gate closes as above.
ignored or dropped start of    Neither ``ch_valid`` nor ``ch_cut`` is set, and the gate stays
line with no kept line open    closed. The input unit counts the line on the free-running
                               clock.
============================== ==================================================================

5.9 Register file clock gates
-----------------------------

The register file is written seldom, so almost all of its flip-flops run on
clocks behind gates. Each bank has its own ``chn_clock_gate`` on ``clk``,
enabled by the decode that loads the bank, with ``scan_en`` as its test enable.
The banks are listed below, with the registers of the Interface
Specification, section 7.1. A write or an access is a register port request
in the cycle in which ``clk`` takes it, and ``k`` numbers the banks and the
counters from 0.

================= ===================================== ============ ============================================
Bank              Registers                             Flip-flops   Gate enabled in the cycle of
================= ===================================== ============ ============================================
coefficient ``k`` COEFk, for k = 0 to 31                32 each      a write to 0x20 + k
settings          CTRL, LINE_LEN, RSET, RSHIFT, QUANT,  40           a write to any of these addresses, legal
                  CHAN_SHIFT, IRQ_ENABLE                             value or not
counter ``k``     one of LINES_ACCEPTED to LINES_SHORT, 16 each      a write to that counter, or its event while
                  for k = 0 to 5                                     it is below 0xFFFF
replica           REPLICA_ADDR and the store access     49           a write to REPLICA_ADDR, or a read or write
                  request (write flag, address, data)                of REPLICA_DATA
read data         the access's read data                32           any access to another address than
                                                                     REPLICA_DATA, or the store's completion
================= ===================================== ============ ============================================

The 41 gates hold 1,241 of the register file's 1,253 flip-flops. STATUS, the
interrupt level, the previous SETS_BUSY value, the store request and the
access completion stay on the free-running clock, because they change on
their own or fall back to 0 in the next cycle.

A bank of more than one register keeps a load enable for each register, so
in the settings bank each register loads only on a write to its own address,
and LINE_LEN and QUANT only on a legal value. The replica bank's payload
loads only on an access to REPLICA_DATA. A bank of one register (a
coefficient word, a counter, the read data) loads whenever its gate opens.
Every register keeps its asynchronous reset, and no value seen at the ports
changes.

Each coefficient word has a gate of its own, because the gate then takes the
place of the word's 32 load multiplexers. The slice placement stands each word
in a column of its own above the polyphase tap that selects it, so a gated
net reaches one column of 32 flip-flops, which the clock tree's fanout limit
of 8 serves with four leaf buffers. Trial synthesis of three bank sizes gave
the figures below, against 108,359 cells and 2,956,288 um2 before the
register file had gates. Area includes the ten SRAMs.

============== ========================= ========= ===============
Words a bank   Gates in register file    Cells     Area (um2)
============== ========================= ========= ===============
1              41                        105,361   2,932,593
4              17                        108,150   2,952,383
8              13                        107,889   2,950,898
============== ========================= ========= ===============

With one word a bank, each bit of the write data drives the data input of
all 32 words directly. Synthesis leaves the buffers of these 32 nets to
layout, so the cell count of the first row does not yet hold them.

6 Clocks and Resets
===================

The block has two clocks, asynchronous to each other, and two modes. The
functional mode has two speed grades, which differ only in the ``clk``
period. One netlist and one layout serve both, and the grade is a test-time
bin, so the layout is built and repaired at the fast grade's period.

======== ============================= ======================= ====================
Mode     Case analysis                 ``clk``                 ``cfg_clk``
======== ============================= ======================= ====================
func     test_mode = 0, scan_en = 0    7.843 ns standard grade 20 ns, asynchronous
                                       6.667 ns fast grade
shift    test_mode = 1, scan_en = 1    40 ns                   40 ns, same waveform
======== ============================= ======================= ====================

Setup uncertainty is 235 ps and hold uncertainty 50 ps on every clock in every
mode, with 5% on-chip variation on cells and nets. The port budgets are
delays outside the block, so they are the same at both grades, and so are
the register port's 50 MHz and the 25 MHz of scan shift. The budgets that
are a share of the period (``rst_n``, ``test_mode``, ``scan_en`` and
``scan_in``, a quarter of it) and the one-period bound on the crossing into
``clk`` are tighter at the fast grade, so every path of the standard grade
is also covered by the fast grade's timing.

The register port crosses between the domains as follows. The ``cfg_clk``
side captures address, write enable and data when it accepts a request, in
registers that have no reset, and loads them again at every edge until its
internal request level has risen. The level rises one edge after the
acceptance, from the registered request state, so a reset that lands on the
accepting edge cannot raise it on a part-loaded payload. The level is
synchronized into ``clk``, and the ``clk`` side captures address, write enable
and data on its rising edge, performs the access and raises an acknowledge
level. The acknowledge is synchronized into ``cfg_clk``. Its first edge there
loads ``cfg_rdata`` from a ``clk`` register that holds still until the
acknowledge falls, and ``cfg_ack`` rises at the next edge if the acknowledge
is still up. The ``cfg_clk`` side then drops its internal request, and the
``clk`` side drops the acknowledge. The interrupt level crosses through a
synchronizer. A third reset synchronizer brings ``rst_n`` into ``cfg_clk`` and
clears the acknowledge synchronizer. A core reset that lands on the loading
edge therefore holds ``cfg_ack`` back. The move from the request state to the
acknowledge state changes one state bit, the one that drives ``cfg_ack``, so a
core reset that lands on the acknowledging edge leaves the port in one of
the two states: ``cfg_ack`` rises with ``cfg_rdata`` loaded whole an edge
before, holds until ``cfg_req`` falls, and the request is not served again;
or the request waits, without an acknowledge, and is served after the reset
ends. The acceptance too changes one state bit. The acknowledge states are
left only on the registered ``cfg_req`` and a registered copy of the
acknowledge, which move only at ``cfg_clk`` edges. The read data holds while the
``cfg_clk`` side's core reset follows the ``clk`` side's by less than a
``cfg_clk`` period. The clock report (``make check-clock``) requires half a
period on the routed layout at each corner, from the latest acknowledge
clear and the earliest read data clear.

7 Echo Buffer Occupancy
=======================

7.1 Load on the buffers
-----------------------

During a window the channelizer writes one subband sample per cycle into the
buffers in turn, so each buffer gains one sample every 8 cycles. The
compressor drains them under the visit rule of section 5.4, with the visit
costs below. A visit's samples are read one per cycle after its lead-in, and
the occupancy of a buffer is its unread samples plus the ``TAPS`` - 1 samples
of history kept behind the read pointer.

=================================== ======================== ==================
Step                                Cycles                   Reads start after
=================================== ======================== ==================
line start (pop, coefficient load)  ``TAPS``/2 + 4           --
first visit of a subband line       32 n + 1                 1 (clear)
later visit                         32 n + ``TAPS``          ``TAPS`` - 1
=================================== ======================== ==================

The figures of sections 7.1 to 7.3 were made with visit costs two cycles
longer than these, so they are upper bounds of the design's.

With every buffer backlogged, a round of eight four-block visits takes
8 (130 + ``TAPS``) cycles, in which each buffer gains 130 + ``TAPS`` samples
and loses 128. The backlog therefore grows by ``TAPS`` + 2 samples a round,
and a 12,288-sample window lasts 10.2 rounds at ``TAPS`` = 20. A buffer about
to be visited also holds the four blocks that the visit takes, so the first
estimate of the peak is 128 + 10.2 x 22 + 19 = 372 samples at ``TAPS`` = 20.
The window leaves about 8 x 225 = 1,800 unread samples, which the compressor
clears at 128/150 samples a cycle in about 2,100 of the 8,192 idle cycles.

A 256-sample line gives one block per subband. It costs 8 x 35 + ``TAPS``/2 + 4
cycles in the compressor (294 at ``TAPS`` = 20), which is less than the
427-cycle line period, so the lag does not grow from line to line.

7.2 Derived occupancy
---------------------

The exact figures come from a cycle model of the visit rule
(``model/occupancy.py``). It runs back-to-back lines at 60% duty for every
``LINE_LEN`` from 256 to 12,288 in steps of 256, at ``TAPS`` = 4, 8, 12, 16 and
20, with ``dl_ready`` held at 1 and enough lines to cover at least 200,000
cycles. The backlog counts as cleared when the compressor has finished each
line before the first block of the next line is stored. The latency is
counted from a line's last input sample to the end of its last visit, and it
is the same for the first and the last line of every run. With ``dl_ready`` at
1 the last word of a line leaves the block at most 40 cycles after the end of
its last visit.

The worst case for each ``TAPS`` is given below. It falls at the longest lines.

======== ============== ================== ============ ==========
``TAPS`` Peak (samples) At ``LINE_LEN``    Margin       Cleared
======== ============== ================== ============ ==========
4        187            12,288             325          every line
8        231            12,288             281          every line
12       273            12,288             239          every line
16       313            12,288             199          every line
20       352            12,032 and 12,288  160          every line
======== ============== ================== ============ ==========

The rows that show the trend at the two candidate sizes follow.

============ ======== ============== ================
``LINE_LEN`` ``TAPS`` Peak (samples) Latency (cycles)
============ ======== ============== ================
256          16       55             296
1,024        16       102            584
4,096        16       187            1,070
8,192        16       250            1,646
12,288       16       313            2,222
256          20       59             296
1,024        20       110            648
4,096        20       208            1,220
8,192        20       281            1,924
12,288       20       352            2,628
============ ======== ============== ================

The peak stays below the 512 words of a buffer over the whole ``LINE_LEN``
range at every ``TAPS`` from 4 to 20, and the backlog of every line is cleared
before the next line needs the compressor. At the built ``TAPS`` = 20 the
worst case is 352 samples, which leaves 160 words.

7.3 Margins
-----------

An implementation that frees a visit's samples only when the visit ends holds
up to 17 more samples (368 at the built ``TAPS`` = 20, 330 at 16). The result also holds
if every visit takes more cycles than the rule states. With 12 extra cycles a
visit, the peak at ``TAPS`` = 20 is 446 and every backlog still clears. At 24
extra cycles, 256-sample lines no longer fit their 427-cycle period and the
backlog grows until a buffer overflows. The channelizer latency and the time
from a start of line to the descriptor pop do not change the peak, because
the compressor waits for the same writes.

8 Memories
==========

Each SRAM sits behind a wrapper that holds the BIST inputs inactive, ties
``A_DLY`` and ``B_DLY`` to 1 and sets every bit-mask bit. The memories are
listed below.

================= ================================= ===== ====================
Use               Macro                             Count Size (um)
================= ================================= ===== ====================
echo buffer       RM_IHPSG13_2P_512x32_c2_bm_bist   8     685.49 x 219.77
output FIFO       RM_IHPSG13_2P_512x32_c2_bm_bist   1     685.49 x 219.77
replica store     RM_IHPSG13_1P_256x32_c2_bm_bist   1     416.64 x 118.78
================= ================================= ===== ====================

The replica store keeps its contents through a core reset, so no register
that drives its pins has an asynchronous clear. Its request path and its
enables clear at ``clk`` edges while the reset is asserted, and its address
and data registers load every cycle from the request path. A reset that
lands on an edge leaves the enables either way, with the address and data of
the access that was due, so a write is made whole or not at all. The other
memories' contents are not used after a reset.

Port A of each two-port macro only writes and port B only reads, so no
address is ever written and read in one cycle (the echo buffers never write
into the unread or history region, and the FIFO never reads an empty word).
The two-port read takes 6.56 to 6.86 ns from clock to data at the slow
corner, 7.00 ns with the 5% derate, so every SRAM output drives only a
capture register placed beside its pins, which loads every cycle on the
free-running clock. The read does not fit the fast grade's period from a
common clock edge. The clock tree therefore clocks each SRAM's capture
registers later than the SRAM by the read lead ``L``, and the read must meet

  T + L - 0.235 - t_setup - t_ocv >= 7.00 ns

where T is the period, t_setup the capture flip-flop's setup (about
0.30 ns) and t_ocv the derate on the unshared clock paths (about 0.05 ns).
At T = 6.667 ns the lead must be at least 0.92 ns. It is set to 1.0 ns at
the slow corner, which gives the standard grade 1.18 ns more. At the fast
corner the lead is about half as large, and the read data's hold at the
capture register is held by the read's own delay (at least 2.35 ns from
clock to data, 2.23 ns with the derate).

The lead is made by delaying the capture registers, not by an earlier SRAM
clock, because the SRAM inputs keep their clock then. Their budgets at the
fast grade (setup at the slow corner, hold at both corners) are listed
below, from the global routes of run clock-03. ``dl_ready`` reaches the
FIFO's read decision, the nearest to its limit.

============================= ========== ============ ============
SRAM inputs                   Setup (ns) Hold slow    Hold fast
============================= ========== ============ ============
address                       +0.839     +0.247       +0.101
write data                    +3.926     +0.129       +0.057
write enable                  +3.905     +0.524       +0.170
read enable                   +0.835     +0.903       +0.308
macro enable                  +0.512     +0.524       +0.170
============================= ========== ============ ============

The capture registers' own outputs then have 1.0 ns less, and they had
+2.96 ns (echo) and +4.90 ns (FIFO) before the lead. Their scan inputs come
from flip-flops clocked 1.0 ns earlier, so the hold repair adds delay on
those paths. The replica store's single-port read takes about 5.5 ns, so it
gets no lead. Without one its read keeps +0.904 ns at the fast grade (run
clock-05), above the 0.1 ns that a dropped lead must leave.

9 Floorplan
===========

9.1 Outline
-----------

The outline is a rectangle of about 3:1 with its long edges north and south,
at 63% starting utilization of the area that the SRAMs and their halos leave
free. The starting cell area is the synthesized netlist's with every
flip-flop counted at its scan twin's area, because the scan flip-flops are
swapped in right after the floorplan. The core width is the largest of three
widths: the 3:1 width, the north row (five two-ports and six 40 um halos) and
the south row plus 300 um of free edge for the register and test ports.

The derivation for the netlist of commit ae26d5c is given below (run
route-01, from the flow's outline report).

=================================== ==================
Quantity                            Value
=================================== ==================
standard cells                      108,406
cell area with scan flip-flops      1.736 mm2
free area at 63%                    2.756 mm2
area of SRAMs and halos             1.800 mm2
3:1 width                           3,697.05 um
north row width                     3,667.45 um
south row width plus 300 um         3,738.60 um
core                                3,738.72 x 1,220.94 um
die                                 3,757.92 x 1,243.62 um (4.67 mm2)
aspect ratio of the die             3.02
=================================== ==================

The die stays well inside the 7 mm2 limit.

9.2 Regions
-----------

The SRAMs sit against the north and south core edges in two rows, so the
middle band is left to the datapath. Neighbours in a row are one halo apart,
because every pin faces the band and no signal passes between them. The
regions are listed below.

================================================ =========================================================
Region                                           Contents
================================================ =========================================================
north row from the west core edge, pins south    echo buffers 0 to 3, then the output FIFO
south row from the west core edge, pins north    echo buffers 4 and 5, replica store, echo buffers 6 and 7
middle band, west end                            input registers, polyphase filter, FFT
middle band, centre                              compressor from west to east
east end                                         quantizer, packer, output stage
south-east corner                                registers, register port, test ports
================================================ =========================================================

An 80 um channel between the replica store and echo buffer 6 brings ``clk``
and ``rst_n`` in at the middle of the south edge, so that the clock tree
starts near the centre. The formatter pins sit on the west edge between the
rows, the downlink pins on the east edge, and the register and test pins on
the free south-east edge. The macros block Metal1 to Metal4 and put every pin
on one long edge, so echo reads, echo writes and replica loads run along the
two pin edges of the band.

9.3 Slice placement
-------------------

The placement script puts the registers of the polyphase filter, the FFT and
the compressor datapath in bit-ordered slices along the data flow, and every
SRAM capture register beside its SRAM's output pins, before the rest of the
logic is placed around them. After routing, every such register must lie
within 10 um of its scripted site.

10 Power, Clock Tree and Test
=============================

10.1 Power grid
---------------

Signals use Metal1 to Metal5. The grid has Metal1 rails under the rows,
TopMetal1 straps 2.2 um wide at a 75.6 um pitch that carry the block's
``VDD`` and ``VSS`` pins, and Metal5 straps 2 um wide at a 20 um pitch over each
SRAM that cross its Metal4 supply pins (``VDD!``, ``VDDARRAY!``, ``VSS!``) and
join TopMetal1. TopMetal2 belongs to the chip grid. The static drop must stay
within 3% of the supply per rail, fed where the chip grid meets the TopMetal1
straps, and every grid segment must stay within the DC current limits of the
technology LEF.

10.2 Clock tree
---------------

``clk`` enters at the middle of the south edge and ``cfg_clk`` in the south-east
corner. Every tree keeps the fanout limit of 8.

The top of the ``clk`` tree is a trunk along the middle of the core. An entry
buffer beside the port drives a root buffer at the centre, and three levels
of buffers, each halving the width that the one above serves, carry the
clock west and east to eight taps, one in the middle of each eighth of the
core width. Every register and SRAM clock pin is first given to the tap of
its column. Each clock gate is placed at the centre of its registers, so a
gate that is off stops its whole subtree, and the tree builder builds the
subtrees below the taps and the gates with leaves at 0.15 ns slew at the
slow corner. Because these subtrees differ in depth, each tap and then each
gate is moved up the trunk to the net that brings the mean arrival of its
registers closest to that of the free-running registers.

The compressor, quantizer and channelizer branches and the register file's
banks sit behind their clock gates, whose test enable is ``scan_en``. The
SRAM clocks and their capture registers hang on the free-running tree in one
leaf group. The SRAM clock pins sit on the group's root net, and the capture
registers two buffers below it, behind delay cells that are added one at a
time until the capture registers lag the SRAM by the read lead of section 8
on the placement estimate (three cells a group), except the replica store's,
which has no lead.

``cfg_clk`` is built by script, not by the tree builder, because the
register port's flip-flops are placed beside the register file, about
3.1 mm of wire from the ``cfg_clk`` pin, and the builder's choice of
repeaters on that wire moved the insertion by 0.27 ns between layouts (run
clock-04). An inv_16 spine of at most 1,100 um a stage, on double-width
Metal4 and Metal5, runs from the pin to each group of sinks, each group has
its own inverter tree, and delay cells and buffers ahead of a group's root
bring its mean arrival to 0.751 ns at the slow corner, release 3.0's. The
long stages keep the slow corner's inverter delay down, and the wide wire
the fast corner's wire delay, so both corners stay within 0.05 ns of
release 3.0's insertion (runs layout-11 and layout-14). The spare ``cfg_clk`` flip-flops near the pin are
padded to the same insertion.

10.3 Scan
---------

Full scan replaces every flip-flop with a scan flip-flop after the floorplan.
Ten chains are stitched by location after global placement and balanced
within one flip-flop. The ``cfg_clk`` flip-flops sit at the scan-out end of
chain 9, so shift needs no lockup latch, and that chain's ``scan_out`` is timed
on ``cfg_clk`` in ``shift``. No chain ends on a synchronizer's first stage or on
an SRAM capture register, and every chain ends on a flip-flop with a reset.
No chain starts on an SRAM capture register either, because ``scan_in`` is
timed from the mean clock arrival and a capture register's clock lags it by
the read lead.
``scan_en`` is distributed by a buffer tree built by location.

10.4 Spare cells
----------------

The base layers carry 85 clusters of spare cells, so that a functional fix
after tape-out can be made in the metal layers alone. Every spare is placed,
tied and kept by the layout flow's spare stage before global placement. A
cluster is a block of abutted cells 17.76 um wide, one row above the other,
so that it fits the column slot of section 9.3. Its cells are listed below.

==================== ========== ================= ===========================================================
Cell                 Cluster    Register-file     Use
                                cluster
==================== ========== ================= ===========================================================
sg13g2_inv_1         2          2                 inversion, and any function with a NAND or NOR
sg13g2_nand2_1       2          2                 AND and OR terms, a gate on an enable
sg13g2_nor2_1        2          2                 the same in the other polarity
sg13g2_a21oi_1       1          1                 a term added to an existing one in one stage
sg13g2_o21ai_1       1          1                 a qualifier added to an existing term in one stage
sg13g2_a22oi_1       1          1                 a choice between two terms
sg13g2_mux2_1        1          1                 a select, or a load enable in front of a register
sg13g2_xor2_1        1          1                 a compare, parity or inversion under control
sg13g2_buf_2         1          1                 a repeater on a long ECO net
sg13g2_buf_8         1          1                 a strong driver where the fix lands on a path with little slack
sg13g2_dlygate4sd3_1 2          2                 hold repair on an ECO net
sg13g2_antennanp     2          2                 antenna repair on an ECO net
sg13g2_sdfrbpq_1     2          4                 new state, as the design's own scan flip-flop with reset
sg13g2_tielo         5          5                 ties every spare input low, at most 8 inputs each
cells                24         26
area                 341.1 um2  468.1 um2
==================== ========== ================= ===========================================================

Every gate is of the smallest drive, so a fix on a path with little slack
uses the BUF8 or a spare near its driver. A metal-only change cannot insert
a cell, so hold and antenna repair must use the cluster's own delay cells and
diodes.

The clusters follow one rule: every placed standard cell has the centre of a
complete cluster within 100 um along each axis. Each standard-cell region
therefore gets a grid of at most 200 um pitch, centred in the part of the
region that the band's clusters do not reach. The regions and grids below
make 85 clusters (run layout-08).

=========================== ============================= ======================= ========== ========
Region                      Extent (um)                   Part out of the band's  Grid       Clusters
                                                          reach (um)
=========================== ============================= ======================= ========== ========
middle band                 3,738.72 x 701.40             all                     19 x 4     76
south-east corner           300.12 x 259.77               300.12 x 247.45         2 x 2      4
north-east strip            71.27 x 259.77                71.27 x 247.45          1 x 2      2
pocket above replica store  456.64 x 100.99               456.64 x 88.67          3 x 1      3
=========================== ============================= ======================= ========== ========

The band's grid steps 196.77 um in x and 175.35 um in y. The south-east
corner holds the register and test ports, so its clusters are register-file
clusters with two more flip-flops on ``cfg_clk``. Note that the placement
puts the register file and the register port's flip-flops beside the
polyphase filter (x 500 to 1,180 um, run clock-04), 2.3 to 3.1 mm from
those spares, and the band's clusters there carry ``clk`` flip-flops only. The 85 clusters hold 2,048 cells and 29,502 um2,
1.07% of the 2.765 mm2 of free core area.

Cluster sites are chosen before the slices. In the polyphase, coefficient and
FFT tiers the slice columns stand closer than a spare flip-flop is wide, so
those tiers leave a 19.2 um column slot at each spare column that crosses
them, and the cluster takes the slot. The compressor's columns stand about
47 um apart, and the one column that would cross a spare's slot moves to
the nearer side of it, into its own gap. Every cluster therefore stands on
its grid point, which matters because the 100 um rule leaves only 1.6 um of
the band's half pitch in x. Elsewhere a cluster may take the nearest free
site within 20 um of its grid point, away from every slice site, which none
needed (run layout-08).

Each spare flip-flop is clocked from the clock port's own net before the
tree is built, so it joins a free-running leaf near it and never a gated
subtree or an SRAM capture group. An ECO that uses it needs no change to
the clock tree. Its reset comes from its domain's reset synchronizer, its
scan enable from ``scan_en``, and its data input is tied low. The flip-flops
are stitched into the chains by location with every other flip-flop, so a
spare taken into use is already scanned, and the ECO rewires only its data
input and output. The ``cfg_clk`` spares join chain 9 at its ``cfg_clk`` end.
The chains hold 1,285 and 1,286 flip-flops.

The slow-corner delay that a spare adds to a path is listed below for a
spare at the far corner of its reach, where the wire from the driver and the
wire to the load are each 200 um long. It is given by ``make spare-delay``,
from a launching register's output to the capturing register's data input,
with the flow's wire estimate and the 5% derate. At the fast grade a fix can
take a path with about this much setup slack left, and the BUF8 or a spare
next to the driver where less is left.

==================== ======================
Spare                Added delay (ns)
==================== ======================
sg13g2_inv_1         0.320
sg13g2_nand2_1       0.438
sg13g2_nor2_1        0.495
sg13g2_a21oi_1       0.507
sg13g2_o21ai_1       0.592
sg13g2_a22oi_1       0.521
sg13g2_mux2_1        0.428
sg13g2_xor2_1        0.580
sg13g2_buf_2         0.297
sg13g2_buf_8         0.247
sg13g2_dlygate4sd3_1 0.899
==================== ======================

A delay cell on 200 um of wire adds 0.381 ns at the fast corner, which covers
the hold of most ECO paths between the free-running registers and the gated
banks.

A metal-only ECO may change Metal1 and every layer above it, the vias and the
connections of the tie cells. It may not add, remove, resize or move any cell,
diode, buffer or fill cell, so every base layer stays as released. The
sign-off configuration of such an ECO holds the base layers frozen. An ECO
repairs antennas with the cluster's diodes and by moving a long run to a
higher layer, never with new diodes, and may rename a spare flip-flop that it
takes into use to the register's name. The spare list of the Integration
Notes, section 8, generated from the routed database, is the start of every
metal ECO.

The eight bits of the register version come from ``chn_version``, which
holds a kept high and a kept low tie cell for each bit
(``u_regs.u_version.gen_bit[k]``) and connects the bit to the one that the
version selects. Synthesis and the layout flow keep both cells of every pair,
and each bit has a read gate of its own, so a version change moves the bit's
wire from one tie cell to the other in Metal1 and a via.

11 RTL Freeze
=============

The RTL is frozen at commit ae26d5c, with ``TAPS`` = 20. The measured areas of
that RTL and the outline that 63% starting utilization gives are listed
below (run route-01 and run signoff-02), beside those of release 2.0 on the
same outline (run power-03) and of release 3.0, whose netlist is built for
150 MHz (runs grade-01 and signoff-11).

=================================== ======================= ======================= =======================
Quantity                            Frozen RTL              Release 2.0             Release 3.0
=================================== ======================= ======================= =======================
standard cells after synthesis      108,406, and ten SRAMs  105,682, and ten SRAMs  106,429, and ten SRAMs
standard-cell area after synthesis  1.552 mm2               1.528 mm2               1.532 mm2
the same with scan flip-flops       1.736 mm2               1.712 mm2               1.716 mm2
standard-cell area after routing    1.852 mm2               1.859 mm2               1.868 mm2
die                                 3,757.92 x 1,243.62 um  the same                the same
die area                            4.673 mm2               the same                the same
=================================== ======================= ======================= =======================

After the freeze an RTL change needs a reason from a report, a review or a
failing test, and the outline stays as given here. Register version 0x02
(release 1.1) was such a change, made as an ECO on release 1.0's layout from
a patch kept beside the released RTL. Release 2.0 takes version 0x02 into
``rtl/`` and is laid out again on the same outline, with every signal pin
fixed at its release 1.0 place. Release 3.2 mends four faults of release
3.1's RTL, each shown by a test that fails on that RTL (Hintonia-CHN
Verification, section 3.7), and is laid out again on the same outline. The
flow settings fix the die at 0 0 3757.92 1243.62 and the core at 9.60 11.34 3748.32 1232.28 um,
and the specification's limits hold the die area between 4,670,000 and
4,677,000 um2. The derivation from the netlist's cell area is kept as a
report of the floorplan step, which the floorplan check compares with the
fixed outline. The frozen netlist filled 62.8% of the free area at the
start, against the 63% that sized the outline. A later netlist must fit the
fixed outline at no more than 64%, and release 2.0's, 2,998 cells smaller
at synthesis, fills 61.9%.
