..
   ============================================================================
   signoff-02.rst  Whole sign-off run on the routed block
   ============================================================================

==================================
Run signoff-02: Whole Sign-off Run
==================================

The sign-off command was run whole, with ``--record``, on the routed layout of
run route-01 (flow of commit 80909fc, RTL of commit ae26d5c) and the
testbench of commit 94ab8f3, at eight jobs. A second run of the power and
drop checks then fed the grid only where an assumed TopMetal2 chip grid at a
400 um pitch meets the TopMetal1 straps (commit 477fd7b).

The run gave SIGNOFF PASS. DRC ran the kit's main and extra rules (862
rules) and took 116 minutes, most of it in two tiles of the extra rules.
Some lines of the report follow.

::

   PASS  slack        42 of 42 items passed, 317 s
   PASS  gatesim      22 of 22 items passed, 1104 s
   PASS  ir           2 of 2 items passed, 1379 s
   PASS  lvs          11 of 11 items passed, 1399 s
   PASS  routing      6 of 6 items passed, 1531 s
   PASS  drc          3 of 3 items passed, 6968 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist,
           RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
           note: density was not checked
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS chn: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The timing figures are given below, worst slack by mode and corner, with the
sign-off command's extraction (maximum RC at the slow corner, minimum at the
fast corner) and 5% derates.

====== ================= ============ ===========
Mode   Corner            Setup (ns)   Hold (ns)
====== ================= ============ ===========
func   slow_1p08V_125C   +0.080       +0.423
func   typ_1p20V_25C     +2.163       +0.230
func   fast_1p32V_m40C   +2.840       +0.122
shift  slow_1p08V_125C   +22.778      +0.423
shift  typ_1p20V_25C     +25.516      +0.230
shift  fast_1p32V_m40C   +27.038      +0.122
====== ================= ============ ===========

The worst setup path runs from the register port's captured address
(``u_cfg_port.acc_addr[2]``) through the register read multiplexer to
``u_regs.acc_rdata[8]``. The coefficient words that it reads sit over the
polyphase taps at the west end, about 3 mm from the register file in the
south-east corner, so most of the path is wire.

The other figures are listed below.

=================================== ==========================================
Figure                              Value
=================================== ==========================================
static drop, chip-grid feed         0.155% on VDD (1.86 mV), 0.141% on VSS
grid current density (own check)    worst 0.34 of the LEF limit (Metal1 link)
power on the workload (typical)     115.6 mW, of which clock 20.3 mW
clock latency and skew (clk, slow)  1.859 ns, 0.407 ns
port skew                           0.286 ns
router violations                   0
placed cells                        122,636 (99,993 logic cells)
coverage, lines and branches        99.60%, 99.34%
mutants, all and control            27 of 30, 19 of 20
=================================== ==========================================

The whole run fed the grid along every TopMetal1 strap (0.10% of drop);
the separate run with the chip-grid feed points read 0.155% and passed. The
density rules were not run, and the SRAMs are checked only at their
boundaries. The project's own checks passed on a clean checkout in CI's
steps, and the grid current check on the second run's current files.
