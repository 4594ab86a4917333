..
   ============================================================================
   runs.rst  Table of the decisive runs
   ============================================================================

=================
Hintonia-CHN Runs
=================

Each run that decided something is listed below, with the commit of the RTL
and flow that it ran and its record. Timing is setup and hold worst slack at
the slow and fast corners. Flow runs use the flow's own extraction, sign-off
runs the sign-off command's.

=========== ======= ================ ========= ========= ========= ======== ===== =============== ===============
Run         Commit  Stage reached    WNS (ns)  TNS (ns)  Hold (ns) Overflow DRC   Area            Record
=========== ======= ================ ========= ========= ========= ======== ===== =============== ===============
synth-01    a8f4cfc synthesis        +0.15 est --        --        --       --    105,669 cells   sizing.rst
place-01    63b3e56 placement        -2.37     -247.65   --        --       --    4.18 mm2 die    place-01.rst
route-01    80909fc routing and ECO  +0.595    0         +0.145    0        0     4.67 mm2 die    route-01.rst
signoff-01  80909fc sign-off         +0.080    0         +0.122    0        0     4.67 mm2 die    signoff-01.rst
signoff-02  80909fc sign-off         +0.080    0         +0.122    0        0     4.67 mm2 die    signoff-02.rst
signoff-03  8a906e5 clean sign-off   +0.080    0         +0.122    0        0     4.67 mm2 die    signoff-03.rst
signoff-04  ebd03ac release 1.0      +0.080    0         +0.122    0        0     4.67 mm2 die    signoff-04.rst
signoff-05  d8dc419 release 1.0      +0.080    0         +0.122    0        0     4.67 mm2 die    signoff-05.rst
eco1-01     bf922a8 release 1.1 ECO  +0.192    0         +0.122    0        0     4.67 mm2 die    eco1-01.rst
eco1-02     0a96083 sign-off again   +0.192    0         +0.122    0        0     4.67 mm2 die    eco1-02.rst
power-01    0b918e4 power, folded    +0.143    0         +0.122    0        --    4.67 mm2 die    power-01.rst
clock-01    66bec31 clock trunk      +0.258    0         +0.119    0        --    4.67 mm2 die    clock-01.rst
power-02    ca195a6 clock gates      -0.499    -1.443    +0.111    0        --    4.67 mm2 die    power-02.rst
power-03    ac142ef release 2.0 flow +0.511    0         +0.118    0        --    4.67 mm2 die    power-03.rst
signoff-06  20ef75f release 2.0      +0.431    0         +0.085    0        0     4.67 mm2 die    signoff-06.rst
clock-02    b4e7775 short trunk nets +0.488    0         +0.123    0        --    4.67 mm2 die    clock-02.rst
signoff-07  63bf0b0 release 2.0      +0.488    0         +0.123    0        0     4.67 mm2 die    signoff-07.rst
signoff-08  cc21525 release 2.0      +0.488    0         +0.123    0        0     4.67 mm2 die    signoff-07.rst
signoff-09  225d2a9 release 2.0      +0.488    0         +0.123    0        0     4.67 mm2 die    signoff-07.rst
grade-01    610eb35 global route     -0.589    -171.964  +0.090    0        --    4.67 mm2 die    grade-01.rst
synth-02    610eb35 global route     -0.592    -168.732  +0.098    0        --    4.67 mm2 die    synth-02.rst
clock-03    808daeb routing and ECO  +0.083    0         +0.143    0        --    4.67 mm2 die    clock-03.rst
signoff-10  55b9000 sign-off, fails  --        --        --        0        --    4.67 mm2 die    signoff-10.rst
signoff-11  2ba1b84 both grades      +0.110    0         +0.103    0        0     4.67 mm2 die    signoff-11.rst
signoff-12  b079a6c release 3.0      +0.110    0         +0.103    0        0     4.67 mm2 die    signoff-12.rst
spares-01   446b97a route gate fails +0.086    0         +0.102    19       --    4.67 mm2 die    spares-01.rst
clock-04    f084d38 routing and ECO  +0.042    0         +0.088    0        --    4.67 mm2 die    clock-04.rst
clock-05    9547577 routing and ECO  +0.103    0         +0.112    0        --    4.67 mm2 die    clock-05.rst
layout-01   446b97a route gate fails +0.086    0         --        12       --    4.67 mm2 die    layout-01.rst
layout-02   a3eac59 sign-off subset  +0.062    0         +0.110    0        0     4.67 mm2 die    layout-01.rst
layout-03   370ba2d sign-off subset  +0.062    0         +0.110    0        0     4.67 mm2 die    layout-01.rst
layout-04   2f3c52b routing and ECO  +0.091    0         +0.132    0        0     4.67 mm2 die    layout-01.rst
layout-05   0ac1fa1 route gate fails +0.055    0         --        1        --    4.67 mm2 die    layout-01.rst
layout-06   31784e3 sign-off subset  -0.247    -0.359    +0.123    0        0     4.67 mm2 die    layout-01.rst
layout-07   --      route gate fails +0.077    0         --        5        --    4.67 mm2 die    layout-01.rst
layout-08   e117ab3 sign-off subset  +0.068    0         +0.088    0        0     4.67 mm2 die    layout-01.rst
signoff-13  e117ab3 3.1, record      +1.244    0         +0.088    0        0     4.67 mm2 die    signoff-13.rst
layout-09   c1c5374 route gate fails +0.081    0         --        4        --    4.67 mm2 die    layout-09.rst
layout-10   6ba46fd routing and ECO  +0.092    0         +0.130    0        --    4.67 mm2 die    layout-09.rst
layout-11   03a4de6 routing and ECO  +0.092    0         +0.129    0        --    4.67 mm2 die    layout-09.rst
signoff-14  0528985 release 3.2      +0.092    0         +0.087    0        0     4.67 mm2 die    signoff-14.rst
layout-12   4c79df9 route gate fails +0.044    0         --        1        --    4.67 mm2 die    layout-12.rst
layout-13   3980d38 routing and ECO  +0.091    0         +0.112    0        --    4.67 mm2 die    layout-12.rst
layout-14   b92371c routing and ECO  +0.091    0         +0.136    0        --    4.67 mm2 die    layout-12.rst
signoff-15  1dff098 release 3.3      +0.091    0         +0.116    0        0     4.67 mm2 die    signoff-15.rst
=========== ======= ================ ========= ========= ========= ======== ===== =============== ===============

The synthesis slack is the synthesis tool's estimate of the layout. The place
run's timing has ideal clocks. From route-01 on, every run rebuilt the same
routed layout (DEF checksum 4a57944d48180a27); signoff-03, signoff-04 and
signoff-05 were each one ``make signoff`` from a fresh clone. eco1-01 is the
functional ECO of release 1.1 on that layout (DEF checksum
f9235ca25488535c), with its trials in its record. eco1-02 rebuilt both
layouts with the same checksums on a new machine and signed release 1.1 off
again with the kit's extra DRC rules. Both layouts were rebuilt with the
same checksums again on the machines of runs signoff-06 and signoff-07
(``make eco1`` at commit 0a96083, which builds both).

power-01 measured the power of register version 0x02 folded into the RTL,
laid out with the flow of release 1.0. clock-01 holds the clock trunk's
trials on that design, power-02 the clock gates of the channelizer and the
register file with the tree of release 1.0, and power-03 the layouts that
decided release 2.0's flow. Their timing comes from the sign-off command's
checks run alone with ``--only``; they ran no DRC.

signoff-06 signed off the first layout of release 2.0 (DEF checksum
ae8c162b6b0fdea1). clock-02 found why its clock tree came out deeper than
planned and kept the trunk's nets short. signoff-07 signed off the new
layout (DEF checksum e8f6c19429ccf5cb) at the code commit, and signoff-08
rebuilt it at the release commit, after the sign-off record was written on
it. signoff-09 repeated the release run at a later commit that added only
the port figures report and records.

grade-01 placed and globally routed release 2.0's design at the fast
grade's period, 6.667 ns, and synth-02 did the same with a high-effort
synthesis. clock-03 is the layout of the SRAM read lead, timed on global
routes and after the flow's ECO. From grade-01 on, the timing columns are
the fast grade's. signoff-10 failed the clocks check on that layout, and
signoff-11 signed off the layout of the scan stitch's fix (DEF checksum
744a806ef11aeab5) at both grades and wrote the record of each.
signoff-12 rebuilt that layout in a clean clone of the release commit and
signed it off at both grades with the release bars. On the
machine of these runs, the layouts of releases 1.0, 1.1 and 2.0 were
rebuilt from their commits with the checksums of the releases table
(``make eco`` at commit cc21525, ``make eco1`` at commit 0a96083).

spares-01 is the first layout with release 3.1's spare cells. It stopped at
the route gate on global-route overflow and was routed past the gate only
to check the spares.

layout-01 to layout-08 are the layouts of release 3.1's spare cells, with
the fast grade's figures. Those stopped at the route gate give the global
routes' timing and overflow, layout-04 the flow's own figures after its
ECO, and the others the sign-off command's parasitics and slack checks run
alone. layout-07 was a trial of the global-route script that was not
committed.

layout-09 to layout-11 are the layouts of release 3.2 and layout-12 to
layout-14 those of release 3.3, with the flow's own figures after its ECO
at the fast grade's period, or the global routes' timing and overflow where
the route gate stopped the flow. Their trials are in their records alone.

clock-04 is the scripted ``cfg_clk`` tree with the replica store's read
lead still in place, and clock-05 the same tree without that lead, the
layout that the flow now makes (DEF checksum 572ada9849c326e5). Their
timing comes from the sign-off command's slack group at the fast grade.
The trial layouts of both records, with another placement seed, stand-in
spare flip-flops or release 3.0's tree, are in the records alone.

CI on a clean clone, with an empty home folder, took 1,946 s (16 of 16
steps) on commit fdd941d with the machine nearly idle. The routed checks of
the sign-off command (878 s) and the testbench with its mutants (528 s) took
two thirds of it, so the sign-off steps were given eight jobs, which CI can
use because it has the machine to itself. On commit 6bd7286 CI then took
1,596 s (routed checks 748 s, testbench and mutants 344 s), with every check
kept.

With the ECO's steps added, CI took 2,853 s (26 of 26 steps) on a clean
clone of commit 0a96083 on a new machine, with the two releases' routed
checks side by side at seven jobs each (1,416 s and 1,552 s). An earlier
clone of commit bba028a took 2,438 s and failed one step: the ECO's routed
checks also ran the goals check, which judges the specification's testbench
and die area goals that only a whole run measures, so commit 0a96083 left
it to ``make signoff-eco1``.

On a clean clone of commit 8483991 CI took 1,746 s alone (16 of 16 steps).
On the machine of run signoff-07 it took 846 s on a clean clone of commit
5beafb6 with an empty home folder (16 of 16 steps), beside one
single-threaded DRC job of run signoff-07's extra-rules check. Its critical
path was synthesis (10 s), placement (39 s), routing (150 s) and the routed
checks of the sign-off command (523 s). The testbench lane with mutants and
coverage took 307 s.

Release 3.0's CI on a clean clone of commit 6f8bca2, with an empty home
folder and the machine to itself, passed 17 of 17 steps in 873 s. It lays
out and routes at the fast grade and runs the testbench at both periods.
Its critical path was synthesis (12 s), placement (36 s), routing (178 s)
and the routed checks of the sign-off command at the fast grade (455 s);
the testbench lane, with the fast grade's bench ahead of the standard
grade's bench, mutants and coverage, took 397 s. The commits after 6f8bca2
change documents, records and the internal checks, whose step took 18 s
there. On a clean clone of commit 4167a39, which records run signoff-12,
CI passed 17 of 17 steps in 916 s in the same way (routed checks 480 s,
testbench lane 408 s, internal checks 25 s).

Release 3.2's CI on a clean clone of commit 26b7e5c, with an empty home
folder and the machine to itself, passed 20 of 20 steps in 847 s. The
routed checks of the sign-off command took 364 s, the testbench lane with
mutants and coverage 438 s, and the new reset race step 11 s.

Release 3.3's CI on a clean clone of commit 7d7068d, with an empty home
folder and the machine to itself, passed 20 of 20 steps in 926 s. The
routed checks of the sign-off command took 378 s, the testbench lane with
mutants and coverage 447 s, and the reset race step, now with the late
software, 65 s.

At commit 5beafb6 CI ran the testbench with mutants and coverage, the internal
checks and the directed gate cases, synthesis, placement, the floorplan
check, the early sign-off of the placed design, routing and the routed ECO.
On the layout it ran the sign-off command's routing, antenna, grid, macro,
parasitics, slack and constraint checks beside the clock tree, scan, reset
state, slice placement and equivalence checks. DRC, LVS, the static drop,
the grid current check, gate-level simulation and the RTL, structure,
crossing, clock, electrical, SDC, exception, size, placement, power, goals
and record checks were left to ``make signoff``, and the hand-off views to
``make views``.
