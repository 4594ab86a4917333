..
   ============================================================================
   eco1-02.rst  Both releases rebuilt on a new machine
   ============================================================================

========================================================
Run eco1-02: Both Releases Rebuilt on a New Machine
========================================================

1 Rebuild and CI
================

The machine of run eco1-01 was replaced, and nothing of its build folders
was kept. ``.ci/run`` was run in a clean clone of commit 0a96083 with an
empty home folder and the machine to itself: 26 of 26 steps passed in
2,853 s (10:19 to 11:06 UTC). Its steps and times are listed below.

=================== ====== =================== ======
Step                s      Step                s
=================== ====== =================== ======
eco1-sources        9      routed-checks       1,416
model-self-test     0      clock-tree          35
documents           3      scan-chains         30
synthesis           19     reset-state         11
placement           64     slice-placement     45
floorplan-check     21     equiv-synth         54
early-placed        163    equiv-layout        97
function            374    eco1-routed-checks  1,552
internal-checks     16     eco1-clock-tree     33
eco1-function       361    eco1-floorplan      78
routing             263    eco1-scan-chains    80
eco1-routing        247    eco1-reset-state    46
                           eco1-slice          40
                           eco1-equiv          238
=================== ====== =================== ======

The routed DEFs have the checksums 4a57944d48180a27 (release 1.0, the
``eco`` variant) and f9235ca25488535c (release 1.1, the ``eco1`` variant),
those of run eco1-01, so both layouts were rebuilt bit for bit from the
committed files on the new machine. An earlier clean clone of commit bba028a
gave the same two checksums; its CI run failed one step, which commit
0a96083 mended (Hintonia-CHN Runs, the CI paragraph).

2 Views
=======

In the same clone after CI, ``make views VIEWS_RELEASE=1.0``, ``make views
VIEWS_RELEASE=1.1`` and ``make views-check-bad VIEWS_RELEASE=1.1`` ran one
after the other for 1,956 s, beside the sign-off run of section 3. The
checks passed for both releases (16 and 17 items). Every view of both
releases has the checksum given in the README, except the GDS files, whose
headers carry the time they were written (now 64a5f495a1a4c668 for
release 1.0 and 27a5010fcb5166e2 for release 1.1).

The planted faults were run on release 1.1's layout this time, and each
failed its check; the first line of each follows.

::

   FAIL  model_slow  adc_valid setup: the model's slack differs from the block's by -100.6 ps, more than 15.0 ps
   FAIL  lef_gds  1 LEF pin shapes have no GDS pin box, first cfg_req on Metal2 at [3491.98, 0.0, 3492.18, 0.72]
   FAIL  parasitics_slow  85 figures outside their tolerance, first whole design: resistance 0.257 of sign-off
   FAIL  lef_release  cfg_req: shape on Metal2 at [3489.98, 0.0, 3490.18, 0.72] is in only one of the two abstracts

3 Sign-off with the Kit's Extra Rules
=====================================

``make signoff-eco1 JOBS=12`` was run in the same clone after CI, without
the release bars, so that the sign-off command would also run the kit's
extra DRC rules on release 1.1, which it leaves out of a release run of
this size. The make target found the layouts up to date, passed every own
check on the ECO layout (floorplan and scan targets, scan shift through the
ten chains of 1,266 to 1,269 flip-flops, four-state reset with ID version
0x02, slice placement, equivalence with the patched RTL and the clock tree
at both corners), and ran the sign-off command from 11:13 to 15:00 UTC
(13,990 s for the whole target, with the views of section 2 beside it for
their 1,956 s). The DRC check, with the main and extra rule decks, took
most of it.

The run gave SIGNOFF PASS, 31 checks passed, with the figures of run
eco1-01: setup +0.192 ns at slow, hold +0.122 ns at fast and +0.423 ns at
slow, 234 cells added, 108 removed, 0 moved or resized, 749 nets rerouted,
drop 0.155% (VDD), power 115.6 mW, port skew 0.287 ns, mutants 28 of 30
and 19 of 20 in control logic, and the record's 22 figures within 2%. Some
lines of the report follow.

::

   PASS  bench        16 of 16 items passed, 113 s
   PASS  slack        42 of 42 items passed, 645 s
   PASS  mutants      2 of 2 items passed, 964 s
   PASS  gatesim      24 of 24 items passed, 967 s
   PASS  frozen       7 of 7 items passed, 986 s
           note: placement: frozen.except allows 108 changes
           note: clock_tree: frozen.except allows 4 changes
   PASS  ir           2 of 2 items passed, 1782 s
   PASS  routing      6 of 6 items passed, 2094 s
   PASS  lvs          11 of 11 items passed, 2306 s
   PASS  rtl          7 of 7 items passed, 2413 s
   PASS  drc          3 of 3 items passed, 13548 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist, RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
           note: density was not checked
   PASS  goals        12 of 12 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS chn_eco1: 31 passed; not applicable: rebuilt, levels, faults

The grid current check then read the run's current files: 1,099,417 items
passed, worst 0.347 of the LEF limit.

4 Not Run
=========

* The density rules, on this release as on release 1.0; the SRAMs are
  checked only at their boundaries.
* Gate-level simulation with cell delays, as in every run before.
* The views' planted faults were run on release 1.1's layout only; the
  views of release 1.0 were checked without them in this run.
