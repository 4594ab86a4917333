# Hintonia-CHN

Hintonia-CHN is the channelizer of a spaceborne SAR data processor. An
8-subband critically sampled polyphase filter bank with a streaming 8-point
FFT splits the formatter's 12-bit I/Q samples into subbands. Each subband is
range compressed against a programmed replica of 20 complex taps, and a
block-adaptive quantizer codes 32-sample blocks at 2 to 6 bits onto a 32-bit
valid/ready downlink stream. The block is one flat macro, `chn_top`, in IHP
SG13G2, with about 107,000 cells, 2,048 spare cells and ten SRAMs.

![Floorplan of release 3.3 with its spare cells](runs/layout.png)

The picture shows release 3.3's routed layout (commit 1dff098, DEF checksum
2f45cddfaf77b8dc) without its routing. The ten SRAMs lie in two rows and the
standard cells are coloured by unit, with the slice-placed registers in black
and the 85 spare clusters in red. Synthesis names only the registers after
their unit, so every other gate takes the unit of most of its nets. The
routing over it is shown in [runs/layout-routed.png](runs/layout-routed.png).

Release 3.3 is release 3.2 with one RTL mend in the register port and a new
layout of the same outline, pins, SRAM places, slices and spare clusters, at
both speed grades: the standard grade at the specification's 127.5 MHz and a
fast grade at 150 MHz (6.667 ns). The port's move from its request state to
its acknowledge state now changes one state bit, the one that drives
`cfg_ack`, so a core reset on the acknowledging edge gives either `cfg_ack`
with the whole read word, held until `cfg_req` falls and not served again,
or no acknowledge until the request is served after the reset (Design
Specification, section 6). Release 3.2 made the queue let go of a line at the
edge at which the compressor takes it, kept the replica store's pins still
between `clk` edges during a core reset, and made the register port raise
its internal request one `cfg_clk` edge after it loads the request and
`cfg_ack` one edge after it loads `cfg_rdata`. An access takes at most
8 `cfg_clk` and 8 `clk` cycles (Interface Specification, section 6.1).
Release 3.1 added the spare clusters, so that a later functional fix can be
made in the metal layers alone (Design Specification, section 10.4;
Integration Notes, section 8). The layout is made at the fast grade's
period, and sign-off runs `signoff/chn.toml` with `-D grade=standard` or
`-D grade=fast` (configurations chn-standard and chn-fast). The two-port
SRAM read (7.00 ns with the derate) does not fit 6.667 ns from a common
clock edge, so each two-port's capture registers are clocked 1.0 ns after
the SRAM (Design Specification, section 8; run clock-03).

## 1 Releases

Each release is rebuilt from its commit with the make command below. The
checksum is the first 16 digits of the SHA-256 of the routed DEF.

| Release | Function | Commit | Rebuild and sign-off | Routed DEF | Sign-off run |
|---|---|---|---|---|---|
| 3.3 | release 3.2 with the register port's acknowledge move mended | 1dff098 | `make signoff SIGNOFF_ARGS=--release` | 2f45cddfaf77b8dc | signoff-15 (1dff098) |
| 3.2 | release 3.1 with the queue hand-over and three reset-assertion hazards mended | 0528985 | `make signoff SIGNOFF_ARGS=--release` | 5e3c3cd935de6a4b | signoff-14 (0528985) |
| 3.1 | release 3.0 with 85 spare clusters | e117ab3 | `make signoff SIGNOFF_ARGS=--release` | bbd3fdc125636eab | signoff-13 (e117ab3) |
| 3.0 | one layout at 127.5 and 150 MHz | b079a6c | `make signoff SIGNOFF_ARGS=--release` | 744a806ef11aeab5 | signoff-11 (2ba1b84), signoff-12 (b079a6c) |
| 2.0 | register version 0x02, less power | cc21525 | `make signoff SIGNOFF_ARGS=--release` | e8f6c19429ccf5cb | signoff-07 (63bf0b0), signoff-08 (cc21525), signoff-09 (225d2a9) |
| 1.1 | register version 0x02 (SET_FREE) as a functional ECO on 1.0 | 0a96083 | `make signoff-eco1 SIGNOFF_ARGS=--release` | f9235ca25488535c | eco1-01 (bf922a8), eco1-02 |
| 1.0 | register version 0x01 | 0a96083 (RTL of ae26d5c) | `make signoff SIGNOFF_ARGS=--release` | 4a57944d48180a27 | signoff-05 (d8dc419) |

Release 3.3 keeps the register version 0x02 of releases 2.0 to 3.2. Its
layout lowers the Metal3 global-route reserve from 0.35 to 0.30, because a
gcell under a TopMetal1 strap, in the row where the compressor's adder
stages run their sums along Metal3, stood one track over it (runs layout-12
and layout-13), and gives the `cfg_clk` spine one strong pad buffer, so
that the register port's insertion stays within 0.05 ns of release 3.0's at
both corners (run layout-14). Release 3.2 lowered the Metal2 reserve from
0.45 to 0.40 (runs layout-09 and layout-10) and ran the `cfg_clk` spine in
1,100 um stages on double-width Metal4 and Metal5 (run layout-11). Release
3.1 built the `cfg_clk` tree by script (run clock-04) and gave the replica
store no read lead (run clock-05). Release 3.0 brought the read lead of the
two-port SRAMs for 150 MHz (runs grade-01 to signoff-12), and release 2.0
less power (runs power-01 to clock-02). The clock trees are given in
[Integration Notes, section 2](doc/integration.rst), the spare list in its
section 8, the views in its section 7, and the rebuilds and CI times in
[Hintonia-CHN Runs](runs/runs.rst).

## 2 Targets and Results

The table below sets each target of the specification against release
3.3's results at both grades in run signoff-15 (commit 1dff098), beside
release 3.2's in run signoff-14 (commit 0528985). Slacks are at the slow
corner unless a corner is named.

| Target | Specification | 3.2 standard | 3.2 fast | 3.3 standard | 3.3 fast |
|---|---|---|---|---|---|
| Function | bit-exact against the model | 12 of 12 runs | 12 of 12 runs | 12 of 12 runs | 12 of 12 runs |
| Throughput | 12,288-sample windows, 60% duty | 2 windows, 0 lost | 2 windows, 0 lost | 2 windows, 0 lost | 2 windows, 0 lost |
| Core clock | 127.5 MHz (fast grade 150 MHz), 5% OCV, 235 ps | setup +1.268 ns | setup +0.092 ns | setup +1.267 ns | setup +0.091 ns |
| Hold | every corner, 50 ps | +0.087 ns (fast) | +0.087 ns (fast) | +0.116 ns (fast) | +0.116 ns (fast) |
| Register port | 50 MHz, asynchronous | met, access within 8 `cfg_clk` and 8 `clk` cycles | the same | met, access within 8 `cfg_clk` and 8 `clk` cycles | the same |
| Scan shift | 25 MHz, ten chains | chains of 1,285 and 1,286 | the same | chains of 1,285 and 1,286 | the same |
| Port budgets | 3.1, 3.5 and 9 ns | met | met | met | met |
| Outline | about 3:1, 63% start utilization | 3,757.92 x 1,243.62 um, 63.2% with the spares | the same | the same outline and pins | the same |
| Layers | signals Metal1 to Metal5 | met | met | met | met |
| Static IR drop | 3% per rail | 0.183% (worst rail) | 0.216% (worst rail) | 0.123% (worst rail) | 0.144% (worst rail) |
| Slice placement | within 10 um of the site | 8,298 of 8,298 at 0 um | the same | 8,298 of 8,298 at 0 um | the same |
| DRC, LVS | clean | clean | clean | clean | clean |
| Coverage, mutants | at least 90%, 85% and 70% | 99.79% branches, 28 of 30 | 99.79% branches, 28 of 30 | 99.79% branches, 28 of 30 | 99.79% branches, 28 of 30 |
| Size | about 105,000 cells | 106,455 cells after synthesis, 2,048 spare cells | the same | 106,240 cells after synthesis, 2,048 spare cells | the same |
| Power | 815.7 pJ a cycle | 96.72 mW, 758.6 pJ | 112.73 mW, 751.5 pJ | 96.06 mW, 753.4 pJ | 111.95 mW, 746.4 pJ |

## 3 Building

The project needs the installed `signoff` command, which makes the sign-off
checks, OpenROAD-flow-scripts and the IHP SG13G2 PDK under `$FLOW_HOME` and
`$PDK_ROOT`, Python 3 with docutils, Verilator and KLayout. The tools that
run each step and their versions are named in
[tools/README.rst](tools/README.rst). `build/` should be a link to a folder
outside the checkout. The main targets are listed below.

| Command | What it does |
|---|---|
| `make ci` | the checks of every landing, ending with `N passed, N failed` |
| `make signoff` | rebuilds the layout, runs the own checks and signs off both grades |
| `make synth`, `place`, `route`, `eco` | the flow, stage by stage |
| `make bench`, `make function` | the testbench at both grades, and with mutants and coverage |
| `make bench-internal`, `check-resetrace` | the testbench with the internal checks bound in, and the four-state check of resets on the register port's own edges |
| `make views` | writes and checks the hand-off views, the spare list among them |
| `make spare-list`, `check-spare-list` | writes the spare list from the routed layout, and compares it with the committed one |
| `make check-floorplan`, `check-spares`, `check-spares-bad`, `check-scan`, `check-fourstate`, `check-slice`, `check-em`, `check-clock`, `equiv-synth`, `equiv-layout` | the own checks, and the spare items' fault cases |
| `make spare-delay` | the delay a spare gate adds at the far corner of its reach |
| `make docs` | builds every document and fails on a warning |

## 4 Closed and Open

Release 3.3 (commit 1dff098) is **signed off at both grades**: `make signoff JOBS=8 SIGNOFF_ARGS=--release` in a clean clone of that commit, with an empty home folder, rebuilt the layout with the routed DEF above, passed every own check, and gave **SIGNOFF PASS chn-standard** and **SIGNOFF PASS chn-fast**, 29 checks passed at each grade with lock, frozen, rebuilt, levels and faults not applicable (run signoff-15, 3,213 s). Both grades' rows of `runs/signoff.csv` were recorded on the same layout before that run. Nothing is listed as pending. The views of release 3.3 (`make views`) passed 22 of their 24 items: both parasitics items fail on three `cfg_clk` spine nets with the double-width rule, where the views' extraction and the sign-off command's SPEF differ (Integration Notes, section 7).

Release 3.2 (commit 0528985) is signed off at both grades (run signoff-14). Release 3.1 (commit e117ab3) itself stays **not signed off**: its release run failed only the record check, because `runs/signoff.csv` still held release 3.0's figures (run signoff-13), and it was not run again. Its spare clusters, `cfg_clk` tree and spare list are part of releases 3.2 and 3.3, which are signed off with them. Release 3.0 is closed at commit b079a6c (run signoff-12), release 2.0 at cc21525, and releases 1.0 and 1.1 at 0a96083.

The mend of release 3.3 has a test that failed on release 3.2's RTL and passes now (Hintonia-CHN Verification, sections 2.10 and 3.9): `make check-resetrace` also runs software that holds `cfg_req` 1 or 6 `cfg_clk` cycles after `cfg_ack`, moves the bus once `cfg_ack` has risen and raises its next request 1 or 3 cycles after `cfg_ack` falls, and checks that `cfg_ack` holds until `cfg_req` falls and that the `clk` side takes each request once. It passes 1,576 of 1,576 runs on the current RTL, and fails 32 on release 3.2's RTL, each with the core reset on the acknowledging edge. The four RTL mends of release 3.2 each have a test that failed on release 3.1's RTL (sections 2.9 to 2.11 and 3.7): timed QUEUE reads and a start of line at the take in the `five_lines` run, a check that the replica store's pins change only at `clk` edges under core resets (`make bench-internal`), and the reset race check itself. The clock report bounds the order of the core reset's two clears at the register port (half a `cfg_clk` period; -1.624 ns at the slow corner, run layout-14).

The weaknesses of release 3.3 are listed below with their runs.

- The reset hazards of the register port and the replica store are closed
  by reasoning and by simulations that model the race, at RTL only. No
  timing check covers a reset's assertion, and the four-state check and the
  store pin check run in the simulator, not in the sign-off command's
  Verilator bench (Hintonia-CHN Verification, sections 3.7 and 3.9).
- The one-bit moves of the register port's state hold in the gates only if
  the next-state logic of the bit that does not move has no glitch when the
  acknowledge synchronizer clears. No check looks at the netlist for that:
  the reset race check runs on the RTL.
- The reset race check counts the takes of a request that a register port
  reset abandoned and software raised again as one, because both carry the
  same address and data, and its rule for an abandoned access was never
  seen to fail on a bad input (Hintonia-CHN Verification, sections 2.10 and
  3.9).
- The register port's mend rests on the `cfg_clk` side's core reset clearing
  the acknowledge synchronizer within a `cfg_clk` period of the `clk` side's
  clear of the read data. The clock report checks it with half a period; the
  timer traces no clear arcs, so the two synchronizers' own clear arcs are
  taken as equal (run layout-14).
- A request pending when a core reset lands on the edge that would
  acknowledge it can take effect before the reset and again after it, as
  the Interface Specification, section 8.1, allows.
- The access-time bound of 8 `cfg_clk` and 8 `clk` cycles is loose: the
  worst access seen is 3.2 `cfg_clk` cycles inside it, so one extra
  synchronizer stage would not fail the testbench's check (Hintonia-CHN
  Verification, section 3.8).
- The register version stays 0x02, so software cannot tell release 3.3 from
  releases 2.0 to 3.2 by the ID register.
- The register file and the register port's flip-flops are still placed
  beside the polyphase filter, 3.2 mm of `cfg_clk` spine from the pin. The
  spine's insertion is 0.044 ns over release 3.0's at the slow corner,
  against a tolerance of 0.05 ns (run layout-14): its finest pad adds about
  0.1 ns, and the placement estimate's excess over the routed spine has
  been measured on two layouts. Keeping those flip-flops in a region beside
  the pins was tried and gave a tree whose corner ratio misses release
  3.0's insertion (run layout-11).
- The Metal2 and Metal3 global-route reserves were each lowered by 0.05
  after a small RTL change left one to four gcells one track over them
  (runs layout-09, layout-10, layout-12 and layout-13). The readback logic
  above the coefficient tier is packed to about 100% placement density, and
  gcells under the TopMetal1 straps were full six times as often as those
  between them, so a larger change may overflow again.
- The fast grade's worst setup path is +0.091 ns (run signoff-15).
- The views check fails its two parasitics items on release 3.3, as on
  release 3.2: on three `cfg_clk` spine nets with the double-width rule the
  views' extraction gives 19 to 21% more capacitance and less resistance
  than the sign-off command's SPEF, which gives them the resistance of
  default-width wire. The planted faults of the views were not run on
  releases 3.2 and 3.3 (Integration Notes, section 7).
- The spare items were seen failing on six bad copies of the layout, but no
  metal ECO has used a spare yet, so the antenna and hold repair with the
  cluster's own cells (review findings R3 and R4) is untried.
- The own layout equivalence check proves the base variant's netlist, and
  the routed ECO's resized cells are proved by the sign-off command's
  equivalence check alone (run signoff-15).

The weaknesses of release 3.0 that releases 3.1 to 3.3 keep are listed below.

- The SRAM read ends after the SRAM's next clock edge at the slow corner
  (6.95 ns with the derate against 6.667 ns). The macro's Liberty gives no
  minimum cycle time, so no check covers the macro's own cycle at 150 MHz
  (Plan Review, finding G2).
- The capture registers clock 1.0 ns after their SRAMs, so the `clk`
  registers spread over 1.12 ns (1.360 to 2.480 ns) at the slow corner, and their scan
  inputs need hold buffers (runs clock-03 and signoff-13).
- The views accept a sign-off run whose only failures are timing misses
  (Integration Notes, section 7).

The known weaknesses of release 2.0, which releases 3.0 to 3.3 keep, are
listed below with their runs.

- The channelizer gate's and the compressor's registers arrive after the
  free-running ones at the slow corner, because the trunk is balanced on
  placement estimates (run clock-02).
- Data nets are held to 0.75 ns of slew, because the flow reads long, weak
  nets 0.5 to 0.6 ns faster than sign-off. That costs 1.3 mW (run power-03).
- Operand isolation of the tap multipliers, worth at most 2.3 mW, was not
  built (run power-02).
- The surviving mutants are the compressor's sample line never reset, its
  busy term inverted, and a bit of the channelizer hold count and the FFT
  end-mark term stuck at 1. The internal checks catch the last two
  (Hintonia-CHN Verification, sections 2.7 and 3.4).
- The quantizer's lower exponent clamp is unreachable, the one uncovered
  branch (run signoff-07).
- The internal checks run in the simulator only (`make bench-internal`),
  not in sign-off, and the register bank checks rest during scan shift.
- Sign-off allows twelve testbench runs, so the SET_FREE checks share the
  `core_reset` run and the slower `clk` sweep shares `port_resets`
  (Hintonia-CHN Verification, sections 2.8 and 3.5).
- The density rules were not run (no metal fill), the extra DRC rules ran
  only in a check of their own on release 3.0, and the SRAMs are checked at
  their boundaries (runs signoff-07 and signoff-11).
- The static drop is taken at the typical corner with assumed feeds every
  400 um, and the 125 C current margin is an estimate (Integration Notes,
  section 4).
- The sign-off RTL check settles some compare points on random cycles only,
  and the own equivalence check proves the layout netlist in full (run
  signoff-07).
- The timing models leave out the register port's crossing bounds, which
  the chip must repeat (Integration Notes, section 7.2).
- The flow's global-route reserves are above the platform's own on every
  layer, and one track over them on one gcell edge stops the flow before
  detailed routing (runs clock-02 and layout-05).
- Each make of the layout merges the `base` variant's GDS again (about
  30 s), because the stock flow's merge target depends on a target that is
  always remade (run eco1-02).
- The functional ECO stage (`make functional-eco`) was last run for release
  1.1 (run eco1-01).
- Gate-level simulation with cell delays was not run.
