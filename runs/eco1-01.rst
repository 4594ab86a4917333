..
   ============================================================================
   eco1-01.rst  SET_FREE functional ECO and release 1.1
   ============================================================================

=================================================
Run eco1-01: SET_FREE Functional ECO, Release 1.1
=================================================

1 Change
========

Register version 0x02 adds STATUS bit 6, SET_FREE, which is set when a bit
of ``SETS_BUSY`` falls, and enables it onto ``cfg_irq`` through
``IRQ_ENABLE`` bit 6 (Interface Specification, section 7.3). The RTL patch
(``eco/chn_eco1.patch``) adds two flip-flops that hold ``SETS_BUSY`` from the
cycle before, one STATUS bit and one ``IRQ_ENABLE`` bit, and changes the ID
constant. It is made as a functional ECO on release 1.0's routed database,
so ``rtl/`` and the flow stay as they are and ``make signoff`` still rebuilds
release 1.0 bit for bit (section 6).

2 ECO Stage
===========

``flow/eco_cones.py`` compares the synthesized netlists of release 1.0 and
of the patched RTL, which synthesis restructures throughout (about 32,000
lines differ once gate names are set aside), so the cones are compared by
function: both netlists are simulated on the same 65,536 random words at
every register, port and macro, and a register whose next state differs is
changed. The result is the expected one. Synthesis of the patched RTL gives
108,349 cells, against release 1.0's 108,406.

==================================== ======
Item                                 Count
==================================== ======
registers added                      4
registers with a changed next state  4 (``acc_rdata[0]``, ``[1]``, ``[6]``, ``irq_level``)
gates of their cones brought in      173
released nets that the cones reuse   58
==================================== ======

``flow/eco1.tcl`` then works on the ``eco`` variant's ``6_final.odb`` as the
flow variant ``eco1``, and saves a database after the cones, the scan, the
placement and the routing. The figures below are those of the final script.

* Cones. The 173 gates and four flip-flops are created, the changed
  registers take their new next state, and the 108 gates that the old cones
  leave without a load are removed (``eco1_removed.txt`` in the reports).
* Clock, reset and scan enable. Each added flip-flop takes the nearest leaf
  net of its tree that has a load to spare, because the Liberty fanout limit
  of 8 holds on the trees too.
* Scan. The four flip-flops become scan flip-flops and go into the nearest
  chains that stay within three of the shortest, as the floorplan check
  asks: two into chain 2 and two into chain 3, which hold 1,269 each. The
  other chains keep 1,266 and 1,267.
* Placement. New cells start at the mean of the cells they connect to and
  are legalized with every released cell locked. A new gate reads a register
  or released net from the nearest net of its buffer tree with a load to
  spare (26 inputs). Released nets with under 1.5 ns of setup slack, or with
  no fanout to spare, feed the new cells through a buffer beside their
  driver, one for each eight new loads (57 buffers on 55 of the 184 released
  nets that the new cells read; two released loads of full nets moved behind
  them).
* Routing. Only the 520 nets that gained or lost a pin lose their wires,
  and the router draws them again. No repair was needed, because the read
  paths came out above their target (section 3). Fill cells kept their
  names and places except under the new cells.

The stage takes about one minute on a routed database of 108,000 cells.

3 Timing
========

The register read path was release 1.0's thinnest (+0.080 ns at the slow
corner) and runs through the decode logic that the new cones read. The
trials below were run on the same released database, each judged by the
sign-off command's timing checks on the result. They decided the script.

======= =============================================== =============== ================ =====================================
Trial   ECO script                                      Read paths,     Sign-off         Outcome
                                                        flow (ns)       setup (ns)
======= =============================================== =============== ================ =====================================
1       cones only, then the flow's repair              -0.002; +0.595  not run          193 buffers and 23 hold buffers,
                                                        after repair                     some on SRAM inputs far from the ECO
2       taps on the nearest buffer-tree net, repair     +0.222 before   +0.065           19 released cells resized, 5 of them
        aimed at release 1.0's worst slack              repair          (acc_rdata[6])   moved: frozen placement fails
3       placement refined, repair limited to the read   +0.301; +0.633  +0.056           a released inverter drives 12 new
        paths' cones                                    after repair    (acc_rdata[16])  loads 180 um away
4       buffer ahead of every released net read (180)   +0.748          not run          180 buffers for a 173-gate change
5       buffer ahead of nets under 1.5 ns only (49)     +0.706          +0.195           fanout 14 on a decode net, 12 on the
                                                                                         clock leaf of the new flip-flops
6       as 5, leaf nets and buffers within fanout 8,    +0.704          +0.192           every check of the configuration
        chains balanced                                                                  passes
======= =============================================== =============== ================ =====================================

The flow's extraction reads the read paths 0.52 to 0.58 ns above the
sign-off command (release 1.0: +0.603 against +0.080 ns), so the script
aims at 0.1 ns above release 1.0's flow slack there (+0.703 ns) and repairs
only its own cells if a path ends below that. The layout tool ignored
``set_timing_derate`` in these sessions (the same slack with and without a
5% derate), so the margin was set from the measured offset instead.

The worst paths of release 1.0 and release 1.1 at each corner, from the
sign-off runs, are listed below.

================================ ============================= ================= =================
Check and corner                 Path of release 1.1           Release 1.0 (ns)  Release 1.1 (ns)
================================ ============================= ================= =================
setup, ``func``, slow            ``acc_addr[1]`` to            +0.080            +0.192
                                 ``acc_rdata[8]``
hold, ``func``, slow             ``u_quantizer.store`` to      +0.423            +0.423
                                 an echo record's ``SCD``
setup, ``func``, fast            ``dl_ready`` to the output    +2.840            +2.840
                                 read pointer
hold, ``func``, fast             ``store_wdata[29]`` to the    +0.122            +0.122
                                 replica store's ``A_DIN``
setup, ``shift``, slow           ``rst_n`` to ``port_state``   +23.975           +23.974
recovery, ``shift``, slow        ``rst_n`` to an echo capture  +22.778           +22.783
hold, ``shift``, fast            as ``func``                   +0.122            +0.122
================================ ============================= ================= =================

The worst path of release 1.0 ran from ``acc_addr[2]`` into ``acc_rdata[8]``.
The ECO removed the old cones of bits 0, 1 and 6, which loaded the same
address decode, and put its own loads behind buffers, so that path gained
0.11 ns. The changed registers' own paths are listed below at the slow
corner.

======================= ================= ================= =========================================
Register (``D``)        Release 1.0 (ns)  Release 1.1 (ns)  Worst start point in release 1.1
======================= ================= ================= =========================================
``acc_rdata[0]``        +1.502            +0.794            ``acc_addr[1]``
``acc_rdata[1]``        +1.829            +0.660            ``acc_addr[1]``
``acc_rdata[6]``        +0.962            +1.293            ``acc_addr[4]``
``irq_level``           +5.892            +5.791            ``status[1]``
``status[6]``           --                +2.709            ``u_compressor.active``
``sets_busy_last[0]``   --                +3.082            ``u_compressor.active``
``sets_busy_last[1]``   --                +3.753            ``u_compressor.active``
``irq_enable[6]``       --                +4.057            ``acc_addr[7]``
======================= ================= ================= =========================================

Hold on the new paths is at least +0.29 ns at the fast corner
(``acc_rdata[0]``), against +0.122 ns for the block.

4 Sign-off
==========

The ECO was signed off in a clone of commit d8dc419 beside the locked
limits, in three steps.

1. ``make signoff-eco1 JOBS=8 SIGNOFF_ARGS=--record`` from an empty build
   folder rebuilt release 1.0 (routed DEF 4a57944d48180a27), the patched
   copy, its synthesis, the cones and the ECO layout (routed DEF
   f9235ca25488535c, the same as in the working build), and passed every own
   check on the ECO layout. Its sign-off run was stopped by the machine's
   memory limit during the kit's extra DRC rules, with a second whole
   sign-off run (signoff-05) beside it, after 22 checks had passed.
2. ``signoff run signoff/chn_eco1.toml --record`` on the checks that give
   the record's figures wrote the ``chn_eco1`` rows of ``runs/signoff.csv``
   (830 s), committed as bf922a8.
3. The clone was brought to bf922a8, which changes only that record and a
   comment of the configuration, and ``make signoff-eco1 JOBS=8
   SIGNOFF_ARGS=--release`` ran alone on its build folder: 2,541 s, with the
   own checks and the grid current check.

The third run gave SIGNOFF PASS with the release bars. Some lines of the
report follow.

::

   PASS  lock         1 of 1 items passed, 0 s
   PASS  bench        16 of 16 items passed, 119 s
   PASS  slack        42 of 42 items passed, 325 s
   PASS  coverage     3 of 3 items passed, 437 s
   PASS  frozen       7 of 7 items passed, 676 s
           note: placement: frozen.except allows 108 changes
           note: clock_tree: frozen.except allows 4 changes
   PASS  gatesim      24 of 24 items passed, 1467 s
   PASS  lvs          11 of 11 items passed, 1501 s
   PASS  routing      6 of 6 items passed, 1574 s
   PASS  drc          3 of 3 items passed, 1675 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  ir           2 of 2 items passed, 1753 s
   PASS  mutants      2 of 2 items passed, 1820 s
   PASS  rtl          7 of 7 items passed, 2223 s
   PASS  goals        12 of 12 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS chn_eco1: 31 passed; not applicable: rebuilt, levels, faults

The frozen figures and the ECO's goals are listed below. The goals follow
from the patch: four flip-flops and 173 gates at least, and at most one
buffer for each eight new loads on the 184 released nets that the new cells
read; at most the 108 gates of the old cones with a margin; no released
cell moved or resized; and the 520 nets that gain or lose a pin with the
neighbours whose wires the router moves with them.

================= ======= ============
Figure            Value   Goal
================= ======= ============
cells_added       234     177 to 377
cells_removed     108     at most 120
cells_moved       0       0
cells_resized     0       0
nets_rerouted     749     at most 900
================= ======= ============

The other figures equal release 1.0's within the record's 2%: drop 0.155%
(VDD) and 0.141% (VSS), power 115.6 mW, port skew 0.287 ns, coverage 99.87%
of lines and 99.78% of branches, mutants 28 of 30 and 19 of 20 in control
logic, with the three survivors of release 1.0. The grid current check read
the run's current files: 1,099,417 items, worst 0.347 of the LEF limit.

The own checks on the ECO layout passed: floorplan and scan targets (chain
lengths 1,267, 1,267, 1,269, 1,269, 1,267, 1,267, 1,267, 1,267, 1,266 and
1,266), scan shift through every chain (12,672 flip-flops), four-state reset
of the patched RTL, its synthesis and the layout netlist with ID version
0x02, slice placement (8,298 of 8,298), the clock tree at both corners
(fanout at most 8) and the equivalence of the ECO layout's netlist with the
patched RTL (141 s). The four-state check failed as it should on the first
try, when it still expected version 0x01.

5 Views
=======

After the sign-off run, ``make views`` and ``make views VIEWS_RELEASE=1.1``
wrote and checked the views of both releases in the same build folder (16
and 17 items passed, 3,752 s for both with their own timing runs). Release
1.1's LEF is byte for byte release 1.0's, and the release check found its
164 pins, 261 pin shapes and 303 obstruction rectangles equal. Some lines of
release 1.1's check follow.

::

   PASS  netlist          162 ports equal the DEF's signal pins, 122772 instances equal the DEF's
                          without sg13g2_fill_1, sg13g2_fill_2, sg13g2_fill_4, sg13g2_fill_8
   PASS  parasitics_slow  total C 1.013 and R 1.021 of sign-off; 100 longest nets C 0.968 to 1.097,
                          R 1.047 to 1.145 (R band 1.000 to 1.227)
   PASS  parasitics_fast  total C 1.016 and R 0.334 of sign-off; 100 longest nets C 0.970 to 1.100,
                          R 0.426 to 0.747 (R band 0.250 to 0.830)
   PASS  lef_release      164 pins with 261 shapes and 303 obstruction rectangles equal
                          release 1.0's in name, direction, layer and place
   PASS  sdc_func_slow    16 group slacks within 1.24 ps of sign-off (tolerance 2.0 ps)
   PASS  model_slow       316 port slacks within 9.3 ps of the flat block (tolerance 15.0 ps)
   PASS  model_fast       316 port slacks within 3.2 ps of the flat block (tolerance 15.0 ps)

The planted faults of ``make views-check-bad`` (a late setup arc, a moved
pin, a 2 ohm via resistance and a moved pin against release 1.0) were run
while the checks were written, on release 1.0's layout and on that layout
under release 1.1's settings, and each failed its check. They were not run
again on release 1.1's layout.

6 Release 1.0
=============

``make signoff JOBS=6 SIGNOFF_ARGS=--release`` in a fresh clone of commit
d8dc419 rebuilt release 1.0's routed DEF with the checksum
4a57944d48180a27 and gave SIGNOFF PASS (run signoff-05).

7 Not Run
=========

* The kit's extra DRC rules and the density rules were not run on release
  1.1. The first sign-off run, which would have run the extra rules, was
  stopped by the memory limit.
* Gate-level simulation with cell delays, as for release 1.0.
* The ECO's trials 1 and 4 were not judged by the sign-off command.
* The changed registers were found by simulation on random words, not by
  proof; the equivalence check of the layout netlist is the proof.
