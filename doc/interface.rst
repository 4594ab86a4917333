..
   ============================================================================
   interface.rst  Hintonia-CHN ports, registers and formats
   ============================================================================

====================================
Hintonia-CHN Interface Specification
====================================

1 Overview
==========

Hintonia-CHN takes one stream of 12-bit complex samples from the ADC formatter,
splits it into eight subbands, range compresses each subband against a
programmed replica and sends block-adaptive quantized codes to the downlink
formatter as 32-bit words. This document gives everything that is seen at the
ports and in the registers. The arithmetic of each stage is defined in the
Hintonia-CHN Design Specification, section 4, and is bit-exact.

Data enters at the west edge and leaves at the east edge. The block has two
clocks, ``clk`` and ``cfg_clk`` (50 MHz), which are asynchronous to each
other. ``clk`` runs at up to 127.5 MHz in the standard grade and up to
150 MHz in the fast grade. The grades share one design, so every latency and
rule of this document, counted in ``clk`` cycles, holds at both.

2 Ports
=======

The ports are listed below by interface. Every output has a defined value in
every cycle, including cycles in which its valid or acknowledge is low.

=============== ===== ===== ========= ============================================
Port            Dir   Width Clock     Function
=============== ===== ===== ========= ============================================
``clk``         in    1               core clock, 127.5 or 150 MHz by grade
``rst_n``       in    1     async     core reset, active low
``adc_valid``   in    1     clk       sample valid
``adc_sol``     in    1     clk       start of line, with the first sample
``adc_i``       in    12    clk       in-phase sample, two's complement
``adc_q``       in    12    clk       quadrature sample, two's complement
``dl_valid``    out   1     clk       output word valid
``dl_ready``    in    1     clk       downlink accepts the word
``dl_data``     out   32    clk       output word
``cfg_clk``     in    1               register port clock, 50 MHz
``cfg_rst_n``   in    1     async     register port reset, active low
``cfg_req``     in    1     cfg_clk   four-phase request
``cfg_we``      in    1     cfg_clk   write enable
``cfg_addr``    in    8     cfg_clk   word address
``cfg_wdata``   in    32    cfg_clk   write data
``cfg_ack``     out   1     cfg_clk   four-phase acknowledge
``cfg_rdata``   out   32    cfg_clk   read data, valid with ``cfg_ack``
``cfg_irq``     out   1     cfg_clk   level interrupt
``test_mode``   in    1     static    1 in every scan mode
``scan_en``     in    1     static    scan shift enable
``scan_in``     in    10    clk       scan chain inputs
``scan_out``    out   10    clk       scan chain outputs
=============== ===== ===== ========= ============================================

In functional operation ``test_mode`` and ``scan_en`` are 0 and ``scan_in``
is ignored. ``scan_out`` is driven by the last flip-flop of each chain, which
has a reset, so it is 0 after a core reset.

3 Sample Input
==============

3.1 Transfers
-------------

A sample is transferred on each rising edge of ``clk`` at which ``adc_valid``
is 1. There is no backpressure, so every sample is taken or counted. A line
starts with the sample that carries ``adc_sol`` = 1. ``adc_sol`` is ignored
while ``adc_valid`` is 0.

3.2 Line framing
----------------

A line is ``LINE_LEN`` samples long, counted from the sample that carries
``adc_sol``. The line ends with its ``LINE_LEN``-th sample. At the start of
every line the block takes a line descriptor from the registers, and the line
is processed end to end with those settings.

=============== ============================================================
Field           Source
=============== ============================================================
length          ``LINE_LEN``
replica set     ``RSET.SET``
right shift     ``RSHIFT.SHIFT``
budget          ``QUANT.BUDGET``
gain offset     ``QUANT.GAIN``
line number     count of accepted lines since the core reset, modulo 256
=============== ============================================================

``CHAN_SHIFT`` is also taken at the start of the line and holds for the whole
line in the channelizer.

The outcome of each framing case is given in the next table. A start of line
is taken only while ``CTRL.ENABLE`` is 1. A line in progress when the enable
falls runs to its end.

=========================== ======================================================= =================================
Case                        Outcome                                                 Status left
=========================== ======================================================= =================================
normal line                 processed, output in full                               ``LINES_ACCEPTED`` + 1
start of line, enable 0     line ignored, its samples discarded                     ``LINES_IGNORED`` + 1
start of line, queue full   line dropped whole, its samples discarded               ``LINES_DROPPED`` + 1, QUEUE_FULL
short line                  ended by the next start of line; see below              ``LINES_SHORT`` + 1, SHORT_LINE
long line                   samples after the ``LINE_LEN``-th discarded             ``STRAY_SAMPLES`` + n, STRAY
missing start of line       samples with no line open are discarded                 ``STRAY_SAMPLES`` + n, STRAY
=========================== ======================================================= =================================

An ignored or dropped line is framed like an accepted one, so its samples count
toward its length and a later start of line ends it, but only an accepted line
counts as short. A short line keeps its complete frames of eight samples, and
the samples of its last incomplete frame are discarded. Each subband line then
holds fewer than ``LINE_LEN``/8 samples, and the missing tail is sent as
substituted zeros (section 5.2), so the line keeps its full length on the
downlink. A line whose start of line is missing is lost whole, because its
samples arrive with no line open. A long line and a missing start of line are
not told apart.

The descriptor queue holds four lines waiting for the compressor, besides the
line that the compressor is working on. A start of line that finds four lines
waiting is dropped whole. A start of line in the cycle in which the
compressor takes a line from a full queue may be accepted or dropped.

4 Downlink Output
=================

4.1 Stream
----------

A word is transferred on each rising edge of ``clk`` at which ``dl_valid`` and
``dl_ready`` are both 1. While ``dl_valid`` is 1 and ``dl_ready`` is 0,
``dl_data`` holds its value and ``dl_valid`` stays 1. ``dl_ready`` may change in
any cycle and acts in the cycle in which it is sampled. The stream carries one
word per cycle while ``dl_ready`` is 1 and words are available. ``dl_valid`` is
0 during a core reset and for at least one cycle after it. ``dl_data`` is 0
whenever ``dl_valid`` is 0.

4.2 Blocks
----------

The output is a sequence of blocks. Each block is one header word followed by
the codes of 32 complex samples of one subband, coded at ``w`` bits for I and
``w`` bits for Q, so a block carries 64 ``w`` bits in exactly 2 ``w`` code
words. Blocks of one subband line appear in order of their block index.
Blocks of different subbands are interleaved in an order that depends on
timing, and the header names each block, so the order between subbands is
free.

The header word has the fields below.

======= ================ ===========================================================
Bits    Field            Meaning
======= ================ ===========================================================
31:29   WIDTH            code width ``w``, 2 to 6
28:25   EXPONENT         right shift ``e`` applied before coding, 0 to 15
24:22   SUBBAND          subband number, 0 to 7
21:16   STORED           samples of the block read from the echo buffer, 0 to 32
15:8    LINE             line number of the descriptor
7:6     reserved         0
5:0     BLOCK            block index within the subband line, 0 to ``LINE_LEN``/256 - 1
======= ================ ===========================================================

STORED below 32 marks a block that holds substituted zeros (section 5.2). The
samples of a block are stored first and substituted last.

The code words follow the header. Sample ``k`` of the block (k = 0 to 31)
contributes its I code at payload bits ``2wk`` to ``2wk + w - 1`` and its Q
code at payload bits ``2wk + w`` to ``2wk + 2w - 1``. Code word ``j``
(j = 0 to 2w - 1) is payload bits ``32j`` to ``32j + 31``, least significant
bit first. Each code is a ``w``-bit two's-complement number.

A subband line of ``LINE_LEN`` = L holds L/256 blocks, so a line sends 8 L/256
blocks in all.

4.3 Flow control
----------------

The output FIFO holds 512 words. The compressor starts a block only while the
FIFO has 13 free words for it and for every block that has been started and
not yet written, so a downlink stall fills the FIFO to within 13 words of
full. Samples then wait in the echo buffers. Nothing is
lost after the echo buffers. Samples are lost only when an echo buffer
overflows (section 5.2).

5 Processing Rules Seen at the Ports
=====================================

5.1 Throughput
--------------

The block accepts one sample every cycle through echo windows of up to 12,288
samples at 60% duty with no loss while ``dl_ready`` is 1. An echo window is
one line, followed at 60% duty by idle cycles for at least two thirds of its
length. The compressor works
through the subbands more slowly than the input arrives during a window and
catches up between windows. The design specification derives the echo buffer
occupancy.

5.2 Echo buffer overflow
------------------------

A subband sample that finds its echo buffer full is dropped and counted in
``SAMPLES_DROPPED``, and OVERFLOW is set. From the first drop to the end of that
line, every later sample of the same subband line is dropped and counted too,
so each subband line holds a stored prefix followed by nothing. The compressor
sends zeros in place of the missing tail, so every subband line keeps
``LINE_LEN``/8 samples and every later line keeps its framing. The header's
STORED field gives the number of stored samples in each block.

5.3 Line settings in flight
---------------------------

Every setting in the descriptor is used for the line that took it, however
long the line waits in the queue. ``SETS_BUSY`` shows which replica sets are
named by descriptors in the queue or by the line in the compressor. Software
must write a replica set only while its bit in ``SETS_BUSY`` is 0. A write to a
busy set is performed and sets SET_CONFLICT, and the coefficients that a line
in flight then uses are undefined.

From version 0x02 on, software can wait for an interrupt in place of
polling ``SETS_BUSY``. STATUS bit 6, SET_FREE, is set when a bit of
``SETS_BUSY`` falls from 1 to 0, and can be enabled onto ``cfg_irq`` by
``IRQ_ENABLE`` bit 6. Section 7.3 gives its rules and the order in which
software must clear it and read ``SETS_BUSY``.

6 Register Port
===============

6.1 Handshake
-------------

The register port uses a four-phase level handshake on ``cfg_clk``.

1. Software drives ``cfg_addr``, ``cfg_we`` and ``cfg_wdata`` and raises
   ``cfg_req``. They must hold until ``cfg_ack`` rises.
2. The block performs the access in the ``clk`` domain and raises ``cfg_ack``.
   For a read, ``cfg_rdata`` is valid from the edge at which ``cfg_ack`` rises.
3. Software lowers ``cfg_req``.
4. The block lowers ``cfg_ack``. Software may raise the next request once
   ``cfg_ack`` is 0.

``cfg_rdata`` is loaded one ``cfg_clk`` cycle before each rising edge of
``cfg_ack`` (with 0 for a write) and holds until the next access loads it. A
request is accepted only while the port and the core are both out of reset. A
request that arrives while ``cfg_ack`` is still 1 from the previous access
waits until ``cfg_ack`` has fallen. An access takes at most 8 ``cfg_clk``
cycles and 8 ``clk`` cycles from ``cfg_req`` to ``cfg_ack``, and an access to
``REPLICA_DATA``, read or write, up to ``TAPS``/2 + 6 ``clk`` cycles more,
because it can wait for a coefficient load.

6.2 Requests that meet on one resource
--------------------------------------

Only one register access is in progress at a time. The table below gives the
outcome where an access meets the data path on one register or memory.

==================================== ==================================================================================================================================================
Case                                 Outcome
==================================== ==================================================================================================================================================
counter write and event, same cycle  the counter is cleared, and the event is not counted
STATUS write and event, same cycle   the event's bit is set, whatever the write clears
replica access and coefficient load  both complete; which one uses the store first is free
``LINE_LEN`` or settings write       applies from the next start of line
start of line and settings write     the descriptor takes either the old or the new value
polyphase coefficient write          applies from the next sample; write only between a line's last sample and the next start of line, and complete the write before that start of line
==================================== ==================================================================================================================================================

7 Registers
===========

7.1 Register map
----------------

Addresses are word addresses on ``cfg_addr``. Unlisted addresses read 0 and
ignore writes. Bits that a register does not list read 0 and ignore writes. Read-only registers ignore writes except where stated. All
registers are in the ``clk`` domain and are cleared by a core reset.

======= ================= ====== ================ ==================================================
Address Name              Access Reset            Fields
======= ================= ====== ================ ==================================================
0x00    ID                RO     0x4348_xx02      31:16 0x4348, 15:8 TAPS, 7:0 version 0x02
0x01    CTRL              RW     0                0 ENABLE
0x02    LINE_LEN          RW     12288            13:0 line length in samples
0x03    RSET              RW     0                0 SET, replica set for new lines
0x04    RSHIFT            RW     0                4:0 SHIFT, compressor right shift
0x05    QUANT             RW     0x0000_0004      2:0 BUDGET, 7:4 GAIN
0x06    CHAN_SHIFT        RW     0                4:0 SHIFT, channelizer right shift
0x08    STATUS            W1C    0                sticky error bits, see below
0x09    IRQ_ENABLE        RW     0                enable of each STATUS bit onto ``cfg_irq``
0x0A    SETS_BUSY         RO     0                1:0 replica sets named by lines in flight
0x0B    LINES_ACCEPTED    WC     0                15:0 lines taken into the queue
0x0C    LINES_DROPPED     WC     0                15:0 lines dropped with the queue full
0x0D    LINES_IGNORED     WC     0                15:0 lines ignored while disabled
0x0E    SAMPLES_DROPPED   WC     0                15:0 subband samples lost at the echo buffers
0x0F    STRAY_SAMPLES     WC     0                15:0 samples outside any line
0x10    LINES_SHORT       WC     0                15:0 lines ended by an early start of line
0x11    QUEUE             RO     0                2:0 lines waiting, 3 line active, 15:8 active line number
0x18    REPLICA_ADDR      RW     0                7:0 replica store word address
0x19    REPLICA_DATA      RW     --               31:0 replica store word at REPLICA_ADDR
0x20-3F COEF0 to COEF31   RW     0                15:0 coefficient 2k, 31:16 coefficient 2k+1
======= ================= ====== ================ ==================================================

Counters (WC) count up to 65,535 and stay there. A write of any value clears a
counter. A read does not change a counter. The line number in the descriptor is counted apart from
``LINES_ACCEPTED`` and is not cleared by a write to it.

A write to ``LINE_LEN`` whose 32-bit word is not a multiple of 256 between 256
and 12,288 is ignored and sets CFG_ERROR. So is a write to ``QUANT`` with
BUDGET outside 2 to 6. Every access to ``REPLICA_DATA``, read or write,
increments ``REPLICA_ADDR`` by one, from 255 to 0.

7.2 STATUS bits
---------------

Each STATUS bit is set by its event and cleared by writing 1 to it. STATUS
and ``IRQ_ENABLE`` have one bit for each event, and their upper bits read 0.
The interrupt ``cfg_irq`` is 1 while any STATUS bit is 1 whose ``IRQ_ENABLE`` bit is
1. It reaches ``cfg_irq`` through a synchronizer, two or three ``cfg_clk``
cycles later.

=== ============= ==================================================================
Bit Name          Event
=== ============= ==================================================================
0   OVERFLOW      a subband sample was dropped at a full echo buffer
1   QUEUE_FULL    a start of line found four lines waiting
2   SHORT_LINE    a start of line arrived before the accepted line in progress ended
3   STRAY         a sample arrived with no line open
4   CFG_ERROR     an illegal value was written and ignored
5   SET_CONFLICT  the replica store was written in a set that ``SETS_BUSY`` names
6   SET_FREE      a bit of ``SETS_BUSY`` fell from 1 to 0
=== ============= ==================================================================

7.3 SET_FREE
------------

A bit of ``SETS_BUSY`` falls when the last line that names its replica set
leaves the compressor and no line in the queue names that set. SET_FREE is set
one ``clk`` cycle after the fall. A line that moves from the queue into the
compressor, or a line that is followed by a queued line of the same set, does
not make its bit fall.

SET_FREE does not name the set that fell free, and it stays set from an
earlier fall until it is cleared. It is set at the end of most idle gaps, so
``IRQ_ENABLE`` bit 6 is best enabled only while software waits for a set.
Software that wants to reload the set in use must therefore keep this order:

1. Write ``RSET`` to select the other set for new lines.
2. After that write is acknowledged, write 1 to SET_FREE in STATUS.
3. Read ``SETS_BUSY``. If the old set's bit is 0, the set may be written.
4. Otherwise wait for SET_FREE (or ``cfg_irq``), write 1 to it and read
   ``SETS_BUSY`` again, from step 3.

The clear must come before the read. A fall between a read of
``SETS_BUSY`` and a later clear is lost, and no further event may come if no
more lines arrive. The outcome where the event meets another event or a reset
is given below.

============================================= ==================================================================
Case                                          Outcome
============================================= ==================================================================
both bits of ``SETS_BUSY`` fall in one cycle  one event, so SET_FREE is set once and ``SETS_BUSY`` reads 0
STATUS write and the event, same cycle        SET_FREE is set, whatever the write clears (section 6.2)
core reset                                    SET_FREE is cleared with every register, and the bits of
                                              ``SETS_BUSY`` that the reset clears do not set it
register port reset                           SET_FREE and ``IRQ_ENABLE`` keep their values, and ``cfg_irq`` is 0
                                              during the reset and is 1 again two or three ``cfg_clk`` cycles
                                              after the port leaves reset while SET_FREE is set and enabled
============================================= ==================================================================

A set falls free only at the end of a line, and the queue gives up a line
only in the cycle in which the compressor takes it, so both bits never fall
in one cycle. The rule above stands for completeness.

7.4 Version 0x01
----------------

Version 0x01 reads 0x01 in ID bits 7:0 and has no SET_FREE. In it, STATUS bit
6 and ``IRQ_ENABLE`` bit 6 read 0 and ignore writes, and software polls
``SETS_BUSY`` before it writes a replica set. Every other rule of this document
holds for both versions.

7.5 Coefficients
----------------

The 64 polyphase coefficients ``h[j]`` (j = 0 to 63) are 16-bit two's-complement
numbers with 15 fractional bits. ``COEFk`` holds ``h[2k]`` in bits 15:0 and
``h[2k+1]`` in bits 31:16. Coefficient ``h[j]`` is tap ``j / 8`` of branch
``j mod 8``.

The replica store holds two sets of ``TAPS`` complex coefficients for each of
the eight subbands. Each coefficient is 8-bit I in bits 7:0 and 8-bit Q in bits
15:8, two's complement. The word at address ``A`` holds taps ``2t`` (bits 15:0)
and ``2t + 1`` (bits 31:16) of subband ``b`` in set ``s``, where
``A = s * 4 * TAPS + b * TAPS / 2 + t``. ``TAPS`` is even and is read from
``ID``.

8 Resets
========

8.1 Core reset
--------------

``rst_n`` is asserted asynchronously and released through a two-stage
synchronizer. The core leaves reset at the second rising edge of ``clk`` after
``rst_n`` rises, and samples from the third edge on are taken. A core reset
clears every ``clk`` register, the configuration included, empties the queue,
the echo buffers and the output FIFO, and drives ``dl_valid`` to 0. The memory
contents are not cleared, and the replica store keeps its coefficients.
``rst_n`` must stay low for at least 40 ns, two ``cfg_clk`` periods.

The register port answers no request while the core is in reset. A request
that is pending when the core reset starts is served after the reset ends,
in the reset state, and is acknowledged once. It may also have taken effect
before the reset. Because a core reset clears all registers, only the replica
store can show that. A third synchronizer brings ``rst_n`` into ``cfg_clk`` so
that an acknowledge from before the reset is never passed on with reset data.

8.2 Register port reset
-----------------------

``cfg_rst_n`` is asserted asynchronously and released through a two-stage
synchronizer in ``cfg_clk``. It clears only the ``cfg_clk`` side of the port:
``cfg_ack``, ``cfg_rdata`` and ``cfg_irq`` go to 0 and any request in progress is
abandoned. The core and its traffic run on. A write in progress when the
register port reset starts is performed whole or not at all. After a register
port reset, software rewrites ``REPLICA_ADDR`` before it uses ``REPLICA_DATA``.
The port accepts a new request once it is out of reset and the acknowledge of
any abandoned access has fallen. A request still raised when the port leaves
reset is served once, as a new request, after the acknowledge of the abandoned
access has fallen. ``cfg_rst_n`` must stay low for at least 40 ns, two
``cfg_clk`` periods.

8.3 Test mode
-------------

With ``test_mode`` = 1 every synchronizer of a reset is bypassed, and ``rst_n``
and ``cfg_rst_n`` drive their resets directly. ``scan_en`` = 1 enables every
clock gate.
