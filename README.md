# Hintonia-CHN

Hintonia-CHN is the channelizer of a spaceborne SAR data processor. An
8-subband critically sampled polyphase filter bank with a streaming 8-point
FFT splits the formatter's 12-bit I/Q samples into subbands. Each subband is
range compressed against a programmed replica of 20 complex taps, and a
block-adaptive quantizer codes 32-sample blocks at 2 to 6 bits onto a 32-bit
valid/ready downlink stream. The block is one flat macro, `chn_top`, in IHP
SG13G2, with about 106,000 cells and ten SRAMs.

![Floorplan of the layout with spare cells](runs/layout.png)

The picture shows the routed layout of commit 1fb2a5b (DEF checksum
563bb0bea2e3b8ec) without its routing. The ten SRAMs lie in two rows and the
standard cells are coloured by unit, with the slice-placed registers in black
and the 85 spare clusters in red. Synthesis names only the registers after
their unit, so every other gate takes the unit of most of its nets. The
routing over it is shown in [runs/layout-routed.png](runs/layout-routed.png).

Release 3.0 is one RTL and one routed layout, signed off at two speed
grades: the standard grade at the specification's 127.5 MHz and a fast
grade at 150 MHz (6.667 ns). The grade is a test-time bin. The layout is
made at the fast grade's period, and sign-off runs `signoff/chn.toml` with
`-D grade=standard` or `-D grade=fast` (configurations chn-standard and
chn-fast). The two-port SRAM read (7.00 ns with the derate) does not fit
6.667 ns from a common clock edge, so each SRAM's capture registers are
clocked 1.0 ns after the SRAM (Design Specification, section 8; run
clock-03).

## 1 Releases

Each release is rebuilt from its commit with the make command below. The
checksum is the first 16 digits of the SHA-256 of the routed DEF.

| Release | Function | Commit | Rebuild and sign-off | Routed DEF | Sign-off run |
|---|---|---|---|---|---|
| 3.0 | one layout at 127.5 and 150 MHz | b079a6c | `make signoff SIGNOFF_ARGS=--release` | 744a806ef11aeab5 | signoff-11 (2ba1b84), signoff-12 (b079a6c) |
| 2.0 | register version 0x02, less power | cc21525 | `make signoff SIGNOFF_ARGS=--release` | e8f6c19429ccf5cb | signoff-07 (63bf0b0), signoff-08 (cc21525), signoff-09 (225d2a9) |
| 1.1 | register version 0x02 (SET_FREE) as a functional ECO on 1.0 | 0a96083 | `make signoff-eco1 SIGNOFF_ARGS=--release` | f9235ca25488535c | eco1-01 (bf922a8), eco1-02 |
| 1.0 | register version 0x01 | 0a96083 (RTL of ae26d5c) | `make signoff SIGNOFF_ARGS=--release` | 4a57944d48180a27 | signoff-05 (d8dc419) |

Release 3.0 keeps release 1.0's outline and pins and release 2.0's RTL
(register version 0x02). Its changes are the read lead of the SRAMs, a
netlist built for 150 MHz, and scan chains that start on no SRAM capture
register (runs grade-01, synth-02, clock-03, signoff-10 and signoff-11).
Release 2.0 brought the workload's power from release 1.1's 115.6 mW to
95.6 mW (runs power-01 to power-03, clock-01 and clock-02). The power by
unit stands in [Runs signoff-07 to signoff-09, section 3](runs/signoff-07.rst),
the clock tree in [Run clock-02, section 3](runs/clock-02.rst) and
[Integration Notes, section 2](doc/integration.rst), the views' checksums
in [Integration Notes, section 7](doc/integration.rst), and the rebuilds
and CI times in [Hintonia-CHN Runs](runs/runs.rst).

## 2 Targets and Results

The table below sets each target of the specification against release
3.0's results at both grades in run signoff-11 (commit 2ba1b84, the layout
of the release), which run signoff-12 repeated at the release commit,
beside release 2.0's in run signoff-07 (commit 63bf0b0).
Slacks are at the slow corner unless a corner is named.

| Target | Specification | Release 2.0 (signoff-07) | 3.0 standard (signoff-11) | 3.0 fast (signoff-11) |
|---|---|---|---|---|
| Function | bit-exact against the model | 12 of 12 runs on RTL and netlists | 12 of 12 at 7.843 ns | 12 of 12 at 6.667 ns |
| Throughput | 12,288-sample windows, 60% duty | 2 windows, 0 lost | 2 windows, 0 lost | 2 windows, 0 lost |
| Core clock | 127.5 MHz (fast grade 150 MHz), slow_1p08V_125C, 5% OCV, 235 ps | setup +0.488 ns | setup +1.286 ns | setup +0.110 ns at 6.667 ns |
| Hold | every corner, 50 ps | +0.123 ns (fast), +0.407 ns (slow) | +0.103 ns (fast), +0.328 ns (slow) | the same |
| Register port | 50 MHz, asynchronous | met, crossings bounded | met | met |
| Scan shift | 25 MHz, ten chains | setup +24.9 ns, recovery +22.7 ns | setup +25.4 ns, recovery +23.6 ns, chains of 1,267 and 1,268 | the same |
| Port budgets | 3.1, 3.5 and 9 ns | met, port skew 0.280 ns | met, port skew 0.148 ns | met, port skew 0.148 ns |
| Outline | about 3:1, 63% start utilization | 3,757.92 x 1,243.62 um, 61.9%, release 1.0's pins | the same outline and pins, 62.1% | the same |
| Layers | signals Metal1 to Metal5 | met | met | met |
| Static IR drop | 3% per rail | 0.121% (VDD), 0.101% (VSS) | 0.123%, 0.102% | 0.144%, 0.119% |
| Grid current | LEF DC limits | 0.330 of the limit | checked at the fast grade | 0.460 of the limit (1,108,348 items) |
| Slice placement | within 10 um of the site | 8,298 of 8,298 at 0 um | 8,298 of 8,298 at 0 um | the same |
| DRC, LVS | clean | clean | clean, with the extra rules | clean (DRC in signoff-12) |
| Coverage, mutants | at least 90%, 85% and 70% | 99.87%, 99.78%, 28 of 30, 18 of 20 | 99.87%, 99.78%, 28 of 30, 18 of 20 | 99.87%, 99.57%, 27 of 30, 18 of 20 |
| Size | about 105,000 cells | 105,682 cells after synthesis | 106,429 cells after synthesis | the same netlist |
| Power | 104.0 mW (2.0), 815.7 pJ a cycle (3.0) | 95.64 mW | 96.07 mW, 753.5 pJ | 112.12 mW, 747.5 pJ |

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
| `make layout-pictures` | the floorplan picture above and the picture of the routed layout |
| `make bench`, `make function` | the testbench at both grades, and with mutants and coverage |
| `make views` | writes and checks the hand-off views |
| `make check-floorplan`, `check-scan`, `check-fourstate`, `check-slice`, `check-em`, `check-clock`, `equiv-synth`, `equiv-layout` | the own checks |
| `make docs` | builds every document and fails on a warning |

## 4 Closed and Open

Release 3.0 is closed at commit b079a6c. `make signoff
SIGNOFF_ARGS=--release` in a clean clone of that commit gave SIGNOFF PASS
with the release bars at both grades, 30 checks each (run signoff-12),
every own check passed, and nothing is listed in `signoff/pending`. The
kit's extra DRC rules passed on the same GDS in run signoff-11. The views
check passed all 23 items on the final layout, with each planted fault
failing its item (Integration Notes, section 7). CI passed 17 of 17 steps in
873 s on a clean clone (Hintonia-CHN Runs). Release 2.0 is closed at commit
cc21525, and releases 1.0 and 1.1 at commit 0a96083. Their layouts were
rebuilt from those commits with the checksums above on the machine of run
signoff-11.

The weaknesses of release 3.0 are listed below with their runs.

- The SRAM read now ends after the SRAM's next clock edge at the slow
  corner (6.95 ns with the derate against 6.667 ns). The macro's Liberty
  gives no minimum cycle time, so no check covers the macro's own cycle at
  150 MHz (Plan Review, finding G2).
- The worst setup path of the fast grade is an echo buffer read, at
  +0.110 ns, and the read lead is set on placement estimates (runs clock-03
  and signoff-11).
- The capture registers clock 1.0 ns after their SRAMs, so the `clk`
  registers spread over 0.96 ns at the slow corner (1.387 to 2.348 ns), and
  their scan inputs need hold buffers (run clock-03).
- At the fast grade the sign-off mutant check catches 27 of 30: the
  register port payload mutant that `port_resets` catches at 7.843 ns
  survives at 6.667 ns, and one branch of the register port is not reached.
  The testbench cannot show it at the ports at that period, and an internal
  check in `make bench-internal` catches it at both periods (run
  signoff-11, Hintonia-CHN Verification, sections 3.4 and 3.5).
- The read lead was kept on the replica store, whose read fits without it
  (Plan Review, section 4).

The known weaknesses of release 2.0, which release 3.0 keeps, are listed
below with their runs.

- The channelizer gate's registers arrive 0.214 ns and the compressor's
  0.164 ns after the free-running ones (slow corner), because the trunk is
  balanced on placement estimates. The drop buffers cost 0.26 mW (run
  clock-02).
- Data nets are held to 0.75 ns of slew, because the flow reads long, weak
  nets 0.5 to 0.6 ns faster than sign-off. That costs 1.3 mW (run power-03).
- Sizing by slack after routing recovers only 0.06 mW (run clock-01).
- Operand isolation of the tap multipliers, worth at most 2.3 mW, was not
  built (run power-02).
- The surviving mutants are the compressor's sample line never reset, its
  busy term inverted, and a bit of the channelizer hold count and the FFT
  end-mark term stuck at 1. The internal checks catch the last two (run
  signoff-07, Hintonia-CHN Verification, section 2.7).
- The quantizer's lower exponent clamp is unreachable, the one uncovered
  branch (run signoff-07).
- The internal checks run in the simulator only (`make bench-internal`),
  not in sign-off, and the register bank checks rest during scan shift (CI
  on commit 5beafb6).
- Sign-off allows twelve testbench runs, so the SET_FREE checks share the
  `core_reset` run (run signoff-07, Hintonia-CHN Verification, section 2.8).
- The density rules were not run (no metal fill), the extra DRC rules ran
  only in a check of their own, and the SRAMs are checked at their
  boundaries (run signoff-07, section 6).
- The static drop is taken at the typical corner with assumed feeds every
  400 um, and the 125 C current margin is an estimate (run signoff-07,
  Integration Notes, section 4).
- The stand-alone SDC's timer counts the SRAM clock pins into the mean
  without the layout database, so its slacks sit up to 0.76 ps from
  sign-off's in release 3.0 (1.38 ps in release 2.0; tolerance 2.0 ps;
  Integration Notes, section 7).
- `cfg_clk`'s insertion moves between layouts (0.732 ns in run power-03,
  1.018 ns in release 2.0, 0.810 ns in release 3.0 at the slow corner) for
  a cause not looked into. The chip balances to each release's figure
  (Integration Notes, section 2).
- The sign-off RTL check settles 416 of 40,919 compare points on random
  cycles only, and the own equivalence check proves the layout netlist in
  full (run signoff-07).
- The timing models leave out the register port's crossing bounds, which
  the chip must repeat (views of run signoff-07, Integration Notes,
  section 7.2).
- The flow's global-route reserves (Metal2 0.45, Metal3 0.35, Metal4 0.15,
  Metal5 0.10) are above the platform's own 0.05 on every layer. Reserves of
  0.65 on Metal2 and 0.50 on Metal3 are only a guide to the detailed
  router's run time, not a rule. At those reserves release 2.0's tree
  overflows 178 gcell edges by at most two tracks in one pass, mostly at
  the west end of the compressor (run clock-02).
- Each make of the layout merges the `base` variant's GDS again (about
  30 s), because the stock flow's merge target depends on a target that is
  always remade (run eco1-02).
- The functional ECO stage (`make functional-eco`) was last run for release
  1.1 (run eco1-01).
