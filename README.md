# Hintonia-CHN

Hintonia-CHN is the channelizer of a spaceborne SAR data processor: an
8-subband critically sampled polyphase filter bank with a streaming 8-point
FFT, range compression of each subband against a programmed replica
(20 complex taps), and a block-adaptive quantizer that codes 32-sample blocks
at 2 to 6 bits behind a 32-bit valid/ready downlink stream. It is one flat
block, `chn_top`, in IHP SG13G2 at 127.5 MHz, with about 108,000 cells and ten
SRAMs.

![Routed layout](runs/layout.png)

**Status: release 1.1, SIGNOFF PASS.** Release 1.1 adds the SET_FREE
interrupt as a functional ECO on release 1.0's routed layout. `make
signoff-eco1` gave SIGNOFF PASS with the release bars in run eco1-01
(commit bf922a8), after the record run of the same layout (commit d8dc419).
Release 1.0 is still rebuilt bit for bit (routed DEF checksum
4a57944d48180a27) and gave SIGNOFF PASS with the release bars again in run
signoff-05 (commit d8dc419). The own checks passed in both runs. On a new
machine, run eco1-02 (commit 0a96083) rebuilt both routed DEFs with the same
checksums from a clean clone, passed CI and wrote every view of both
releases again with the same checksums, the GDS files' time stamps aside;
its sign-off run without the release bars gave SIGNOFF PASS with the kit's
extra DRC rules as well.

The code of release 1.1 (the patch, the ECO stage, its sign-off
configuration and its checks) is that of commit 0a96083, which CI passed on
a clean clone; the commits after it change only records and documents.

## Release 1.1

Software that reloads one replica set while lines still use the other had
to poll `SETS_BUSY`. Register version 0x02 adds STATUS bit 6, SET_FREE, set
when a bit of `SETS_BUSY` falls and enabled onto `cfg_irq` by `IRQ_ENABLE`
bit 6 (Hintonia-CHN Interface Specification, section 7.3, which also gives
the order in which software clears it and reads `SETS_BUSY`). The ports,
pins, outline, power grid and clock tree are those of release 1.0.

The change was made as a functional ECO, so `rtl/`, `tb/`, `model/` and
the flow stay at release 1.0 and rebuild it bit for bit:

- `eco/chn_eco1.patch` holds the RTL, model, case generator and testbench
  changes. make applies it to a copy under `build/eco1`, regenerates the
  copy's cases, and synthesizes the copy with the released script.
- `flow/eco_cones.py` finds the four changed and four added registers by
  simulating both synthesized netlists, and `flow/eco1.tcl` works on
  release 1.0's routed database as the flow variant `eco1`: it brings in
  173 gates and the four flip-flops, removes 108 dead gates, stitches the
  flip-flops into chains 2 and 3, buffers the released nets that the new
  gates would slow down, places the new cells with every released cell
  locked, and reroutes only the touched nets. Run eco1-01 gives its figures
  and the trials that decided it.
- `signoff/chn_eco1.toml` signs the ECO off with the same limits, a
  `[frozen]` table against release 1.0 (ports, pins, pin order, outline,
  placement and clock tree kept; the four flip-flops and the 108 removed
  gates excepted) and goals on the ECO's size.

The picture below shows the ECO's cells, highlighted, in the part of the
block that holds them (x from 115 to 1,295 um, y from 782 to 937 um).

![Cells of the ECO](runs/eco1-cells.png)

The frozen check of run eco1-01 counted 234 cells added (4 flip-flops, 173
gates, 57 buffers), 108 removed, none moved or resized, and 749 nets
rerouted. The worst setup path, release 1.0's register read path, went from
+0.080 to +0.192 ns.

The views of release 1.1 were written by `make views VIEWS_RELEASE=1.1`
from the ECO layout and checked like release 1.0's (Hintonia-CHN
Integration Notes, section 7); its LEF equals release 1.0's in pins and
obstructions. The checksums come from run eco1-01; run eco1-02 wrote the
same views again, and its planted faults failed their checks on release
1.1's layout.

| View | File | SHA-256 (first 16 digits) |
|---|---|---|
| GDS | `chn_top.gds` | 97893337eddcc83b |
| LEF | `chn_top.lef` | e7e24facd0682c83 |
| Netlist | `chn_top.v` | 4ecfd0653733290e |
| Liberty, slow | `chn_top_slow_1p08V_125C.lib` | 9d352c9958274c1b |
| Liberty, fast | `chn_top_fast_1p32V_m40C.lib` | 70d86aeacc0e12c7 |
| SPEF, slow | `chn_top_slow.spef` | 11d2a993e69dbdd8 |
| SPEF, fast | `chn_top_fast.spef` | eca17eab7e188edd |
| SDC, functional | `chn_top_func.sdc` | 226946e98feeced4 |
| SDC, shift | `chn_top_shift.sdc` | 66d5918172db3153 |

## Release 1.0

Release 1.0 is commit 26c6ea7, signed off in runs signoff-03 and signoff-04.
Its views are now written with the kit's via and wire resistance at each
corner and with derated timing models, so the SPEF and Liberty views differ
from those first released. The checksums below come from run eco1-01, in
which the views of both releases were written; the GDS carries the time it
was written, so its checksum changes on each rebuild.

| View | File | SHA-256 (first 16 digits) |
|---|---|---|
| GDS | `chn_top.gds` | c5a22350825ca02d |
| LEF | `chn_top.lef` | e7e24facd0682c83 |
| Netlist | `chn_top.v` | 2300dcd31cb1e37f |
| Liberty, slow | `chn_top_slow_1p08V_125C.lib` | abff92593b431904 (first released as d4d3070ce71d4532) |
| Liberty, fast | `chn_top_fast_1p32V_m40C.lib` | ae665aba9a0ae135 (first released as 53ab9371a53537a0) |
| SPEF, slow | `chn_top_slow.spef` | 60f86d1f6fbf3974 (first released as 0b26fcab4662d4b3) |
| SPEF, fast | `chn_top_fast.spef` | c6cf13f84193e0d6 (first released as b38355a92ebeec52) |
| SDC, functional | `chn_top_func.sdc` | 6dfa437176e55582 |
| SDC, shift | `chn_top_shift.sdc` | 7e9eb82b26cddc17 |

The integration notes (`doc/integration.rst`) give the clock latency and
skew, the hold that each input needs at the clock pin, the chip grid that
the block expects, its share of the drop budget, the scan chains and the pin
table.

## Targets and results

The table below holds each target of the specification against the
measured result of each release, with the run that gave it (records in
`runs/`). Release 1.0's layout is rebuilt bit for bit from a clean checkout
(routed DEF checksum 4a57944d48180a27) from the RTL of commit ae26d5c, and
release 1.1's (checksum f9235ca25488535c) from that layout and the patch.

| Target | Specification | Release 1.0 (run signoff-05, commit d8dc419) | Release 1.1 (run eco1-01, commit bf922a8) |
|---|---|---|---|
| Function | bit-exact against the model | 12 of 12 testbench runs pass on RTL, synthesized and final netlists | the same, with the version 0x02 testbench |
| Throughput | 12,288-sample windows, 60% duty, no loss | 12,288 samples, 60%, 2 windows, 0 lost | the same |
| Core clock | 127.5 MHz at slow_1p08V_125C, 5% OCV, 235 ps | setup slack +0.080 ns | +0.192 ns |
| Hold | at every corner, 50 ps | +0.122 ns (fast), +0.423 ns (slow) | +0.122 ns (fast), +0.423 ns (slow) |
| Register port | 50 MHz, asynchronous | met, crossings bounded and listed | the same |
| Scan shift | 25 MHz, ten chains | setup +22.8 ns, hold +0.122 ns; chains of 1,266 to 1,267 | setup +22.8 ns, hold +0.122 ns; chains of 1,266 to 1,269 |
| Port budgets | 3.1 ns, 3.5 ns, 9 ns from mean arrival | met; port skew 0.286 ns | met |
| Outline | about 3:1, 63% start utilization; die area 4,670,000 to 4,677,000 um2 | 3,757.92 x 1,243.62 um (4,673,424 um2), 62.8% | the same outline |
| Layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | met (routing check) | met |
| Static IR drop | 3% per rail | 0.155% (VDD), 0.141% (VSS), fed at chip-grid crossings every 400 um | 0.155% (VDD), 0.141% (VSS) |
| Grid current | within the LEF's DC limits | worst 0.35 of the limit at 105 C (own check) | worst 0.35 of the limit at 105 C (own check) |
| Slice placement | every slice register within 10 um of its site | 8,298 of 8,298 at 0 um (own check) | the same |
| Frozen layout | ports, pins, outline, placement and clock tree of release 1.0 | -- | kept; 234 cells added, 108 removed, 0 moved or resized, 749 nets rerouted |
| DRC, LVS | clean | DRC clean (main rules; extra rules in signoff-03), LVS clean | DRC clean (main rules; extra rules in eco1-02), LVS clean |
| Coverage, mutants | at least 90%, 85% and 70% | 99.87% of lines, 99.78% of branches; 28 of 30 mutants, 19 of 20 in control logic | 99.87% of lines, 99.78% of branches; 28 of 30 mutants, 19 of 20 in control logic |
| Size | about 105,000 cells | 108,406 standard cells after synthesis and ten SRAMs | 108,349 after synthesis of the patched RTL; the layout keeps release 1.0's netlist with 234 cells added and 108 removed |
| Power | (no target) | 115.6 mW on the workload at the typical corner | 115.6 mW |

## Building

The project needs the installed `signoff` command (the sign-off checks),
OpenROAD-flow-scripts and the IHP SG13G2 PDK under `$FLOW_HOME` and
`$PDK_ROOT`, Python 3 with docutils, Verilator and KLayout. The tools that
run synthesis, layout, simulation and equivalence checking are named in
`tools/`, with their versions and the steps they run (`tools/README.rst`).

| Command | What it does |
|---|---|
| `make ci` | the test command: model self-test, documents, testbench and mutants of both releases, internal checks, synthesis, placement, floorplan check, early sign-off on the placed design, routing and the ECO, then the routed checks, clock tree, scan, reset state, slice placement and equivalence checks of both layouts; ends with `N passed, N failed` |
| `make signoff` | rebuilds release 1.0 from a clean checkout and runs the own checks, the sign-off command and the grid current check; `SIGNOFF_ARGS=--release` applies the release bars |
| `make signoff-eco1` | rebuilds release 1.0 and the ECO of release 1.1 and runs the own checks, the ECO's sign-off configuration and the grid current check on the ECO layout |
| `make views`, `make views VIEWS_RELEASE=1.1` | writes and checks the hand-off views of a release in `build/views/RELEASE`; `make views-check-bad` shows the model, LEF, SPEF and release checks failing on planted faults |
| `make eco1`, `make bench-eco1` | the ECO stage through routing and GDS; the patched testbench with mutants |
| `make bench` | the twelve testbench runs through the sign-off command |
| `make bench-internal` | testbench runs with the checks that read state inside the design |
| `make cases` | writes the test cases again from the reference model |
| `make synth`, `make place`, `make route`, `make eco` | the flow, each stage saved and restarted where its inputs changed |
| `make check-floorplan`, `make check-scan`, `make check-fourstate`, `make check-slice`, `make check-em` | own checks of the floorplan and scan targets, the scan chains, the reset state, the slice placement and the grid's current density |
| `make equiv-synth`, `make equiv-layout` | equivalence of the synthesized and the layout netlist with the RTL |
| `make congestion-map` | congestion and placement density maps of the routed layout |
| `make docs` | builds every document and fails on any warning |
| `make runs/eco1-cells.png` | draws the ECO's cells in the routed block |

`build/` should be a link to a folder outside the checkout; every result is
rebuilt from the committed files.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL of release 1.0, one module per file |
| `tb/` | self-checking top-level testbench of release 1.0 |
| `model/` | bit-exact reference model, case generator and occupancy model |
| `tests/cases/` | generated stimulus and expected output of each run |
| `eco/` | the patch of register version 0x02 (release 1.1) |
| `constraints/` | SDC for the functional and shift modes, and the flow's copy |
| `flow/` | flow settings, floorplan, macro, pin, power grid, scan, slice placement, repair and ECO scripts, the hand-off views and the congestion map |
| `checks/` | the project's own checks (floorplan, scan, four-state, internal testbench checks, clock, slice, grid current, equivalence, documents, CI) |
| `signoff/` | sign-off configurations of both releases and the specification's limits |
| `doc/` | specification, interface, integration notes, verification plan and plan review |
| `runs/` | table of runs, run records, the layout, ECO and congestion pictures and the sign-off record |
| `tools/` | the tool-specific settings, scripts and versions |

## Closed and open

Release 1.0: the RTL is frozen at commit ae26d5c and the outline is fixed in
the flow settings. `make signoff` from a clean checkout gave SIGNOFF PASS in
runs signoff-03 (with the kit's extra DRC rules), signoff-04 (release 1.0)
and signoff-05 (after the ECO's commits).

Release 1.1: `make signoff-eco1` gave SIGNOFF PASS with the release bars in
run eco1-01, frozen against release 1.0, and run eco1-02 rebuilt it bit
for bit on a new machine and gave SIGNOFF PASS again with the kit's extra
DRC rules. Nothing is listed in
`signoff/pending` for either release.

Own checks that stand beside the sign-off command: the floorplan and scan
targets (`checks/floorplan`), the scan chains (`checks/scan`), the reset
state (`checks/fourstate`), the clock tree by leaf group (`checks/clock`),
the slice placement (`checks/slice`), the grid's DC current density
(`checks/em`) and the equivalence of the layout netlist with the RTL
(`checks/equiv`), run by `make signoff` and `make signoff-eco1` on each
release's layout and passing in runs signoff-05 and eco1-01; the hand-off
views (`flow/views_check.py`), passing for both releases in run eco1-01;
and the internal testbench checks (`checks/bench`) and the documents
(`checks/docs`), passing in CI.

CI (`make ci`, called by `.ci/run`) passed on a clean clone of commit
0a96083 with an empty home folder and the machine to itself: 26 of 26
steps in 2,853 s. It runs the testbench with mutants of both releases
(with coverage for release 1.0), the internal testbench checks, synthesis,
placement, the floorplan check, the early sign-off of the placed design,
routing and the ECO stage, and then on each release's layout the sign-off
command's routing, antenna, grid, macro, parasitics, slack and constraint
checks (with the frozen table for release 1.1), the clock tree, scan, reset
state, slice placement and equivalence checks. The two routed checks ran
side by side for 1,416 s and 1,552 s, most of it the router's own DRC, and
keep CI above its 30-minute aim. Left to `make signoff` and `make
signoff-eco1`: DRC, LVS, static drop and the grid current check, gate-level
simulation, the RTL, structure, crossing, clock, electrical, SDC, exception,
size, placement, power and rebuild checks, release 1.1's coverage and its
goals, and the record; the hand-off views are left to `make views`.

Known weaknesses, left as they are:

- Three mutants survive the sign-off command's mutant check in both
  releases (Hintonia-CHN Verification, section 3.1): the compressor's
  sample line never reset, the gate enable forced on, and the compressor's
  busy term inverted. The internal testbench checks catch all three, but the
  sign-off count does not include them.
- The quantizer's lower exponent clamp is unreachable, shown in the
  verification plan, and stays the one uncovered branch.
- The sign-off command allows twelve testbench runs, so the SET_FREE checks
  are part of the `core_reset` run rather than a run of their own. A STATUS
  write in the exact cycle of the event cannot be aimed from the ports; it
  is swept across the event and judged against STRAY, which follows the same
  rule (Hintonia-CHN Verification, section 2.8). Both bits of `SETS_BUSY` falling in
  one cycle cannot happen and is not tested.
- The ECO finds the changed registers by simulating both netlists on random
  words, which is not a proof; the equivalence check of the ECO layout with
  the patched RTL is.
- The layout tool ignored `set_timing_derate` in the ECO's sessions, so the
  ECO's repair target on the register read paths rests on the offset
  measured between the flow's extraction and sign-off's (run eco1-01).
- The kit's extra DRC rules were run on release 1.0 (signoff-03) and on
  release 1.1 (eco1-02), each in a run without the release bars, which
  leave them out at this size. The density rules were not run on either
  release, and the SRAMs are checked only at their boundaries.
- The static drop is measured at the typical corner, fed at assumed
  chip-grid crossings every 400 um. The LEF's current limits hold for 105 C;
  the margin at 125 C is an estimate with an assumed activation energy.
- The timing models leave out the register port's crossing bounds, which
  the chip's constraints must repeat (Integration Notes, section 7.2). The
  block's inputs need about 1.3 ns of hold at the slow corner because the
  clock tree is 1.86 ns deep.
- The views' and sign-off's extractions agree within the tolerances of the
  views' SPEF check, but the sign-off extraction takes one resistance for
  all corners, so the fast views' resistance sits below it by design
  (Integration Notes, section 7.3). Neither applies the metals' temperature
  coefficients.
- Each make of release 1.0's layout merges the `base` variant's GDS again
  (about 30 s), because the stock flow's merge target depends on a target
  that is always remade. The released GDS files are the `eco` and `eco1`
  variants', which are written only when their DEF changes.
- The global-route reserves are below the usual IHP values (Metal2 0.45,
  Metal3 0.35). The congestion comes from the tap multipliers' wires through
  the compressor and the via stacks under the straps, not from placement
  density (run signoff-03).
- The block is 108,406 standard cells after synthesis against the planned
  105,000, because pipelining for the placed clock added about 2,700 cells after
  `TAPS` was chosen.
