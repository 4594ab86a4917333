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
the north and the housekeeping subsystem to the south. Samples enter from the
ADC formatter at the west edge and leave toward the downlink formatter at the
east edge, and the register and test ports sit at the east end of the south
edge. The block is placed in its own orientation (R0), so that each group of
pins faces its neighbour. Its ports and registers are specified in the
Hintonia-CHN Interface Specification, and its internals in the Hintonia-CHN
Design Specification.

These notes describe release 2.0, a new layout of the current sources on
release 1.0's outline, with every signal pin at its release 1.0 place, a
clock trunk along the strip and clock gates on the channelizer and the
register banks. The final layout is that of run signoff-07 (routed DEF
checksum e8f6c19429ccf5cb), a whole sign-off run with the release bars that
gave SIGNOFF PASS, and every figure of release 2.0 below is from that run
unless another run is named. Where release 1.0's figure helps to judge a
change, it is given beside release 2.0's.

Release 3.0 keeps release 2.0's outline and signal pins. Its one layout is
made at the fast grade's period and serves two speed grades, the standard
grade (``clk`` 7.843 ns, 127.5 MHz) and the fast grade (``clk`` 6.667 ns,
150 MHz), with the same ``cfg_clk`` and scan shift at both. The final layout
is that of commit 2ba1b84 (routed DEF checksum 744a806ef11aeab5). Run
signoff-11 ran the sign-off command on it once for each grade. The standard
grade gave SIGNOFF PASS with 29 checks passed, DRC with the kit's extra
rules among them. The fast grade ran every check but DRC and passed all 28.
The sign-off command reports such a run as SIGNOFF PARTIAL, because DRC was
not run at that grade. DRC reads only the layout, which is the one that the
standard grade's run checked. Every figure of release 3.0 below is from run
signoff-11 unless another run is named, and a figure that is not named as
release 3.0's is release 2.0's. A first layout of release 3.0, at commit
808daeb, started seven scan chains on SRAM capture registers, which put the
``clk`` port skew at 0.872 ns, and missed setup at the fast grade by 68 ps
(runs signoff-10 and clock-03, Plan Review, section 4, finding G1).

The main figures of release 2.0 are listed below.

====================== ====================================================== ==========
Quantity               Value                                                  Run
====================== ====================================================== ==========
die                    3,757.92 x 1,243.62 um (4.673 mm2)                     signoff-07
cells                  124,363 placed, of which 97,888 logic cells            signoff-07
memories               nine 512x32 two-port and one 256x32 single-port SRAM   signoff-07
clocks                 ``clk`` 7.843 ns (127.5 MHz), ``cfg_clk`` 20 ns        signoff-07
supply                 ``VDD`` and ``VSS``, 1.20 V (1.08 V slow, 1.32 V fast)  signoff-07
power on the workload  95.64 mW at typ_1p20V_25C, of which clock 14.97 mW     signoff-07
                       (release 1.0: 115.6 mW and 20.3 mW)
worst slack            setup +0.488 ns (slow), hold +0.123 ns (fast)          signoff-07
static drop            0.121% on ``VDD``, 0.101% on ``VSS``                   signoff-07
signal layers          Metal1 to Metal5                                       signoff-07
====================== ====================================================== ==========

Release 3.0's figures that differ from release 2.0's are listed below for
each grade (run signoff-11).

====================== ================================ ================================
Quantity               Standard grade                   Fast grade
====================== ================================ ================================
cells                  125,216 placed, of which 99,402  125,216 placed, of which 99,402
                       logic cells                      logic cells
clocks                 ``clk`` 7.843 ns (127.5 MHz),    ``clk`` 6.667 ns (150 MHz),
                       ``cfg_clk`` 20 ns                ``cfg_clk`` 20 ns
power on the workload  96.07 mW at typ_1p20V_25C, of    112.12 mW at typ_1p20V_25C, of
                       which clock 15.21 mW             which clock 17.78 mW
energy per cycle       753.5 pJ                         747.5 pJ
worst slack            setup +1.286 ns (slow), hold     setup +0.110 ns (slow), hold
                       +0.103 ns (fast)                 +0.103 ns (fast)
static drop            0.123% on ``VDD``, 0.102% on     0.144% on ``VDD``, 0.119% on
                       ``VSS``                          ``VSS``
verdict                SIGNOFF PASS, 29 checks passed   SIGNOFF PARTIAL, 28 checks
                                                        passed, DRC not run
====================== ================================ ================================

The abstract obstructs Metal1 to Metal5 over the whole block, and the supply
pins are TopMetal1 straps across its full height. TopMetal2 is left to the
chip grid. The 162 signal pins are on Metal3 at the west and east edges and
on Metal2 at the south edge (section 8).

2 Clocks
========

2.1 Clock trees
---------------

``clk`` enters at the middle of the south edge, between the replica store and
echo buffer 6, and ``cfg_clk`` enters at the south-east corner. The top of
the ``clk`` tree is a trunk of 16 buffers along the middle of the core, from
an entry buffer at the port to a root at the centre and through three
halving levels to eight column taps. A branch, SRAM group or clock gate more
than 100 um from the trunk buffer that feeds it hangs on a drop buffer
placed beside that buffer, shared by up to eight such loads in one eighth of
the core. The trunk nets then carry only short wires, and the long wire to
a distant branch delays that branch alone. The final layout has 15 drop
buffers. The channelizer, the compressor and the quantizer sit behind clock
gates hung on the trunk, and each of the 41 register bank gates hangs on the
trunk net that brings its registers closest to the mean arrival of the
free-running registers. Each SRAM and its capture registers form a leaf
group of their own, in which the SRAM clock leads the registers by two
buffers (Design Specification, sections 5.7 to 5.9 and 10.2). Six small
delay buffers trim branches that the trunk levels left early. The ``clk``
tree has 2,197 buffers in 5 to 11 levels, and the ``cfg_clk`` tree has 19
buffers in 7 levels. No tree drives more than 8 loads from one buffer. The
two clocks are asynchronous to each other in functional operation.

Before the drop buffers, long wires on the root and entry nets made every
tap 0.2 to 0.5 ns later after routing. Against the layout of run
signoff-06, the drop buffers brought the mean register latency at the slow
corner from 1.941 to 1.595 ns and the skew from 1.495 to 0.393 ns (run
clock-02).

The trees measured by the project's clock report (``make check-clock``) on
the routed databases of runs signoff-11 (release 3.0) and signoff-07
(release 2.0) are given below. These figures use the layout tool's
extraction and late arrivals. Skew is the spread over every register of the
clock.

======= =========== ================= ========= ========= ========= ========= =========
Release Clock       Corner            Registers Min (ns)  Mean (ns) Max (ns)  Skew (ns)
======= =========== ================= ========= ========= ========= ========= =========
3.0     ``clk``     slow_1p08V_125C   12,590    1.387     1.575     2.348     0.961
3.0     ``clk``     fast_1p32V_m40C   12,590    0.623     0.692     1.027     0.404
3.0     ``cfg_clk`` slow_1p08V_125C   85        0.749     0.751     0.752     0.003
3.0     ``cfg_clk`` fast_1p32V_m40C   85        0.381     0.383     0.383     0.002
2.0     ``clk``     slow_1p08V_125C   12,590    1.302     1.595     1.695     0.393
2.0     ``clk``     fast_1p32V_m40C   12,590    0.586     0.706     0.746     0.160
2.0     ``cfg_clk`` slow_1p08V_125C   85        1.013     1.018     1.019     0.006
2.0     ``cfg_clk`` fast_1p32V_m40C   85        0.464     0.465     0.466     0.001
======= =========== ================= ========= ========= ========= ========= =========

In release 2.0 the mean ``clk`` arrival is 0.22 ns earlier at the slow
corner and 0.10 ns earlier at the fast corner than in release 1.0 (1.815 and
0.809 ns), so a chip tree balanced for release 1.0 must be balanced again
(section 2.3). Most of the ``clk`` skew lies between the unit branches and
the free-running registers, whose mean arrival is 1.460 ns at the slow
corner and 0.656 ns at the fast corner. The channelizer, compressor and
quantizer branches arrive 0.214, 0.164 and 0.112 ns after that mean at the
slow corner and 0.078, 0.045 and 0.082 ns after it at the fast corner. The
register bank branches lie from 0.017 ns before to 0.084 ns after it at the
slow corner and from 0.011 ns before to 0.037 ns after it at the fast
corner, except the branch of coefficient word 12 at 0.153 and 0.061 ns after
it. Each of the ten SRAMs is clocked 0.278 to 0.323 ns (slow) and 0.120 to
0.143 ns (fast) ahead of its capture registers. Every path between these
branches met sign-off timing (run signoff-07).

In release 3.0 the ``clk`` tree has 2,239 buffers in 5 to 13 levels and the
``cfg_clk`` tree 21 buffers in 7 levels. Delay cells ahead of each SRAM
group's buffer clock the capture registers 1.019 to 1.227 ns (slow) and
0.421 to 0.512 ns (fast) after their SRAM, so that the two-port read fits
the fast grade's period. These 320 registers are the latest of ``clk`` and
set its skew, and the latest of them are those of echo buffer 7. Every
register path met sign-off timing at both grades (run signoff-11).

2.2 Arrival at the port registers
---------------------------------

The port registers are the registers on a timed path to or from a signal port
in the functional mode (155 for ``clk`` and 79 for ``cfg_clk`` in release 3.0,
157 and 79 in release 2.0, in the sign-off command's count). Their clock
arrivals are taken from the per-register arrivals of the sign-off command's
timing run, which are midway between the early and the late arrival, with
the sign-off command's extraction (maximum RC at the slow corner, minimum at
the fast corner) and 5% derates. The port skew is the largest distance of a
port register from the mean arrival over every register of the clock. The
reference is the register that the sign-off command's budget helper picks
at that corner, the one nearest the mean, and the port budgets count from
its arrival, which lies within 0.1 ps of the mean.

Release 3.0's figures, given by ``make port-figures`` on both grades of run
signoff-11, are listed below with release 2.0's reference (run signoff-07).
The two grades gave every figure alike, because they share one layout and
one extraction and differ only in the ``clk`` period, on which no arrival
depends.

=========== ================= ========= ========= ========= ============== ============== ==============
Clock       Corner            Min (ns)  Mean (ns) Max (ns)  Reference (ns) Port skew (ns) Release 2.0
                                                                                          reference (ns)
=========== ================= ========= ========= ========= ============== ============== ==============
``clk``     slow_1p08V_125C   1.456     1.516     1.623     1.604          0.148          1.622
``clk``     fast_1p32V_m40C   0.648     0.666     0.721     0.704          0.056          0.707
``cfg_clk`` slow_1p08V_125C   0.807     0.810     0.813     0.810          0.003          1.077
``cfg_clk`` fast_1p32V_m40C   0.416     0.420     0.424     0.420          0.005          0.455
=========== ================= ========= ========= ========= ============== ============== ==============

In release 3.0 the 320 capture registers of the ten SRAMs are clocked about
1.0 ns after their SRAMs (section 2.1). Their mean arrival is 2.202 ns at
the slow corner and 0.945 ns at the fast corner, against 1.588 and 0.697 ns
for the other 12,270 registers of ``clk``. Because the port budgets count
from the mean arrival over every register, the capture registers move the
reference 16 ps later at the slow corner and 6 ps later at the fast corner.
The SRAM clock pins themselves are not counted.

The sign-off command holds the port skew within 0.5 ns for ``clk`` and
0.6 ns for ``cfg_clk`` in the functional mode. Release 3.0 meets both limits
at every corner at both grades, with a ``clk`` port skew of 0.148, 0.093 and
0.056 ns at the slow, typical and fast corners. No scan chain starts on a
capture register, so no capture register is a port register in the
functional mode. The earliest port register of ``clk``,
``u_echo.write_data_q[9]`` at every corner, sets the port skew. In ``shift``
every register that ``scan_en`` reaches is a port register (11,407 of
``clk``), the capture registers among them, and the port skew of 0.751 ns at
the slow corner (``u_echo.capture[7][0]``) is within that mode's limit of
1.2 ns.

2.3 Balancing the block
-----------------------

The port budgets of section 3 count from the reference of section 2.2, the
register nearest the mean clock arrival at each corner. The chip clock tree
must therefore treat each clock pin of the block as a sink with that
insertion delay, listed below for release 3.0 at both grades beside release
2.0's.

=========== ================= ================== ================== ==============
Clock       Corner            3.0 standard (ns)  3.0 fast (ns)      2.0 (ns)
=========== ================= ================== ================== ==============
``clk``     slow_1p08V_125C   1.604              1.604              1.622
``clk``     fast_1p32V_m40C   0.704              0.704              0.707
``cfg_clk`` slow_1p08V_125C   0.810              0.810              1.077
``cfg_clk`` fast_1p32V_m40C   0.420              0.420              0.455
=========== ================= ================== ================== ==============

Against the chip registers, the ``clk`` pin must therefore be clocked
0.018 ns later than for release 2.0 at the slow corner and 0.003 ns later at
the fast corner, and the ``cfg_clk`` pin 0.267 ns and 0.035 ns later. The
same chip tree serves both grades. The chip registers that face the ports
are then clocked together with the registers inside. The ``clk`` tree of
the block is 2.3 times as deep at the slow corner as at the fast corner, so
a chip tree balanced at the slow corner differs at the fast corner, and the
hold of section 3 must be checked there with the fast timing view.

The ``cfg_clk`` insertion fell by 0.267 ns from release 2.0 to release 3.0
although neither release changed its tree's scripts. The register port's
flip-flops are placed beside the register file, about 3.1 mm of wire from
the ``cfg_clk`` pin, and the tree builder chose the repeaters on that wire
anew in each layout (run clock-04). The layout script now builds the
``cfg_clk`` tree itself and holds its mean register arrival at release
3.0's, and the clock report fails a routed layout whose mean lies more than
0.05 ns from 0.751 ns (slow) or 0.383 ns (fast). A chip tree balanced for
release 3.0 therefore keeps its ``cfg_clk`` balance. On release 3.0's
placement without the replica store's read lead, the scripted tree gives a
reference of 0.814 ns at the slow corner and 0.428 ns at the fast corner
(run clock-05, slack group only), against release 3.0's 0.810 and 0.420 ns.
In release 3.2 the register port's flip-flops stand 3.3 mm of spine from the
pin. With the spine's 750 um stages on plain wire they arrived 0.059 ns late
at the slow corner, and with 1,100 um stages 0.057 ns late at the fast
corner, so the spine now runs 1,100 um stages on double-width Metal4 and
Metal5 (0.743 and 0.371 ns, run layout-11). In release 3.3 they stand
3.2 mm out, and the tree takes one strong pad buffer ahead of their root:
0.795 ns at the slow corner and 0.383 ns at the fast corner (run
layout-14).

The timing views carry ``max_clock_tree_path`` and ``min_clock_tree_path``
on the clock pins, with the late derate on the maximum and the early derate
on the minimum. At a 0.1 ns clock transition release 3.0's views give
2.471 and 0.962 ns in the slow view and 1.014 and 0.398 ns in the fast view
for ``clk``, and 0.862 and 0.774 ns and 0.373 and 0.335 ns for ``cfg_clk``.
Release 2.0's gave 1.803 and 0.970 ns and 0.728 and 0.404 ns for ``clk``. The
maximum of ``clk`` now comes from the late SRAM capture registers and the
minimum from the SRAM clock pins, which lead their capture registers by
design, so the block should be balanced to the reference above and to
neither of them.

The hand-off SDC gives each budget with its reference pin
(``-reference_pin``), so that a session with the netlist and SPEF of the
block times the ports as they were signed off. The SDC is written in
OpenSTA, the timer of the sign-off command, with one corner in a session,
on the views' netlist and the grade's sign-off parasitics. In each session
the sign-off command's budget helper picks the register nearest the mean
arrival at that corner, and the budgets of that corner are aimed at its
arrival. One pin must serve both corners, so the reference pin is the
register whose distance from the two picks is the same at both corners, and
every delay of its clock carries that distance (late arrivals for ``-max``,
early ones for ``-min``, added to input delays and taken from output
delays). The pins of release 3.0 are the same in all four of its SDC files.
They are listed below with release 2.0's, with their arrivals in the
sign-off command's extraction and the offsets.

======= =========== ============================================== ========== ========== ============= ============
Release Clock       Reference pin                                  Slow (ns)  Fast (ns)  Early offset  Late offset
======= =========== ============================================== ========== ========== ============= ============
3.0     ``clk``     ``u_quantizer.store[4][27]$_DFFE_PP_/CLK``     1.616      0.716      -0.0121       -0.0134
3.0     ``cfg_clk`` ``u_cfg_port.payload_wdata[15]$_DFFE_PP_/CLK`` 0.811      0.420      -0.0002       -0.0002
2.0     ``clk``     ``u_regs.coef_word[12][31]$_DFF_PN0_/CLK``      1.633      0.720      -0.0119       -0.0132
2.0     ``cfg_clk`` ``u_cfg_port.payload_wdata[28]$_DFFE_PP_/CLK``  1.079      0.457      -0.0017       -0.0019
======= =========== ============================================== ========== ========== ============= ============

Release 3.0's ``clk`` pin lies about 13 ps after the helper's picks, and its
distance from them agrees between the corners within 0.1 ps. The helper in
the SDC's sessions picked ``u_compressor.u_datapath.line_i[18][13]`` (slow)
and ``u_compressor.u_datapath.stage1_carry_i[0][12]`` (fast), where the
sign-off runs had picked ``u_compressor.u_datapath.line_i[3][0]`` and
``u_fft.pair_sum_q[0][15]``. Without the layout database the helper counts
the 19 SRAM clock pins into the mean, which the sign-off run leaves out, so
the mean ``clk`` arrival in the SDC's sessions is 0.67 ps lower at the slow
corner and 0.28 ps lower at the fast corner.

Loaded alone with the netlist, the grade's sign-off parasitics and one
corner's libraries, each hand-off SDC of release 3.0 gives the worst port
slack of every port group within 0.76 ps of its grade's sign-off run at the
slow corner and within 0.27 ps at the fast corner, in both modes (the views
check of section 7.4). Release 2.0's SDC came within 1.38 and 0.40 ps, and
release 1.0's within 1.24 ps, with the reference pins ``u_echo.record[1][2][7]``
(``clk``, 1.859 and 0.813 ns) and ``u_cfg_port.u_ack_sync.q`` (``cfg_clk``,
0.773 and 0.414 ns).

3 Port Timing
=============

The functional budgets below count from the reference arrival of the port's
clock. Release 2.0 was signed off with them at the standard grade (run
signoff-07), and release 3.0 at both grades (run signoff-11). Only the
budgets of a quarter of the ``clk`` period depend on the grade, and they are
given as standard, fast. The minimum of 0 on every input means that the
input must not change before that edge.

============== ========================================= =========== ========= ========== =========
Interface      Ports                                     Clock       Input     Output     Minimum
                                                                     max (ns)  max (ns)   (ns)
============== ========================================= =========== ========= ========== =========
formatter      ``adc_valid``, ``adc_sol``, ``adc_i``,    ``clk``     3.1       --         0
               ``adc_q``
downlink       ``dl_ready``                              ``clk``     3.5       --         0
downlink       ``dl_valid``, ``dl_data``                 ``clk``     --        3.5        0
register port  ``cfg_rst_n``, ``cfg_req``, ``cfg_we``,   ``cfg_clk`` 9.0       --         0
               ``cfg_addr``, ``cfg_wdata``
register port  ``cfg_ack``, ``cfg_rdata``, ``cfg_irq``   ``cfg_clk`` --        9.0        0
core static    ``rst_n``, ``test_mode``, ``scan_en``,    ``clk``     1.961,    --         0
               ``scan_in``                                           1.667
scan           ``scan_out[8:0]``                         ``clk``     --        1.961,     0
                                                                               1.667
scan           ``scan_out[9]``                           ``cfg_clk`` --        5.0        0
============== ========================================= =========== ========= ========== =========

The last three rows are a quarter of the clock period. In ``shift`` every port
has a quarter of the 40 ns period, 10 ns, on the clock of its side. Every
input was timed as driven by ``sg13g2_buf_4`` and every output with a load of
20 fF, so a chip net that is weaker or heavier than that needs a buffer near
the pin. ``dl_ready`` is the one input that drives logic before a register
(the output stage's load enables and the FIFO read decision), and every
output comes straight from a register.

Because the clock tree of the block delays the clock to the registers, the
inputs need hold time at the pins. The hold required after the rising edge
at the clock pin is listed below for the worst bit of each group, for
release 3.0 and, beside it, release 2.0. The figures are given by ``make
port-figures`` on both grades of run signoff-11 for release 3.0 and on run
signoff-07 for release 2.0. A timing session at each corner on the run's
final netlist and parasitics with the grade's functional constraints gives
the worst hold or removal slack from every input. Each figure is the port's
arrival in that session, which is the early clock arrival at the reference
pin with the minimum input delay of 0, less that slack and the 50 ps hold
uncertainty. The sessions agree with the sign-off run's reference arrivals
and with every input slack that its timing tables list within 1 ps. Those
tables keep only the worst path of each endpoint, and they list no hold path
from most register port inputs. Hold does not depend on the ``clk`` period,
and both grades gave the same figures. A negative figure means that the
input may change that long before the edge.

============== ========================================= =========== ========== ========== ============
Interface      Inputs                                    Clock       3.0, slow  3.0, fast  Release 2.0
                                                                     (ns)       (ns)       (ns)
============== ========================================= =========== ========== ========== ============
formatter      ``adc_valid``, ``adc_sol``, ``adc_i``,    ``clk``     0.92       0.44       1.06, 0.50
               ``adc_q``
downlink       ``dl_ready``                              ``clk``     0.88       0.44       0.94, 0.44
scan           ``scan_in``                               ``clk``     0.81       0.45       0.87, 0.45
core reset     ``rst_n``, release                        ``clk``     0.59       0.32       0.47, 0.27
register port  ``cfg_req``, ``cfg_we``, ``cfg_addr``,    ``cfg_clk`` -0.66      -0.16      -0.46, -0.14
               ``cfg_wdata``
register port  ``cfg_rst_n``, release                    ``cfg_clk`` -1.77      -0.56      -2.08, -0.70
============== ========================================= =========== ========== ========== ============

In release 3.0 the worst bits are ``adc_i[3]``, ``scan_in[8]`` and
``cfg_addr[0]`` at the slow corner and ``adc_q[11]``, ``scan_in[8]`` and
``cfg_wdata[9]`` at the fast corner. At the slow corner the formatter,
``dl_ready`` and scan inputs need 0.14, 0.06 and 0.06 ns less hold than in
release 2.0, and the core reset 0.12 ns more. The register port inputs may
change 0.66 ns before the edge at the slow corner, where release 2.0
allowed 0.46 ns, because ``cfg_clk`` now reaches its registers 0.267 ns
earlier. Release 1.0 needed 1.37, 1.15, 1.17 and 0.62 ns on the ``clk``
groups at the slow corner.

A chip tree balanced as in section 2.3 supplies this hold, because the chip
registers that drive the inputs are then clocked at the reference arrival
and their clock-to-output delay comes on top.

The register port's crossings between ``clk`` and ``cfg_clk`` are bounded in
the constraints with ``set_max_delay -from`` and ``-to`` a clock, and their
hold is dropped. The timing models carry the register check behind a
crossing bound in place of the bound, so ``rst_n`` carries a setup arc
against ``cfg_clk`` (about +1.40 ns in release 2.0's slow model at a 0.1 ns
transition, and setup and hold arcs of about +1.58 and -1.27 ns in release
1.0's) where the block has only the 20 ns bound. The chip's constraints must
repeat the two crossing bounds of the hand-off SDC for the block's clock
pins, or ``rst_n`` is timed as a synchronous ``cfg_clk`` input.

Each port's wire inside the block is lumped into the model's pin
capacitance. In release 1.0's models, on the long port nets (``scan_in``, the
register port inputs), a chip driver into that lumped load read up to 108 ps
of setup pessimism and 85 ps of hold optimism against the flat block at the
slow corner, so those ports are best judged with a transition at the pin, or
with the netlist and SPEF. With a 0.1 ns transition those models gave every
port slack within 9.3 ps of the flat block at the slow corner and 3.2 ps at
the fast corner. The models carry the block's derates, which the chip's own
derates must not repeat (section 7.2).

4 Power
=======

4.1 Supply pins and the chip grid
---------------------------------

The block has one supply, ``VDD``, and one ground, ``VSS``, with no power
domain. Each is carried by vertical TopMetal1 straps, 2.2 um wide at a
75.6 um pitch, that run across the full height of the block and are its
supply pins (49 for ``VDD`` and 50 for ``VSS``, positions in section 8). The
straps feed Metal5 straps over each SRAM and the Metal1 rails below (Design
Specification, section 10.1).

The chip grid must drop onto every TopMetal1 strap from TopMetal2. The drop
run assumed TopMetal2 straps of each net crossing the block horizontally every
400 um, at y = 220, 620 and 1020 um from the lower edge of the block, and
dropping through TopVia2 onto each TopMetal1 strap of the same net where they
meet.
That gives 147 feed points on ``VDD`` and 150 on ``VSS``, as listed in the
power section of the sign-off configuration (written by
``flow/power_sources.py`` from the routed DEF). A chip grid at a wider pitch
or with fewer feeds must have the drop run again with its own points.

At the workload's 95.64 mW (run signoff-07) the block draws about 80 mA at
1.20 V, an average of 0.54 mA for each ``VDD`` feed point. No TopMetal1
segment carried more than 0.72 mA on ``VDD`` or 0.69 mA on ``VSS`` (run
signoff-07), so no feed point took more than about 1.4 mA, which a single
TopVia2 cut carries at under a fifth of the LEF's DC limit. In release 1.0,
at 115.6 mW, the largest was 0.96 mA (run signoff-03).

4.2 Static drop
---------------

The static drop inside the block is listed below, with ideal sources at
the feed points and the activity of the workload at the typical corner.
Release 2.0's drop was computed in run signoff-07 and release 3.0's at
each grade in run signoff-11, with the 147 and 150 chip-grid feed points of
section 4.1 that the sign-off configuration lists. Release 1.0's runs, on
its layout at 115.6 mW, are given beside them, one of them fed along every
TopMetal1 strap.

============ =========== ============================================== ================== ==================
Release      Run         Feed                                           Drop on ``VDD``    Drop on ``VSS``
============ =========== ============================================== ================== ==================
3.0 fast     signoff-11  the 147 and 150 chip-grid crossings            0.144% (1.72 mV)   0.119% (1.43 mV)
3.0 standard signoff-11  the 147 and 150 chip-grid crossings            0.123% (1.47 mV)   0.102% (1.22 mV)
2.0          signoff-07  the 147 and 150 chip-grid crossings            0.121% (1.45 mV)   0.101% (1.21 mV)
1.0          signoff-03  the 147 and 150 chip-grid crossings            0.155% (1.86 mV)   0.141% (1.69 mV)
1.0          signoff-02  every TopMetal1 strap along its full length    0.103% (1.24 mV)   0.088% (1.05 mV)
============ =========== ============================================== ================== ==================

The specification's limit of 3% per rail covers the chip and the block
together, because their drops add. The block's share is its drop with the
chip-grid feed, 0.121% on ``VDD`` and 0.101% on ``VSS`` in release 2.0 (run
signoff-07), which leaves the chip grid 2.879% on ``VDD`` and 2.899% on
``VSS`` from the supply pads to the TopMetal1 straps. Release 3.0 at the
fast grade draws more, and its share of 0.144% and 0.119% (run signoff-11)
leaves the chip grid 2.856% and 2.881%.

4.3 Current density
-------------------

The grid's currents from run signoff-07 were judged against the DC current
limits of the technology LEF by the project's grid current check (``make
check-em``), which passed all 1,095,270 wire and via items of both
nets. The LEF's limits hold at 105 C, and the slow corner is 125 C. The
ratios below are the worst current of each part of the grid against its
limit, over both nets, with the estimate at 125 C and release 1.0's ratio
at 105 C (run signoff-03).

================================= ================ ================== ==================
Part of the grid                  105 C (LEF)      125 C (estimate)   Release 1.0, 105 C
================================= ================ ================== ==================
Metal1 links into cell pins       0.330            0.66               0.347
Metal1 rails                      0.123            0.25               0.147
Via1 to Via4                      0.029            0.06               0.029
TopMetal1 straps                  0.022            0.04               0.029
TopVia1                           0.021            0.04               0.021
Metal4 links into SRAM pins       0.011            0.02               0.017
Metal5 straps                     0.001            0.003              0.002
================================= ================ ================== ==================

The links into cell and SRAM pins lie outside the grid's own shapes and are
judged at the layer's minimum width. The worst link is a ``VDD`` link into a
cell pin. On release 1.0's layout, the whole run with every strap fed
(signoff-02) gave 0.344 at worst, with no current in TopMetal1.

The estimate at 125 C uses Black's equation, in which the time to failure is
proportional to J\ :sup:`-n` exp(Ea / kT). Holding the lifetime that the LEF's
limits give at 105 C (378.15 K), the allowed density at 125 C (398.15 K) is
the 105 C limit times exp(-(Ea / nk)(1/378.15 K - 1/398.15 K)). With an
activation energy Ea of 0.9 eV and a current exponent n of 2, both assumed
because the kit gives neither, the factor is 0.50. Every ratio then doubles,
and the worst link stands at about 0.66 of its limit, a margin of about 34%.
With 0.7 eV the factor would be 0.58 and the worst link 0.57. The currents
come from the workload's power at the typical corner and were not recomputed
at 125 C.

5 Resets and Register Port
==========================

The two resets and the register port behave as specified in the Hintonia-CHN
Interface Specification. Section 8 there gives the core reset (``rst_n``),
the register port reset (``cfg_rst_n``) and their bypass in test mode, and
section 6 gives the four-phase handshake and the outcome of requests that
meet on one resource. Either reset may be asserted at any time and alone,
because each is released inside the block through its own synchronizer.
``rst_n`` and ``cfg_rst_n`` must each stay low for at least 40 ns, two
``cfg_clk`` periods. No port accepts a transfer while the logic behind it is
in reset.

6 Test
======

The block has full scan in ten chains, from ``scan_in[k]`` to ``scan_out[k]``.
In functional operation ``test_mode`` and ``scan_en`` are held at 0. For scan
shift both are held at 1, which bypasses the reset synchronizers and enables
every clock gate (Interface Specification, section 8.3). ``rst_n`` and
``cfg_rst_n`` then drive the resets directly and must stay high while the
chains shift.

Shift runs at 25 MHz, with ``clk`` and ``cfg_clk`` driven from one tester
waveform (40 ns period, rising at 0 and falling at 20 ns). Chain 9 passes
from ``clk`` flip-flops into ``cfg_clk`` flip-flops with no lockup latch, so
the two clock pins must see the same edge. In ``shift`` the worst hold from
``clk`` to ``cfg_clk`` is 0.41 ns at the fast corner and 1.18 ns at the slow
corner in release 3.0, on the path into the first stage of the acknowledge
synchronizer. Release 2.0 had 0.36 and 0.90 ns, and release 1.0 0.54 and
1.55 ns. The figures are taken from a timing session on the final netlist
and parasitics of the run with the shift constraints (``make
port-figures``), and both grades of run signoff-11 gave the same figures.
``cfg_clk`` must therefore not reach its pin later than ``clk`` by that
much. The margin is larger than release 2.0's because ``cfg_clk`` now
reaches its registers earlier (section 2.3). An earlier ``cfg_clk`` costs
only setup slack, of which ``shift`` has at least 23.6 ns in release 3.0
(run signoff-11, both grades) and had 22.7 ns in release 2.0 (run
signoff-07).

The chains of the placed netlist, traced by the project's scan check, are
listed below with the flip-flop that drives each ``scan_out``.

===== =========== ==================================================================== ===========
Chain Flip-flops  Last flip-flop                                                       Clock
===== =========== ==================================================================== ===========
0     1,268       ``u_polyphase.delay_q[16][0]$_DFFE_PN0P_``                           ``clk``
1     1,268       ``u_polyphase.delay_i[48][0]$_DFFE_PN0P_``                           ``clk``
2     1,268       ``u_fft.pair_diff_q[2][0]$_DFFE_PN0P_``                              ``clk``
3     1,268       ``u_queue.entry[3][25]$_DFFE_PN0P_``                                 ``clk``
4     1,268       ``u_compressor.desc[2]$_DFFE_PN0P_``                                 ``clk``
5     1,267       ``u_compressor.u_datapath.stage1_carry_i[2][0]$_DFF_PN0_``           ``clk``
6     1,267       ``u_compressor.slot_0[32]$_DFF_PN0_``                                ``clk``
7     1,267       ``u_echo.record[2][1][10]$_DFFE_PN0P_``                              ``clk``
8     1,267       ``u_echo.record[5][4][7]$_DFFE_PN0P_``                               ``clk``
9     1,267       ``u_core_reset_cfg_sync.stages[1]$_DFF_PN0_``                        ``cfg_clk``
===== =========== ==================================================================== ===========

Every chain ends on a flip-flop that the core reset clears, so every
``scan_out`` is 0 during a core reset. Chain 9 ends on the second ``cfg_clk``
stage of the core reset's synchronizer, as in release 1.0. The chain ends
above are those of runs signoff-06 and signoff-07, whose stitch may end a
chain only on a flip-flop that ``rst_n`` clears. The first layout of
release 2.0 (run power-03) had ended chain 9 on the register port's reset
synchronizer, which only ``cfg_rst_n`` clears, and the testbench found
``scan_out[9]`` at 1 during a core reset on its final netlist.

The 12,675 flip-flops of release 2.0 each sit on exactly one chain. The 85
``cfg_clk`` flip-flops are the last 85 of chain 9 (positions 1,183 to
1,267), so ``scan_out[9]`` is timed on ``cfg_clk`` and the other nine on
``clk``. A shift simulation of the placed netlist passed through every chain,
with no wrong bit out of 2,568 per chain (the same check). Only shift is
constrained for test. Capture, with ``test_mode`` at 1 and ``scan_en`` at 0,
has no mode of its own in the block's constraints and was not timed.

7 Views
=======

7.1 Files and releases
----------------------

The block is handed over as the views below, written by ``make views`` from
the final layout of one release and checked against it and against the
sign-off runs of that layout (section 7.4). Release 3.0 has one layout, so
its GDS, LEF, netlist, timing models and SPEF serve both grades, and only the
SDC is written for each grade (GRADE is ``standard`` or ``fast``). Release
3.1 keeps that arrangement and adds the spare list, the starting point of
every metal ECO.

================ ==================================== ==========================================================
View             File                                 Contents
================ ==================================== ==========================================================
GDS              ``chn_top.gds``                      the routed block with its filler cells, and the cell and
                                                      SRAM layouts merged
LEF              ``chn_top.lef``                      abstract with the 162 signal pins and the 99 supply straps
                                                      on TopMetal1, obstructions on Metal1 to Metal5 over the
                                                      whole block and on TopMetal1 around the straps, nothing
                                                      on TopMetal2
Liberty, slow    ``chn_top_slow_1p08V_125C.lib``      timing model at slow_1p08V_125C
Liberty, fast    ``chn_top_fast_1p32V_m40C.lib``      timing model at fast_1p32V_m40C, with the SRAMs at the
                                                      kit's fast_1p32V_m55C models
Netlist          ``chn_top.v``                        final Verilog netlist with the scan chains stitched and
                                                      the antenna diodes, without fill cells
SPEF, slow       ``chn_top_slow.spef``                parasitics at the slow corner, maximum RC
SPEF, fast       ``chn_top_fast.spef``                parasitics at the fast corner, minimum RC
SDC, ``func``    ``chn_top_func_GRADE.sdc``           functional constraints of the grade, stand-alone
SDC, ``shift``   ``chn_top_shift_GRADE.sdc``          scan shift constraints, stand-alone, one file for each
                                                      grade
Spare list       ``chn_top_spares.csv``               release 3.1: every spare cell with its cell, cluster,
                                                      place, orientation and pin nets, as committed in
                                                      ``eco/spare_list.csv``
================ ==================================== ==========================================================

The make variable ``VIEWS_RELEASE`` chooses the release, and with it the
layout, the sign-off configuration and its grades, the folders of the
sign-off command's own runs of its parasitics and timing checks on that
layout, one for each grade, and the folder of the views. The current sources
build release 3.3, the default. Earlier releases are built from their own
commits, as listed below.

======= ======= ======== ========================= ================================== ===================
Release Commit  Layout   Sign-off configuration    Timing checks                      Views
======= ======= ======== ========================= ================================== ===================
1.0     0a96083 ``eco``  ``signoff/chn.toml``      ``build/signoff/views-1.0``        ``build/views/1.0``
1.1     0a96083 ``eco1`` ``signoff/chn_eco1.toml`` ``build/signoff/views-1.1``        ``build/views/1.1``
2.0     cc21525 ``eco``  ``signoff/chn.toml``      ``build/signoff/views-2.0``        ``build/views/2.0``
3.0     b079a6c ``eco``  ``signoff/chn.toml``,     ``build/signoff/views-3.0-GRADE``  ``build/views/3.0``
                         each grade
3.1     e117ab3 ``eco``  ``signoff/chn.toml``,     ``build/signoff/views-3.1-GRADE``  ``build/views/3.1``
                         each grade
3.2     79dc084 ``eco``  ``signoff/chn.toml``,     ``build/signoff/views-3.2-GRADE``  ``build/views/3.2``
                         each grade
3.3     current ``eco``  ``signoff/chn.toml``,     ``build/signoff/views-3.3-GRADE``  ``build/views/3.3``
                         each grade
======= ======= ======== ========================= ================================== ===================

At commit 0a96083 the views of release 1.0 are written by ``make views
VIEWS_RELEASE=1.0`` and those of release 1.1 by ``make views
VIEWS_RELEASE=1.1``, in that order, because release 1.1's abstract is
checked against release 1.0's. At commits cc21525, b079a6c and 79dc084
``make views`` writes the views of releases 2.0, 3.0 and 3.2. The current
sources no longer build those layouts, so their entries were dropped.

Releases 2.0, 3.0 and 3.1 are new layouts on release 1.0's outline, so that they
fit the same slot of the chip. Every signal pin is fixed at its release 1.0
place, read from ``flow/pin_places.txt``, which ``flow/pin_places.py`` writes
from release 1.0's routed DEF. Their obstructions differ from release 1.0's,
so their abstracts are checked against that table and not against release
1.0's abstract. Each entry of the table can be changed on make's command
line (``VIEWS_VARIANT_3.1``, ``VIEWS_CONFIG_3.1``, ``VIEWS_GRADES_3.1``,
``VIEWS_SIGNOFF_3.1``, ``VIEWS_REFERENCE_PINS_3.1`` and
``VIEWS_SPARE_LIST_3.1``), and ``VIEWS_DIR`` moves the views.

A sign-off run whose only failures are timing misses has measured every
path, and its parasitics and tables serve the views. ``make views``
therefore keeps such a run, and the views check prints the misses as a
note. A run that fails in any other way is not used.

The hand-off SDC of each mode and grade is written from the project's
constraints with every budget resolved into numbers. It holds the clocks,
uncertainty, derates, case analysis, driving cell and load, each input and
output delay with its reference pin (section 2.3), and the crossing bounds
with their reasons. It sources no file and uses no variable, so it loads in
any OpenSTA-compatible session. The fast grade's functional SDC differs from
the standard grade's only in the ``clk`` period, the crossing bound from
``cfg_clk`` to ``clk`` that equals it, and the two budgets of a quarter of
the period (section 3). The two shift files differ only in their title
line, because shift is the same at both grades. Each is checked against its
own grade's run, so either may be used.

7.2 Timing models
-----------------

Each timing model is measured by OpenSTA, the timer of the sign-off command,
on the views' netlist with its own corner's SPEF and libraries and the
functional constraints without the driving cell, so it holds no shift arcs.
Only one corner is loaded in a session, because with both corners loaded the
fast model takes the slow corner's delays. The model carries setup and hold
at each of the 81 clocked inputs, clock to output at the 77 outputs, and at
``clk`` and ``cfg_clk`` the minimum pulse width, minimum period and the
minimum and maximum clock tree path. ``test_mode`` and ``scan_en`` carry no
arcs, because both are held constant in the functional mode. The slow
model's minimum ``clk`` period is 6.359 ns in release 3.0, below the fast
grade's 6.667 ns, and was 7.192 ns in release 2.0 (layout of run
signoff-07).

Release 3.0 has one pair of models for both grades. They are measured with
the standard grade's functional constraints, and none of their arcs depends
on the ``clk`` period, because every setup, hold and clock-to-output arc
counts from the clock edge and a crossing bound is replaced by the
register's own check. The views check holds both models to the flat block
under each grade's constraints (section 7.4).

Each setup or hold arc is the worst margin over the registers that its port
reaches, counted with the capture clock's latency, and recovery and removal
at the reset synchronizers count as setup and hold. The arcs are tables over
four clock and four input transitions (0.02, 0.1, 0.3 and 0.8 ns). Clock to
output is measured at the same clock transitions and at six loads from 1 to
300 fF, and the clock tree paths and pulse widths at the same clock
transitions. Up to release 2.0's first views the layout tool wrote the
models, but its delay on one a22oi arc of the ``dl_ready`` hold path was
26 ps below the library's table, and the slow model missed the flat block's
``dl_ready`` hold slack by 25.8 ps. OpenSTA's own ``write_timing_model`` is
not used either, because it drops the derates and writes only the late
clock-to-output arcs.

The models carry the sign-off derates of 0.95 early and 1.05 late, on cells
and wires alike. The setup and hold arcs, the clock tree paths and the
pulse widths are measured with them. Every clock-to-output arc is written as
an early group, marked by an ``sdf_cond``, and a late group, both measured
without the derates, so the view scripts scale the early group by 0.95 and
the late group by 1.05. The late arcs of the slow model thus serve setup at
the slow corner and the early arcs of the fast model hold at the fast
corner, and each model's other group serves the other check at its own
corner. The library's ``comment``
states the two factors. Without them the models' clock-to-output read up to
281 ps short of the flat block at the slow corner.

The chip's constraints still add the following:

- the chip's derates on its own cells and wires, held off the block
  instance so that its arcs are not derated twice, for example
  ``set_timing_derate -early 1.0 -cell_delay [get_cells u_chn]`` and
  ``set_timing_derate -late 1.0 -cell_delay [get_cells u_chn]``, where
  ``u_chn`` stands for the instance name;
- the clock uncertainty of ``clk`` and ``cfg_clk``, which the models leave
  out of their setup and hold arcs;
- the two crossing bounds of the hand-off SDC (section 3).

7.3 Parasitics
--------------

The views' SPEF is extracted by the layout tool with rules scaled from the
flow's nominal rules. Capacitance is scaled by the mean spread of the kit's
maximum and minimum decks against its nominal deck, because the extractor
reads the kit's corner decks with several times the flow's wire
capacitance. Wire and via resistance take the kit's corner values from the
SG13G2 Process Specification (Rev. 1.2), sheet resistance from section 2.13
and via resistance from section 2.14, listed below. The database keeps the
via resistance of the flow's RC settings (2 ohm on Via1 to Via4), so the view
scripts set every cut layer to the corner's value before extraction.

================ ============ ============ ============ ==============
Layer            Slow         Target       Fast         Unit
================ ============ ============ ============ ==============
Metal1           0.135        0.110        0.085        ohm per square
Metal2 to Metal5 0.103        0.088        0.073        ohm per square
TopMetal1        0.021        0.018        0.015        ohm per square
TopMetal2        0.0145       0.011        0.0075       ohm per square
Via1 to Via4     20           9            5            ohm per cut
TopVia1          4            2.2          1            ohm per cut
TopVia2          2.2          1.1          0.5          ohm per cut
================ ============ ============ ============ ==============

Neither these figures nor the sign-off extraction include the temperature
coefficients of the metals, 3,400 to 3,800 ppm/K in section 2.13 of the
specification.

The sign-off command extracts once, with the flow's rules at their target
wire resistance and the kit's maximum via resistance, and scales only
capacitance to each corner. Its resistance is therefore the same at both
corners. Each wire or via part of a net is scaled from the sign-off value by
a known factor in the views, so a net's ratio of resistance to sign-off's
lies between the smallest and the largest factor of Metal1 to Metal5 and
Via1 to Via4 (1.000 to 1.227 at the slow corner, 0.250 to 0.830 at the fast
corner). The views check holds the total and each of the 100 longest nets to
that band, with 5% and 10% beyond it for the extractors' own geometry, and
holds capacitance within 3% in total and 12% on each of those nets. The
figures against the sign-off extraction of the same layout are listed
below, for release 1.0 before and after the kit's resistances were applied,
for release 2.0 on the layout of run signoff-07, and for release 3.0 against
runs views-3.0-standard and views-3.0-fast on its final layout, whose
extractions gave the same figures.

================= ================================ ============== ============== ============== ==============
Corner            Figure, views over sign-off      Release 1.0,   Release 1.0,   Release 2.0    Release 3.0
                                                   before         after
================= ================================ ============== ============== ============== ==============
slow_1p08V_125C   total capacitance                1.013          1.013          1.016          1.016
slow_1p08V_125C   total resistance                 0.260          1.021          1.020          1.020
slow_1p08V_125C   resistance, 100 longest nets     0.435 to 1.037 1.047 to 1.145 1.043 to 1.140 1.038 to 1.124
slow_1p08V_125C   capacitance, 100 longest nets    0.968 to 1.097 0.968 to 1.097 0.951 to 1.014 0.957 to 1.044
fast_1p32V_m40C   total capacitance                1.016          1.016          1.018          1.019
fast_1p32V_m40C   total resistance                 0.203          0.334          0.331          0.331
fast_1p32V_m40C   resistance, 100 longest nets     0.316 to 0.706 0.426 to 0.747 0.416 to 0.732 0.399 to 0.678
fast_1p32V_m40C   capacitance, 100 longest nets    0.970 to 1.100 0.970 to 1.100 0.953 to 1.017 0.959 to 1.047
================= ================================ ============== ============== ============== ==============

The total capacitance at the slow corner is 1,293.0 pF against 1,273.0 pF
in the sign-off extraction in release 3.0, and was 1,287.6 against
1,267.9 pF in release 2.0 and 1,360.0 against 1,342.1 pF in release 1.0.
In release 1.0 the register port outputs read up to
10% more capacitance than the sign-off extraction, because the layout
tool's extractor finds more coupling on them (18 against 7 fF on
``cfg_rdata[28]``) while their ground capacitance agrees within 4%. The
views' SPEF suits chip-level timing at the block's corners, but a
chip-level sign-off should extract the block again, as the sign-off run
did.

7.4 Checks
----------

The views check (``flow/views_check.py``) compares each view with the
layout and with the sign-off run of each grade, and fails on any line that
it cannot read, on a timing table without its end record, and on a run of
another grade, layout or constraints file or with a failure other than a
timing miss. Its items are listed below.

======================= =========================================================================
Item                    Compared
======================= =========================================================================
gds                     the GDS against the layout's, top cell and box within the die
lef                     every pin shape, edge and layer against the DEF, obstructions, TopMetal2
lef_gds                 every LEF pin shape against the GDS pin boxes and labels
lef_release             release 2.0 and later: every signal pin's name, direction, layer and
                        shape against release 1.0's pin places, no other signal pin, and the
                        size against that table's die
netlist                 ports and instances against the DEF
spares                  release 3.1 and later: the spare list's count, names, cells, clusters
                        and places against the DEF's spare instances, and each listed cell at
                        its place and orientation in the GDS
spef                    nets and sections at each corner, slow capacitance above fast
parasitics_CORNER       total and longest nets' capacitance and resistance against each grade's
                        sign-off extraction (section 7.3)
sdc_text                no ``source``, variable or path of this machine in any SDC
sdc_MODE_GRADE_CORNER   worst port slack of each group against the grade's sign-off run, within
                        2 ps
liberty_CORNER          pins, directions and the arcs of every clocked port
model_CORNER_GRADE      each port slack of the model under the grade's functional SDC, with the
                        chip's derates held off the block as in section 7.2, against the flat
                        block, within 15 ps
======================= =========================================================================

``make views-check-bad`` plants four faults, and a fifth in release 3.1,
each in a copy, and passes only if the item named against it fails. They
are listed below.

========================================================================= ===================
Planted fault                                                             Item that fails
========================================================================= ===================
setup arc of ``adc_valid`` 0.1 ns longer in the slow model                ``model_slow_GRADE``
``cfg_req`` moved 2 um in the LEF                                         ``lef_gds``
slow SPEF extracted with 2 ohm on Via1 to Via4                            ``parasitics_slow``
``cfg_req`` moved 2 um in the LEF, against release 1.0's pin places       ``lef_release``
the spare list without its last spare flip-flop (``spare_c84_flop_1``)    ``spares``
========================================================================= ===================

On release 1.0 the views check passed all 16 items, and each planted fault
failed its item (the planted vias at 0.257 of the sign-off resistance). The
release 1.1 settings were tried on release 1.0's layout and sign-off run,
where all 17 items passed and all four planted faults failed.

On the final layout of release 2.0 (run signoff-07, routed DEF checksum
e8f6c19429ccf5cb) the views check passed all 17 items and failed none, and
each planted fault failed its item (the planted vias at 0.251 of the
sign-off resistance, the planted ``adc_valid`` arc 100.0 ps off the flat
block). Both models gave every one of the 316 port slacks within 0.05 ps of
the flat block. That agreement holds at the check's 0.1 ns transition and
20 fF load, which are points of the models' tables, and was not measured
between them. The stand-alone SDC gave every port group's worst slack
within 1.38 ps of sign-off at the slow corner and 0.40 ps at the fast
corner.

Two earlier layouts of release 2.0 failed an item. On the layout of run
power-03, ``model_slow`` missed the ``dl_ready`` hold by 25.8 ps before the
models were measured in OpenSTA (section 7.2). On the layout of run
signoff-06, ``sdc_func_slow`` and ``sdc_shift_slow`` missed one port group's
worst slack by 5.15 ps, when the SDC's budgets still counted from the mean
arrival, measured in the layout tool with both corners loaded.

Release 3.0's views were written by ``make views`` at commit 950d1be from
the final layout of commit 2ba1b84, which that commit builds unchanged
(routed DEF checksum 744a806ef11aeab5), and checked against runs
views-3.0-standard and views-3.0-fast on that layout. Both runs passed their
parasitics and slack checks. The views check passed all 23 items and failed
none. Every SDC gave each port group's worst slack within 0.76 ps of its
grade's run at the slow corner and 0.27 ps at the fast corner, and both
models gave every one of the 316 port slacks within 0.05 ps of the flat
block under both grades' constraints. ``make views-check-bad`` then failed
each planted fault on its item, the model's arc 100.0 ps off the flat block
at both grades, the moved ``cfg_req`` on ``lef_gds`` and ``lef_release``,
and the planted vias at 0.251 of the standard grade's sign-off resistance.
The checksums of release 3.0's views are listed below.

================ ==================================== ==========================
View             File                                 SHA-256 (first 16 digits)
================ ==================================== ==========================
GDS              ``chn_top.gds``                      902b9137246b4d04
LEF              ``chn_top.lef``                      2dbf7be3ee0651bb
Netlist          ``chn_top.v``                        49fa3a4588c6eb73
Liberty, slow    ``chn_top_slow_1p08V_125C.lib``      13fd92d7119c4d12
Liberty, fast    ``chn_top_fast_1p32V_m40C.lib``      eea77111e7a2222f
SPEF, slow       ``chn_top_slow.spef``                6766f41f7243d421
SPEF, fast       ``chn_top_fast.spef``                62af4e730c98727a
SDC, ``func``    ``chn_top_func_standard.sdc``        735fce978b332fe6
SDC, ``func``    ``chn_top_func_fast.sdc``            fe83aed00f39d9b7
SDC, ``shift``   ``chn_top_shift_standard.sdc``       93ae226e64b924d2
SDC, ``shift``   ``chn_top_shift_fast.sdc``           e536ea47399b631c
================ ==================================== ==========================

The views of release 3.0 were written once, so their checksums were not
repeated. Run signoff-11 checked a GDS written from the same layout in
another build, whose checksum differs from the views' GDS because the
structure dates differ. KLayout's layout comparison (``strmcmp``) found the
two GDS files equal, and the views' GDS different from the ``base``
variant's. On that GDS run signoff-11 passed DRC with the kit's main and
extra rules, 862 rules in all, at the standard grade, and LVS at both
grades. The density rules were not run, and the SRAMs were checked only at
their boundaries. The checksums of release 2.0's views, written from the
final layout of run signoff-07, are listed below.

================ ==================================== ==========================
View             File                                 SHA-256 (first 16 digits)
================ ==================================== ==========================
GDS              ``chn_top.gds``                      7fd69062acec7912
LEF              ``chn_top.lef``                      222778b565dc0744
Netlist          ``chn_top.v``                        65978108dbb9940b
Liberty, slow    ``chn_top_slow_1p08V_125C.lib``      1a6e503032634358
Liberty, fast    ``chn_top_fast_1p32V_m40C.lib``      6cbb9f9254d8bbbd
SPEF, slow       ``chn_top_slow.spef``                7cd999837b8cfa23
SPEF, fast       ``chn_top_fast.spef``                4bdb1be8ed1af2d1
SDC, ``func``    ``chn_top_func.sdc``                 1330dd757587c2b6
SDC, ``shift``   ``chn_top_shift.sdc``                00007c7b5e20e227
================ ==================================== ==========================

A second ``make views`` on the layout of run signoff-08 gave the same
checksum for every view but the GDS, whose structure dates differ.
KLayout's layout comparison found the two GDS files equal, and the ``base``
variant's GDS different from both.

DRC on release 2.0's GDS ran the kit's main rules in run signoff-07. The
kit's extra rules, which a release run leaves out at this size, passed in a
DRC check of their own on the same layout (run signoff-07, section 6). The
density rules were not run, and the SRAMs were checked only at their
boundaries. Release 1.0's GDS also passed the extra rules (run signoff-03).

Release 3.1's views were written by ``make views`` at commit 65d0ca7 from
the layout of commit 1fb2a5b (routed DEF checksum 563bb0bea2e3b8ec), which
is not signed off, and checked against runs views-3.1-standard and
views-3.1-fast on that layout. Both runs passed their parasitics and slack
checks, with setup slack of +1.276 ns at the standard grade and +0.100 ns at
the fast grade and hold slack of +0.121 ns. The views check passed all 24
items, among them the spare list's 2,048 cells in 85 clusters. Every SDC
gave each port group's worst slack within 1.02 ps of its grade's run at the
slow corner and 0.16 ps at the fast corner, and both models gave every one
of the 316 port slacks within 0.05 ps of the flat block under both grades'
constraints. ``make views-check-bad`` then failed each of the five planted
faults on its item. The views' checksums are not listed, because the layout
will change before the release. A second ``make views`` at commit 1cf917a, on
release 3.1's layout (routed DEF bbd3fdc125636eab), passed all 24 items,
with every SDC within 0.86 ps of sign-off and every model within 0.05 ps of
the flat block. The planted faults were not run again on that layout.

Release 3.2's views were written by ``make views`` at commit 79dc084 on
release 3.2's layout (routed DEF 5e3c3cd935de6a4b) and checked against runs
views-3.2-standard and views-3.2-fast, which passed their parasitics and
slack checks. The views check passed 22 of its 24 items, every SDC within
0.70 ps of sign-off and every model within 0.05 ps of the flat block. It
failed both parasitics items, whose figures outside their tolerance (ten at
the slow corner, five at the fast corner) all belong to five of the
``cfg_clk`` spine nets that carry the double-width rule. There the views' extraction
gives 16 to 22% more capacitance and, at the slow corner, 20 to 31% less
resistance than the sign-off command's SPEF, whose resistance for these
nets is that of default-width wire of their length (1,328.7 ohm for the
1,465 um entry net, against 1,403.6 ohm for a default-width net of
1,458 um). The handed SPEF therefore follows the rule's width, and the
timing models' ``cfg_clk`` insertion comes from it. The planted faults were
not run again on this layout.

Release 3.3's views were written by ``make views`` at commit 5088ddb on
release 3.3's layout (routed DEF 2f45cddfaf77b8dc) and checked against runs
views-3.3-standard and views-3.3-fast, which passed their parasitics and
slack checks. The views check passed 22 of its 24 items, every SDC within
0.79 ps of sign-off and every model within 0.05 ps of the flat block. It
failed both parasitics items, on the three ``cfg_clk`` spine nets with the
double-width rule alone (six figures at the slow corner, three at the fast
corner): the views' extraction gives 19 to 21% more capacitance and, at the
slow corner, 25 to 31% less resistance than the sign-off command's SPEF,
whose resistance for these nets is again that of default-width wire. The
planted faults were not run on this layout, because their target needs a
views check that passed.

Each model is written in a session with only its own corner loaded (section
7.2). In these views the clock-to-output of ``dl_valid`` at a 0.1 ns clock
transition and 20 fF is 0.883 ns early and 0.976 ns late in the fast model,
against 2.150 and 2.376 ns in the slow model.

8 Spare Cells
=============

Release 3.1 carries 85 clusters of spare cells in its base layers (Design
Specification, section 10.4), so that a functional fix can be made in
Metal1 and above. The spare list ``eco/spare_list.csv`` is generated from
the routed DEF by ``make spare-list`` and is the start of every metal ECO.
It holds one line for each of the 2,048 spare cells, as listed below, and
CI writes it again from its own layout and fails when it differs
(``make check-spare-list``).

=============== ==============================================================
Column          Content
=============== ==============================================================
``instance``    ``spare_cNN_KIND_K``, cluster NN (00 to 84) and the cell's kind
``cell``        the library cell
``cluster``     ``spare_cNN``
``x_um, y_um``  lower-left corner of the cell, in um
``orient``      the cell's orientation
``pins``        each pin with its net, or ``open``
=============== ==============================================================

Every gate, delay cell, buffer and diode input is tied to one of its
cluster's tie nets (``spare_cNN_low_K``) and every output is open. A fix
takes a spare into use by moving the input from its tie net to the signal
and connecting the output. The spare flip-flops already hang on the
free-running ``clk`` tree (the south-east ones also on ``cfg_clk``) with
their domain's reset and ``scan_en``, and sit in the scan chains, so a fix
that uses one rewires only ``D`` and ``Q``'s functional loads. A fix may
rename such a flip-flop to the register's name.

The register version is 0x02, and each of its eight bits is driven by one
of two kept tie cells, ``u_regs.u_version.gen_bit[k].u_tie_high`` and
``.u_tie_low``. A version change moves a bit's Metal1 wire and via from one
tie output to the other, with no cell added.

A metal ECO must leave every base layer as released: no cell, diode,
buffer or fill cell added, removed, resized or moved. Its sign-off
configuration then holds the base layers frozen against release 3.1's
routed DEF (SHA-256 bbd3fdc125636eab, first 16 digits). Antennas on ECO nets
are repaired with the cluster's diodes and by moving long runs to higher
layers, and hold with the cluster's delay cells.

9 Pins
======

.. include:: pins.rst
