# Hintonia-CHN

Hintonia-CHN is the channelizer of a spaceborne SAR data processor. An
8-subband critically sampled polyphase filter bank with a streaming 8-point
FFT splits the formatter's 12-bit I/Q samples into subbands. Each subband is
range compressed against a programmed replica of 20 complex taps, and a
block-adaptive quantizer codes 32-sample blocks at 2 to 6 bits onto a 32-bit
valid/ready downlink stream. The block is one flat macro, `chn_top`, in IHP
SG13G2, with about 107,000 cells, 2,048 spare cells and ten SRAMs.

![Floorplan of release 3.1 with its spare cells](runs/layout.png)

The picture shows release 3.1's routed layout (commit e117ab3, DEF checksum
bbd3fdc125636eab) without its routing. The ten SRAMs lie in two rows and the
standard cells are coloured by unit, with the slice-placed registers in black
and the 85 spare clusters in red. Synthesis names only the registers after
their unit, so every other gate takes the unit of most of its nets. The
routing over it is shown in [runs/layout-routed.png](runs/layout-routed.png).

Release 3.1 is a new base layer of release 3.0 with the same function,
outline, pins and both speed grades, the standard grade at the
specification's 127.5 MHz and a fast grade at 150 MHz (6.667 ns). It adds
85 clusters of spare cells, so that a later functional fix can be made in
the metal layers alone (Design Specification, section 10.4; Integration
Notes, section 8). The layout is made at the fast grade's period, and
sign-off runs `signoff/chn.toml` with `-D grade=standard` or
`-D grade=fast` (configurations chn-standard and chn-fast). The two-port
SRAM read (7.00 ns with the derate) does not fit 6.667 ns from a common
clock edge, so each two-port's capture registers are clocked 1.0 ns after
the SRAM (Design Specification, section 8; run clock-03).

## 1 Releases

Each release is rebuilt from its commit with the make command below. The
checksum is the first 16 digits of the SHA-256 of the routed DEF.

| Release | Function | Commit | Rebuild and sign-off | Routed DEF | Sign-off run |
|---|---|---|---|---|---|
| 3.1 | release 3.0 with 85 spare clusters | e117ab3 | `make signoff SIGNOFF_ARGS=--release` | bbd3fdc125636eab | signoff-13 (e117ab3) |
| 3.0 | one layout at 127.5 and 150 MHz | b079a6c | `make signoff SIGNOFF_ARGS=--release` | 744a806ef11aeab5 | signoff-11 (2ba1b84), signoff-12 (b079a6c) |
| 2.0 | register version 0x02, less power | cc21525 | `make signoff SIGNOFF_ARGS=--release` | e8f6c19429ccf5cb | signoff-07 (63bf0b0), signoff-08 (cc21525), signoff-09 (225d2a9) |
| 1.1 | register version 0x02 (SET_FREE) as a functional ECO on 1.0 | 0a96083 | `make signoff-eco1 SIGNOFF_ARGS=--release` | f9235ca25488535c | eco1-01 (bf922a8), eco1-02 |
| 1.0 | register version 0x01 | 0a96083 (RTL of ae26d5c) | `make signoff SIGNOFF_ARGS=--release` | 4a57944d48180a27 | signoff-05 (d8dc419) |

Release 3.1 keeps release 3.0's outline, pins, SRAM places and function
(register version 0x02). Its one RTL change drives the version bits from
kept tie cells, so that a version change is a Metal1 and via change. Its
layout adds the spare clusters (runs layout-01 to layout-08), builds the
`cfg_clk` tree by script so that its insertion stays at release 3.0's
(run clock-04), and gives the replica store no read lead (run clock-05).
Release 3.0 brought the read lead of the two-port SRAMs for 150 MHz (runs
grade-01 to signoff-12), and release 2.0 less power (runs power-01 to
clock-02). The clock trees are given in
[Integration Notes, section 2](doc/integration.rst), the spare list in its
section 8, the views in its section 7, and the rebuilds and CI times in
[Hintonia-CHN Runs](runs/runs.rst).

## 2 Targets and Results

The table below sets each target of the specification against release
3.1's results at both grades in run signoff-13 (commit e117ab3), beside
release 3.0's in run signoff-11 (commit 2ba1b84). Slacks are at the slow
corner unless a corner is named.

| Target | Specification | 3.0 standard | 3.0 fast | 3.1 standard | 3.1 fast |
|---|---|---|---|---|---|
| Function | bit-exact against the model | 12 of 12 runs | 12 of 12 runs | 12 of 12 runs (signoff-13) | 12 of 12 runs (tb-02) |
| Throughput | 12,288-sample windows, 60% duty | 2 windows, 0 lost | 2 windows, 0 lost | 2 windows, 0 lost | 2 windows, 0 lost |
| Core clock | 127.5 MHz (fast grade 150 MHz), 5% OCV, 235 ps | setup +1.286 ns | setup +0.110 ns | setup +1.244 ns | setup +0.068 ns (layout-08) |
| Hold | every corner, 50 ps | +0.103 ns (fast) | +0.103 ns (fast) | +0.088 ns (fast) | +0.088 ns (layout-08) (fast) |
| Register port | 50 MHz, asynchronous | met | met | met | met |
| Scan shift | 25 MHz, ten chains | chains of 1,267 and 1,268 | the same | chains of 1,285 and 1,286 | the same |
| Port budgets | 3.1, 3.5 and 9 ns | port skew 0.148 ns | port skew 0.148 ns | met | met |
| Outline | about 3:1, 63% start utilization | 3,757.92 x 1,243.62 um, 62.1% | the same | the same outline and pins, 63.2% with the spares | the same |
| Layers | signals Metal1 to Metal5 | met | met | met | met |
| Static IR drop | 3% per rail | 0.123%, 0.102% | 0.144%, 0.119% | 0.112% (worst rail) | not measured |
| Slice placement | within 10 um of the site | 8,298 at 0 um | the same | 8,298 of 8,298 at 0 um | the same |
| DRC, LVS | clean | clean | clean | clean (standard grade run) | clean (standard grade run) |
| Coverage, mutants | at least 90%, 85% and 70% | 99.78% branches, 28 of 30 | 99.57%, 27 of 30 | 99.79% branches, 28 of 30 | 99.78% branches, 28 of 30 (tb-02) |
| Size | about 105,000 cells | 106,429 cells after synthesis | the same | 106,610 cells after synthesis, 2,048 spare cells | the same |
| Power | 815.7 pJ a cycle | 96.07 mW, 753.5 pJ | 112.12 mW, 747.5 pJ | 98.04 mW, 768.9 pJ | not measured |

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
| `make views` | writes and checks the hand-off views, the spare list among them |
| `make spare-list`, `check-spare-list` | writes the spare list from the routed layout, and compares it with the committed one |
| `make check-floorplan`, `check-spares`, `check-spares-bad`, `check-scan`, `check-fourstate`, `check-slice`, `check-em`, `check-clock`, `equiv-synth`, `equiv-layout` | the own checks, and the spare items' fault cases |
| `make spare-delay` | the delay a spare gate adds at the far corner of its reach |
| `make docs` | builds every document and fails on a warning |

## 4 Closed and Open

Release 3.1 (commit e117ab3) is **not signed off**. `make signoff SIGNOFF_ARGS=--release` in a clean clone of that commit rebuilt the layout with the routed DEF above, passed every own check, and passed 28 of the 29 checks of the standard grade, DRC and LVS among them (run signoff-13). It failed the record check, because `runs/signoff.csv` held release 3.0's power (96.07 mW against 98.04 mW, 2.05%) and wire length, which the spares move. The standard grade's power and wire length were recorded again with `--record` after that run. Its energy per cycle and the fast grade's rows are still release 3.0's, and the release run was not repeated, so both grades stay open. The fast grade's sign-off checks are listed in run signoff-13 as far as they ran. Release 3.0 is closed at commit b079a6c (run signoff-12), release 2.0 at cc21525, and releases 1.0 and 1.1 at 0a96083. Release 3.0's layout was rebuilt with its checksum on this machine.

The weaknesses of release 3.1 are listed below with their runs.

- The register file and the register port's flip-flops are placed beside
  the polyphase filter (x 500 to 1,180 um), not in the south-east corner,
  so the four register-file clusters with `cfg_clk` flip-flops stand 2.3
  to 3.1 mm from them, and the band clusters there carry `clk` flip-flops
  only (run clock-04, Design Specification, section 10.4).
- The fast grade's worst setup path is a polyphase tap product path at +0.068 ns (run layout-08; release 3.0: an echo read at +0.110 ns). Synthesis drew the
  polyphase branch sum's carry chain anew after the version wrapper
  changed the register file, so that path lost 0.32 ns of data path, and
  the flow's extraction reads the polyphase paths about 0.11 ns faster than
  the sign-off's, which the routed ECO's 0.15 ns margin makes up for (runs
  layout-03 and layout-08).
- The `cfg_clk` tree has no headroom on the slow side: if the register port
  were placed more than about 300 um further from the pin, its insertion
  would exceed release 3.0's by more than 0.05 ns, which the clock report
  fails (run clock-04).
- The spare items were seen failing on six bad copies of the layout, but no
  metal ECO has used a spare yet, so the antenna and hold repair with the
  cluster's own cells (review findings R3 and R4) is untried.
- The own layout equivalence check proves the base variant's netlist, and
  the routed ECO's five resized cells are proved by the sign-off command's
  equivalence check alone (run signoff-13).

The weaknesses of release 3.0 that release 3.1 keeps are listed below.

- The SRAM read ends after the SRAM's next clock edge at the slow corner
  (6.95 ns with the derate against 6.667 ns). The macro's Liberty gives no
  minimum cycle time, so no check covers the macro's own cycle at 150 MHz
  (Plan Review, finding G2).
- The capture registers clock 1.0 ns after their SRAMs, so the `clk`
  registers spread over 1.12 ns (1.360 to 2.480 ns) at the slow corner, and their scan
  inputs need hold buffers (runs clock-03 and signoff-13).
- The views accept a sign-off run whose only failures are timing misses
  (Integration Notes, section 7).

The known weaknesses of release 2.0, which releases 3.0 and 3.1 keep, are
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
