# Hintonia-CHN

Hintonia-CHN is the channelizer of a spaceborne SAR data processor: an
8-subband critically sampled polyphase filter bank with a streaming 8-point
FFT, range compression of each subband against a programmed replica
(20 complex taps), and a block-adaptive quantizer that codes 32-sample blocks
at 2 to 6 bits behind a 32-bit valid/ready downlink stream. It is one flat
block, `chn_top`, in IHP SG13G2 at 127.5 MHz, with about 106,000 cells and ten
SRAMs.

![Routed layout](runs/layout.png)

**Status: release 2.0, SIGNOFF PASS.** Release 2.0 (register version 0x02,
95.6 mW on the workload against release 1.1's 115.6 mW) is laid out on
release 1.0's outline and pins, with a clock tree 0.22 ns shallower than
release 1.0's. `make signoff SIGNOFF_ARGS=--release` in a clean clone of
commit cc21525 gave SIGNOFF PASS with the release bars, 30 checks passed, and
every own check passed (run signoff-08, the same layout as run signoff-07),
and so did the same command at commit 225d2a9 (run signoff-09).
Releases 1.0 and 1.1 stay signed off and are rebuilt bit for bit from
commit 0a96083. What is closed and open is listed in section "Closed and
open".

## Releases

Each release is rebuilt from its commit with the make command below. The
checksum is the SHA-256 of the routed DEF (first 16 digits).

| Release | Function | Commit | Rebuild and sign-off | Routed DEF | Sign-off run |
|---|---|---|---|---|---|
| 2.0 | register version 0x02, power revision | cc21525 | `make signoff SIGNOFF_ARGS=--release` (layout alone: `make eco`; views: `make views`) | e8f6c19429ccf5cb | signoff-08 (commit cc21525), signoff-07 (commit 63bf0b0), signoff-09 (commit 225d2a9) |
| 1.1 | register version 0x02 (SET_FREE) as a functional ECO on release 1.0 | 0a96083 | `make signoff-eco1 SIGNOFF_ARGS=--release` (layout alone: `make eco1`) | f9235ca25488535c | eco1-01 (commit bf922a8), eco1-02 |
| 1.0 | register version 0x01 | 0a96083 (RTL of ae26d5c) | `make signoff SIGNOFF_ARGS=--release` (layout alone: `make eco`) | 4a57944d48180a27 | signoff-05 (commit d8dc419) |

Both routed DEFs of releases 1.0 and 1.1 were rebuilt with these checksums
from a clean clone of commit 0a96083 in run eco1-02, and again on the
machines of runs signoff-06 and signoff-07 (`make eco1`, which builds
both). Their views are written in such a clone with `make
views VIEWS_RELEASE=1.0` or `1.1`. An earlier layout of release 2.0, with
the first clock trunk (commit 20ef75f, DEF ae8c162b6b0fdea1), was signed off
in run signoff-06 and is replaced by the layout above, whose shorter trunk
nets take 0.35 ns off the mean clock insertion (run clock-02). The commits after
cc21525 add the port figures report (`make port-figures`), documents and
run records only, and change no input of the layout or of sign-off.

## Release 2.0

Release 2.0 is the next base layer of the block: register version 0x02 in
the RTL, the outline, pins and pin order of release 1.0, every target of the
specification, and 17% (95.6 mW against 115.6 mW) less power on the
workload. Run power-01 measured the folded design before any change and ranked the causes by unit;
the changes follow that ranking.

- **Release 1.1 folded in.** The SET_FREE patch is part of `rtl/`,
  `model/`, `tb/` and `tests/cases/`. The ECO variant and its patch are
  retired; the functional ECO stage stays as a general script
  (`flow/functional_eco.tcl` with `flow/eco_cones.py`, `make
  functional-eco`), not run at this release.
- **Pins of release 1.0.** The pin placer had moved the formatter, downlink
  and scan pins with the new netlist, so the flow now fixes every signal
  pin at its release 1.0 place, from a table written from release 1.0's
  routed DEF (`flow/pin_places.txt`).
- **Channelizer clock gate.** The polyphase filter and the FFT stop their
  clock once they have drained after a window's last sample, and the input
  unit's registered valid opens the gate in time for the next sample
  (Design Specification, section 5.8). The change was reviewed case by case
  (Plan Review, section 3); the review found three faults in the checks and
  the text and none in the RTL.
- **Register file clock gates.** The 32 coefficient words, the line
  settings, the six counters, the replica access and the read data sit
  behind 41 gates opened by their own writes or events (section 5.9). One
  word a bank replaces each word's load multiplexers, so the netlist is
  2,998 cells smaller. The replica store's read enable is now raised only
  with its select; every other SRAM select was already tied to an access.
- **Clock trunk.** The top of the clock tree is a trunk along the strip, an
  entry buffer, a root in the middle and three halving levels to eight
  column taps, with the units' gates at the roots of their groups and every
  tap and gate hung on the trunk net that balances it (section 10.2, run
  clock-01). A branch, SRAM group or gate more than 100 um from its trunk
  buffer hangs on a drop buffer beside that buffer, so the trunk's nets stay
  short. Without that, the branches that balancing had moved up the trunk
  left its root net 4 mm long, and the routed tree came out 0.35 ns deeper
  and four times as skewed as its placement estimate (run clock-02).
- **Data slew in the flow.** Sign-off's worst paths, the register read
  paths, ran through weak cells with 1.3 to 1.9 ns of slew on long nets,
  where the flow's delays fell 0.5 to 0.6 ns below sign-off's. The flow now
  holds data nets to 0.75 ns (run power-03).
- **Sizing after routing.** The routed ECO sizes cells down by slack, a
  strength at a time, and takes back any change on a path left under
  0.7 ns (run clock-01). It gives little here, 0.06 mW, because the repair
  after the tree has already sized most cells down.
- **Compressor operands** were measured and left alone: 14% of the
  sample line's shifts feed no kept product, which bounds the gain at about
  2.3 mW against isolation gates on the compressor's timing paths (run
  power-02).

## Power

Power is the sign-off command's `power_mw` on the testbench's workload (two
12,288-sample windows at 60% duty) at the typical corner, split by unit and
group with `make power-table` (`checks/power/power_table.py`), which adds
up to the run's figures. All values are in mW.

| Unit | power-01 (folded design, release 1.0 flow) | power-02 (gates, release 1.0 tree) | signoff-06 (first trunk) | signoff-07 (release 2.0) |
|---|---|---|---|---|
| input and line queue | 1.19 | 1.19 | 1.20 | 1.17 |
| polyphase filter | 20.99 | 16.84 | 16.88 | 16.93 |
| FFT | 12.14 | 9.17 | 9.35 | 9.38 |
| echo buffers | 9.33 | 9.18 | 8.86 | 8.83 |
| compressor | 35.71 | 35.51 | 35.49 | 35.50 |
| replica store | 1.38 | 1.18 | 1.20 | 1.19 |
| quantizer | 5.27 | 5.23 | 5.30 | 5.35 |
| packer and output FIFO | 1.59 | 1.60 | 1.59 | 1.59 |
| register file and port | 7.48 | 0.72 | 0.72 | 0.73 |
| clock tree | 22.31 | 16.25 | 14.71 | 14.97 |
| **total** | **117.39** | **96.85** | **95.32** | **95.64** |

| Group | power-01 | power-02 | signoff-06 | signoff-07 |
|---|---|---|---|---|
| clock | 22.31 | 16.25 | 14.71 | 14.97 |
| sequential | 66.12 | 51.87 | 50.58 | 50.59 |
| combinational | 27.46 | 27.43 | 28.73 | 28.78 |
| macro | 1.50 | 1.30 | 1.30 | 1.30 |
| leakage | 0.026 | 0.026 | 0.026 | 0.026 |

Release 1.1's sign-off figure was 115.6 mW (run eco1-01). The drop buffers
that keep the clock trunk's nets short cost 0.26 mW of clock power against
the first trunk (signoff-06). In run power-01
the first window took 165.9 mW and the gap after it 79.7 mW, 20.9 mW of
which were the filter bank and the FFT clocked without a sample (run
power-01, section 3).

## Clock Tree

The figures below come from the project's clock report (`make check-clock`
on the routed `eco` database) and from the sign-off runs. Latencies are at
the registers of `clk`, minimum, mean and maximum, in ns, and skew is their
spread.

| Figure | Release 1.0 | Release 2.0, first trunk (signoff-06) | Release 2.0 (signoff-07) |
|---|---|---|---|
| clock tree buffers on `clk` | 1,962 | 2,213 | 2,197 |
| levels from the port to a register | 10 to 16 | 3 to 11 | 5 to 11 |
| clock gates | 2 | 44 | 44 |
| latency at the slow corner | 1.529 / 1.815 / 1.941 | 1.197 / 1.941 / 2.692 | 1.302 / 1.595 / 1.695 |
| skew over every register, slow | 0.412 | 1.495 | 0.393 |
| latency at the fast corner | 0.694 / 0.809 / 0.861 | 0.589 / 0.911 / 1.220 | 0.586 / 0.706 / 0.746 |
| skew over every register, fast | 0.167 | 0.631 | 0.160 |
| port skew at sign-off, `clk`, slow | 0.286 (run signoff-05) | met (clocks check) | 0.280 (limit 0.5) |
| clock power on the workload | 20.3 mW (run signoff-02) | 14.71 mW | 14.97 mW |

The first trunk's balance script moved branches up the trunk to balance
them, but left them where they were placed, so the root's net ran 4 mm and
every net below it 1.2 to 2.2 mm: the routes read the tree 0.6 to 0.9 ns
deeper than the placement estimates on which it had been balanced. Release
2.0 hangs every far load on a drop buffer beside its trunk buffer, and its
tree is 0.22 ns shallower at the slow corner than release 1.0's and as
evenly skewed (run clock-02). The chip balances that insertion (Integration
Notes, section 2.3).

## Targets and results

The table below holds each target of the specification against the
measured result of release 2.0 beside release 1.1's, with the runs that
gave them (records in `runs/`). Run signoff-08 repeated run signoff-07 on the
release commit with the same routed layout and figures.

| Target | Specification | Release 1.1 (run eco1-01, commit bf922a8) | Release 2.0 (run signoff-07, commit 63bf0b0) |
|---|---|---|---|
| Function | bit-exact against the model | 12 of 12 testbench runs pass on RTL, synthesized and final netlists | the same, and the internal checks and directed clock gate cases of `make bench-internal` |
| Throughput | 12,288-sample windows, 60% duty, no loss | 12,288 samples, 60%, 2 windows, 0 lost | the same |
| Core clock | 127.5 MHz at slow_1p08V_125C, 5% OCV, 235 ps | setup slack +0.192 ns | +0.488 ns |
| Hold | at every corner, 50 ps | +0.122 ns (fast), +0.423 ns (slow) | +0.123 ns (fast), +0.407 ns (slow) |
| Register port | 50 MHz, asynchronous | met, crossings bounded and listed | the same |
| Scan shift | 25 MHz, ten chains | setup +22.8 ns, hold +0.122 ns; chains of 1,266 to 1,269 | setup +24.9 ns, recovery +22.7 ns, hold +0.123 ns; chains of 1,267 and 1,268 |
| Port budgets | 3.1 ns, 3.5 ns, 9 ns from mean arrival | met; port skew 0.287 ns | met; port skew 0.280 ns |
| Outline and pins | about 3:1, 63% start utilization; die area 4,670,000 to 4,677,000 um2 | 3,757.92 x 1,243.62 um (4,673,424 um2), 62.8%; release 1.0's pins | the same outline, 61.9% at the start; release 1.0's pins and pin order |
| Layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | met (routing check) | met |
| Static IR drop | 3% per rail | 0.155% (VDD), 0.141% (VSS), fed at chip-grid crossings every 400 um | 0.121% (VDD), 0.101% (VSS), fed at chip-grid crossings every 400 um |
| Grid current | within the LEF's DC limits | worst 0.35 of the limit at 105 C (own check) | worst 0.330 of the limit at 105 C, 1,095,270 items (own check on the run's current files) |
| Slice placement | every slice register within 10 um of its site | 8,298 of 8,298 at 0 um (own check) | the same |
| DRC, LVS | clean | DRC clean (main rules; extra rules in eco1-02), LVS clean | DRC clean (main rules; extra rules in a DRC run of their own on the same layout), LVS clean |
| Coverage, mutants | at least 90%, 85% and 70% | 99.87% of lines, 99.78% of branches; 28 of 30 mutants, 19 of 20 in control logic | 99.87% of lines, 99.78% of branches; 28 of 30 mutants, 18 of 20 in control logic |
| Size | about 105,000 cells | 108,349 after synthesis of the patched RTL; the layout keeps release 1.0's netlist with 234 cells added and 108 removed | 105,682 standard cells after synthesis and ten SRAMs |
| Power | at most 104.0 mW (release 2.0 goal) | 115.6 mW on the workload at the typical corner | 95.64 mW on the workload at the typical corner |

## Views

`make views` writes the hand-off views of release 2.0 into
`build/views/2.0` and checks them (Integration Notes, section 7): the SPEF
against the sign-off command's extraction at both corners, the timing
models within 15 ps of the flat block, the stand-alone SDC's port slacks
within 2 ps of sign-off's, and the LEF's signal pins equal to release 1.0's
in name, direction, layer and place. The SDC's budgets are measured in
sign-off's own timer, one corner a session, and aimed at the register that
sign-off's budget helper picks at each corner. `make views-check-bad` plants
a fault in each and sees it fail. On the layout of run signoff-07 (DEF
e8f6c19429ccf5cb) all 17 items passed, the SDC's port slacks within
1.38 ps of sign-off's at the slow corner and 0.40 ps at the fast corner,
and each of the four planted faults (timing model, LEF against GDS,
parasitics, release pins) failed its check. A second `make views` on the
layout of run signoff-08 gave the same checksum for every view but the GDS,
whose structure dates differ; KLayout's layout comparison found the two GDS
files equal, and the `base` variant's GDS different. The checksums of the
views follow.

| View | File | SHA-256 (first 16 digits) |
|---|---|---|
| GDS | `chn_top.gds` | 7fd69062acec7912 |
| LEF | `chn_top.lef` | 222778b565dc0744 |
| Netlist | `chn_top.v` | 65978108dbb9940b |
| Liberty, slow | `chn_top_slow_1p08V_125C.lib` | 1a6e503032634358 |
| Liberty, fast | `chn_top_fast_1p32V_m40C.lib` | 6cbb9f9254d8bbbd |
| SPEF, slow | `chn_top_slow.spef` | 7cd999837b8cfa23 |
| SPEF, fast | `chn_top_fast.spef` | 4bdb1be8ed1af2d1 |
| SDC, functional | `chn_top_func.sdc` | 1330dd757587c2b6 |
| SDC, shift | `chn_top_shift.sdc` | 00007c7b5e20e227 |

## Building

The project needs the installed `signoff` command (the sign-off checks),
OpenROAD-flow-scripts and the IHP SG13G2 PDK under `$FLOW_HOME` and
`$PDK_ROOT`, Python 3 with docutils, Verilator and KLayout. The tools that
run synthesis, layout, simulation and equivalence checking are named in
`tools/`, with their versions and the steps they run (`tools/README.rst`).

| Command | What it does |
|---|---|
| `make ci` | the test command: model self-test, documents, testbench with mutants and coverage, internal checks, synthesis, placement, floorplan check, early sign-off on the placed design and routing, then the routed checks beside the clock tree, scan, reset state, slice placement and equivalence checks; ends with `N passed, N failed` |
| `make signoff` | rebuilds release 2.0 from a clean checkout and runs the own checks, the sign-off command and the grid current check; `SIGNOFF_ARGS=--release` applies the release bars |
| `make views`, `make views-check-bad` | writes and checks the hand-off views in `build/views/2.0`; shows the model, LEF, SPEF and release pin checks failing on planted faults |
| `make bench`, `make function` | the twelve testbench runs through the sign-off command; with mutants and coverage |
| `make bench-internal` | testbench runs and the directed clock gate cases with the checks that read state inside the design |
| `make power-table`, `make power-split` | power of a sign-off run by unit and group; power of the workload's first window and of the gap after it |
| `make port-figures` | port register arrivals of a sign-off run and the hold that each input group needs at its pins (Integration Notes, sections 2.2 and 3) |
| `make cases` | writes the test cases again from the reference model |
| `make synth`, `make place`, `make route`, `make eco` | the flow, each stage saved and restarted where its inputs changed |
| `make functional-eco ECO_NAME=... ECO_NETLIST=...` | a functional ECO of a changed netlist on the routed database, as a flow variant (last run as release 1.1's ECO) |
| `make check-floorplan`, `make check-scan`, `make check-fourstate`, `make check-slice`, `make check-em`, `make check-clock` | own checks of the floorplan and scan targets, the scan chains, the reset state, the slice placement, the grid's current density and the clock tree |
| `make equiv-synth`, `make equiv-layout` | equivalence of the synthesized and the layout netlist with the RTL |
| `make congestion-map` | congestion and placement density maps of the routed layout |
| `make route-reserves` | a measurement of the built tree's global route at other Metal2 and Metal3 reserves, with congestion allowed |
| `make docs` | builds every document and fails on any warning |

`build/` should be a link to a folder outside the checkout; every result is
rebuilt from the committed files.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | self-checking top-level testbench |
| `model/` | bit-exact reference model, case generator and occupancy model |
| `tests/cases/` | generated stimulus and expected output of each run |
| `constraints/` | SDC for the functional and shift modes, and the flow's copy |
| `flow/` | flow settings, floorplan, macro, pin, power grid, scan, slice placement, clock trunk, repair and ECO scripts, the hand-off views and the congestion map |
| `checks/` | the project's own checks (floorplan, scan, four-state, internal testbench checks and directed gate cases, clock, slice, grid current, equivalence, power table, documents, CI) |
| `signoff/` | sign-off configuration and the specification's limits |
| `doc/` | specification, interface, integration notes, verification plan and reviews |
| `runs/` | table of runs, run records, the layout and congestion pictures and the sign-off record |
| `tools/` | the tool-specific settings, scripts and versions |

## Closed and open

Release 2.0 (SIGNOFF PASS, runs signoff-07 and signoff-08):

- Closed: register version 0x02 in the RTL; the outline, pins and pin order
  of release 1.0 (routed pins equal `flow/pin_places.txt`, written from
  release 1.0's DEF); every target of the specification and SIGNOFF PASS
  with the release bars (30 checks); the power goal of at most 104.0 mW in
  the sign-off configuration (95.64 mW); the slice placement (8,298 of 8,298
  registers at their sites) and every own check of `make signoff`, the grid
  current at worst 0.330 of the LEF's limit; a clock tree shallower than
  release 1.0's (mean 1.595 against 1.815 ns at the slow corner, run
  clock-02); the hand-off views (17 of 17 items of the views check on the
  final layout, each planted fault failing); the kit's extra DRC rules on
  the final layout (run signoff-07, section 6); the global route of the new
  netlist judged against reserves of 0.65 and 0.50 (run clock-02); CI
  within its 30-minute aim (846 s on a clean clone of commit 5beafb6).
- Open: nothing is listed in `signoff/pending`, because the sign-off command
  passed. The density rules were not run (the block has no metal fill).

Release 1.1 and release 1.0 are closed at commit 0a96083 (runs eco1-01,
eco1-02 and signoff-05), and nothing was listed in `signoff/pending` for
either.

Own checks that stand beside the sign-off command: the floorplan and scan
targets (`checks/floorplan`), the scan chains (`checks/scan`), the reset
state (`checks/fourstate`), the clock tree by leaf group (`checks/clock`),
the slice placement (`checks/slice`), the grid's DC current density
(`checks/em`), the equivalence of the synthesized and layout netlists with
the RTL (`checks/equiv`), run by `make signoff` and passing in runs
signoff-07 and signoff-08; the internal testbench checks and the directed
clock gate cases (`checks/bench`) and the documents (`checks/docs`),
passing in CI; and the hand-off views (`flow/views_check.py`), run by `make
views`.

CI (`make ci`, called by `.ci/run`) runs the testbench with mutants and
coverage, the internal checks and the directed gate cases, synthesis,
placement, the floorplan check, the early sign-off of the placed design,
routing and the routed ECO, and on the layout the sign-off command's
routing, antenna, grid, macro, parasitics, slack and constraint checks
beside the clock tree, scan, reset state, slice placement and equivalence
checks. Left to `make signoff`: DRC, LVS, static drop and the grid current
check, gate-level simulation, the RTL, structure, crossing, clock,
electrical, SDC, exception, size, placement, power, goals and record
checks; the hand-off views are left to `make views`. On a clean clone of
commit 5beafb6 with an empty home folder, CI passed 16 of 16 steps in 846 s, with nothing beside
it but one single-threaded DRC job of the extra-rules run (run signoff-07,
section 6). Its critical path was synthesis (10 s), placement (39 s),
routing (150 s) and the routed checks of the sign-off command (523 s); the
testbench lane with mutants and coverage took 307 s. A clean clone of
commit 8483991, on the machine before this one, had taken 1,746 s alone.

Known weaknesses, left as they are:

- The trunk's taps and gates are balanced on placement estimates. With
  the trunk nets kept short the routed tree follows them, but the channelizer
  gate's registers still arrive 0.214 ns and the compressor's 0.164 ns after
  the free-running registers at the slow corner (run clock-02). The drop
  buffers cost 0.26 mW of clock power.
- The flow's data nets are held to 0.75 ns of slew because the flow's own
  extraction reads long, weakly driven nets 0.5 to 0.6 ns faster than
  sign-off's. That costs about 1.3 mW (run power-03).
- Sizing by slack after routing recovers only 0.06 mW (run clock-01).
- Operand isolation of the compressor's tap multipliers was not built; the
  workload's products without a valid result bound its gain at about
  2.3 mW (run power-02).
- Surviving mutants in the testbench lane: the compressor's sample line
  never reset, the compressor's busy term inverted, and, new with the
  channelizer gate, a bit of its hold count and its FFT end-mark term stuck
  at 1, both of which only hold the gate open (Hintonia-CHN Verification,
  section 2.7). The internal checks catch the last two.
- The quantizer's lower exponent clamp is unreachable, shown in the
  verification plan, and stays the one uncovered branch.
- The testbench is fixed, and the checks new in this release stand beside
  it in `checks/bench`, run by `make bench-internal` in the simulator only
  and not by the sign-off command. The register bank checks rest during
  scan shift, which opens every gate.
- The sign-off command allows twelve testbench runs, so the SET_FREE checks
  are part of the `core_reset` run rather than a run of their own, and a
  STATUS write in the exact cycle of the event is swept across it (Hintonia-CHN
  Verification, section 2.8).
- The density rules were not run on release 2.0, whose block has no metal
  fill. A release run leaves the kit's extra DRC rules out at this size, so
  they were run in a DRC check of their own on the same layout, and passed
  (run signoff-07, section 6). The SRAMs are checked only at their
  boundaries.
- The static drop is measured at the typical corner, fed at assumed
  chip-grid crossings every 400 um. The LEF's current limits hold for 105 C;
  the margin at 125 C is an estimate with an assumed activation energy.
- The stand-alone SDC is written in sign-off's timer without the layout
  database, where the budget helper counts the 19 SRAM clock pins into the
  mean arrival; the sign-off run does not. At the slow corner its reference
  therefore sits near another register, and the SDC's port slacks are
  1.38 ps off sign-off's against a 2.0 ps tolerance (Integration Notes,
  section 2.3).
- `cfg_clk` arrives 0.29 ns later at the slow corner than on the layout of
  run power-03 (1.018 against 0.732 ns), with 19 buffers in place of 20. Its
  cause was not looked into; sign-off's checks pass.
- The sign-off command's RTL check settles 416 of its 40,919 compare points
  on 20,000 random cycles only; the project's own equivalence check proves
  the layout netlist equal to the RTL (run signoff-07).
- The timing models leave out the register port's crossing bounds, which
  the chip's constraints must repeat (Integration Notes, section 7.2).
- The global-route reserves are below the usual IHP values (Metal2 0.45,
  Metal3 0.35, Metal4 0.15, Metal5 0.10). The platform's own setting is 0.05
  on every layer; 0.65 on Metal2 and 0.50 on Metal3 are a guide to the
  detailed router's run time, not the kit's figure. At those reserves the
  tree of release 2.0 overflows in one pass on 178 gcell edges by at most
  two tracks, most at the west end of the compressor (`make
  route-reserves`, run clock-02).
- Each make of the layout merges the `base` variant's GDS again (about
  30 s), because the stock flow's merge target depends on a target that is
  always remade. The released GDS is the `eco` variant's.
- The functional ECO stage (`make functional-eco`) was last run as release
  1.1's ECO and is not run at this release.
