..
   ============================================================================
   signoff-04.rst  Release 1.0 sign-off run and hand-off views
   ============================================================================

===========================
Run signoff-04: Release 1.0
===========================

1 Run
=====

``make signoff views JOBS=8 SIGNOFF_ARGS=--release`` was run as one command
in a fresh clone of commit ebd03ac, with an empty build folder, beside the
locked limits, so that the sign-off command compared them. The commit holds
the frozen RTL, the fixed outline, the testbench with the new runs and
checks, and the hand-off view scripts. The layout flow ran at its pinned four
threads and the sign-off command at eight jobs. The command took 43.9
minutes in all (22:47 to 23:31 UTC), with a peak of 10.5 GB, and rebuilt the
routed DEF with the checksum 4a57944d48180a27, the layout of runs route-01 to
signoff-03.

A first attempt with ``--record --release`` stopped before the sign-off run,
because the command compares a release with the committed record and writes
no record in the same run. The record of run signoff-02 was kept for the
comparison, and ``--record`` ran in signoff-03.

2 Result
========

The run gave SIGNOFF PASS with the release bars. Some lines of the report
follow.

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  bench        16 of 16 items passed, 76 s
   PASS  coverage     3 of 3 items passed, 257 s
   PASS  slack        42 of 42 items passed, 358 s
   PASS  gatesim      24 of 24 items passed, 1165 s
   PASS  routing      6 of 6 items passed, 1271 s
   PASS  lvs          11 of 11 items passed, 1394 s
   PASS  mutants      2 of 2 items passed, 1549 s
   PASS  ir           2 of 2 items passed, 1639 s
   PASS  drc          3 of 3 items passed, 1699 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS chn: 30 passed; not applicable: frozen, rebuilt, levels, faults

The timing figures equal those of run signoff-03 to the picosecond: setup
+0.080 ns and hold +0.423 ns at slow_1p08V_125C, setup +2.840 ns and hold
+0.122 ns at fast_1p32V_m40C in ``func``, and setup +22.778 ns in
``shift``. The drop is 0.155% on ``VDD`` and 0.141% on ``VSS`` with the
chip-grid feed, and the grid current check passed on the run's own current
files (1,098,512 items, worst 0.347 of the LEF limit). The figures that the
new testbench moved are listed below.

================================= ===================== =====================
Figure                            signoff-03            signoff-04
================================= ===================== =====================
testbench runs                    11                    12
gate-level runs                   22                    24
coverage, lines                   99.60%                99.87%
coverage, branches                99.34%                99.78%
mutants, all                      27 of 30              28 of 30
mutants, control                  19 of 20              19 of 20
================================= ===================== =====================

The release bars leave out the kit's extra DRC rules on a block of this size.
They were run in signoff-03 on the same GDS content (section 4 of that
record).

3 Views
=======

``make views`` wrote the views from this layout and checked them, 14 of 14
items. Their checksums are listed below. A second build of the views from
the same layout, in the working checkout, gave the same checksums for all
but the GDS, which carries the time it was written.

====================================== ===================================
View                                   SHA-256, first 16 digits
====================================== ===================================
``chn_top.gds``                        35dcb32960e405c6
``chn_top.lef``                        e7e24facd0682c83
``chn_top.v``                          2300dcd31cb1e37f
``chn_top_slow_1p08V_125C.lib``        d4d3070ce71d4532
``chn_top_fast_1p32V_m40C.lib``        53ab9371a53537a0
``chn_top_slow.spef``                  0b26fcab4662d4b3
``chn_top_fast.spef``                  b38355a92ebeec52
``chn_top_func.sdc``                   6dfa437176e55582
``chn_top_shift.sdc``                  7e9eb82b26cddc17
====================================== ===================================

Some lines of the views check follow.

::

   PASS  lef_gds         261 LEF pin shapes equal the GDS pin boxes on Metal2 10/2, Metal3 30/2,
                         TopMetal1 126/2, 164 labels each on its own pin, every pin labelled
   PASS  sdc_text        func 36 commands, shift 24 commands, no source, variable or machine path
   PASS  sdc_func_slow   16 group slacks within 1.24 ps of sign-off (tolerance 2.0 ps)
   PASS  sdc_func_fast   16 group slacks within 0.99 ps of sign-off (tolerance 2.0 ps)
   PASS  model_slow      316 port slacks within 9.3 ps of the flat block (tolerance 15.0 ps);
                         crossing bound left out of the model: rst_n to cfg_clk
   PASS  model_fast      316 port slacks within 3.1 ps of the flat block (tolerance 15.0 ps)
   14 passed, 0 failed

``make views-check-bad`` then planted a 0.1 ns longer setup arc on
``adc_valid`` in a copy of the slow model, and a 2 um shift of ``cfg_req`` in
a copy of the LEF. Both checks failed, as they must:

::

   FAIL  model_slow  adc_valid setup: the model's slack differs from the block's by -99.7 ps,
                     more than 15.0 ps
   FAIL  lef_gds  1 LEF pin shapes have no GDS pin box, first cfg_req on Metal2 at
                  [3491.98, 0.0, 3492.18, 0.72]

The layout picture of the README was drawn again from this layout
(``make runs/layout.png``) and came out byte for byte equal to the committed
one. ``check-slice`` passed on this layout with 8,298 of 8,298 slice
registers on their sites.

4 Not Run
=========

The kit's extra DRC rules were left out by the release bars (run in
signoff-03), and its density rules were not run. The SRAMs are checked only
at their boundaries. The figures that rest on the SRAMs' timing models are
taken as the kit gives them.
