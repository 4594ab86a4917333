# Hintonia-CHN

Hintonia-CHN is the channelizer of a spaceborne SAR data processor: an
8-subband critically sampled polyphase filter bank with a streaming 8-point
FFT, range compression of each subband against a programmed replica
(20 complex taps), and a block-adaptive quantizer that codes 32-sample blocks
at 2 to 6 bits behind a 32-bit valid/ready downlink stream. It is one flat
block, `chn_top`, in IHP SG13G2 at 127.5 MHz, with about 108,000 cells and ten
SRAMs.

![Routed layout](runs/layout.png)

**Status: release 1.0, SIGNOFF PASS.** `make signoff` from a clean checkout
gave SIGNOFF PASS with the release bars in run signoff-04 (commit ebd03ac,
30 checks passed), and the closure run signoff-03 (commit 8a906e5) gave
SIGNOFF PASS with the kit's extra DRC rules as well. The own checks that `make signoff` runs passed in
both, and the internal testbench checks and the documents pass in CI.

Release 1.0 is commit 26c6ea7. The commits between ebd03ac and it change only
documents, run records and CI's job count, so it builds the same layout and
views; the commit after it only names it here.

## Release 1.0

The block goes to chip integration as the views below, written by
`make views` from the released layout and checked against it and against
the sign-off run (Hintonia-CHN Integration Notes, section 7). The
checksums come from the release run signoff-04; the views are rebuilt from the
committed files and are not kept in the repository. The other eight views
came out byte for byte equal in a second build from the same layout; the
GDS carries the time it was written, so its checksum changes on a rebuild.

| View | File | SHA-256 (first 16 digits) |
|---|---|---|
| GDS | `chn_top.gds` | 35dcb32960e405c6 |
| LEF | `chn_top.lef` | e7e24facd0682c83 |
| Netlist | `chn_top.v` | 2300dcd31cb1e37f |
| Liberty, slow | `chn_top_slow_1p08V_125C.lib` | d4d3070ce71d4532 |
| Liberty, fast | `chn_top_fast_1p32V_m40C.lib` | 53ab9371a53537a0 |
| SPEF, slow | `chn_top_slow.spef` | 0b26fcab4662d4b3 |
| SPEF, fast | `chn_top_fast.spef` | b38355a92ebeec52 |
| SDC, functional | `chn_top_func.sdc` | 6dfa437176e55582 |
| SDC, shift | `chn_top_shift.sdc` | 7e9eb82b26cddc17 |

The integration notes (`doc/integration.rst`) give the clock latency and
skew, the hold that each input needs at the clock pin, the chip grid that
the block expects, its share of the drop budget, the scan chains and the pin
table.

## Targets and results

The table below holds each target of the specification against the measured
result, with the run that gave it (records in `runs/`). Every run from
route-01 on used one layout, which the flow rebuilds bit for bit from a clean
checkout (routed DEF checksum 4a57944d48180a27). The RTL is that of commit
ae26d5c.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Function | bit-exact against the model | 12 of 12 testbench runs pass on RTL, synthesized and final netlists | signoff-04 |
| Throughput | 12,288-sample windows, 60% duty, no loss | 12,288 samples, 60%, 2 windows, 0 lost | signoff-04 |
| Core clock | 127.5 MHz at slow_1p08V_125C, 5% OCV, 235 ps | setup slack +0.080 ns | signoff-04 |
| Hold | at every corner, 50 ps | +0.122 ns (fast), +0.423 ns (slow) | signoff-04 |
| Register port | 50 MHz, asynchronous | met, crossings bounded and listed | signoff-04 |
| Scan shift | 25 MHz, ten chains | setup +22.8 ns, hold +0.122 ns; ten chains of 1,266 to 1,267 flip-flops | signoff-04 |
| Port budgets | 3.1 ns, 3.5 ns, 9 ns from mean arrival | met; port skew 0.286 ns | signoff-04 |
| Outline | about 3:1, 63% start utilization; die area 4,670,000 to 4,677,000 um2 | 3,757.92 x 1,243.62 um (4,673,424 um2, 3.02:1), 62.8% | signoff-04 |
| Layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | met (routing check) | signoff-04 |
| Static IR drop | 3% per rail | 0.155% (VDD), 0.141% (VSS), fed at chip-grid crossings every 400 um | signoff-04 |
| Grid current | within the LEF's DC limits | worst 0.35 of the limit at 105 C, about 0.69 estimated at 125 C (own check) | signoff-04 |
| Slice placement | every slice register within 10 um of its site | 8,298 of 8,298 at 0 um (own check) | signoff-04 |
| DRC, LVS | clean | DRC clean (main and extra rules, density not run), LVS clean | signoff-04 |
| Coverage, mutants | at least 90%, 85% and 70% | 99.87% of lines, 99.78% of branches; 28 of 30 mutants, 19 of 20 in control logic | signoff-04 |
| Size | about 105,000 cells | 108,406 cells after synthesis (TAPS = 20) | signoff-04 |
| Power | (no target) | 115.6 mW on the workload at the typical corner | signoff-04 |

## Building

The project needs the installed `signoff` command (the sign-off checks),
OpenROAD-flow-scripts and the IHP SG13G2 PDK under `$FLOW_HOME` and
`$PDK_ROOT`, Python 3 with docutils, Verilator and KLayout. The tools that
run synthesis, layout, simulation and equivalence checking are named in
`tools/`, with their versions and the steps they run (`tools/README.rst`).

| Command | What it does |
|---|---|
| `make ci` | the test command: model self-test, documents, testbench and mutants, internal checks, synthesis, placement, floorplan check, early sign-off on the placed design, routing, routed checks, clock tree, scan, reset state, slice placement and equivalence checks; ends with `N passed, N failed` |
| `make signoff` | rebuilds the block from a clean checkout and runs the own checks, the sign-off command and the grid current check; `SIGNOFF_ARGS=--release` applies the release bars |
| `make views` | writes and checks the hand-off views in `build/views`; `make views-check-bad` shows the model and LEF checks failing on planted faults |
| `make bench` | the twelve testbench runs through the sign-off command |
| `make bench-internal` | testbench runs with the checks that read state inside the design |
| `make cases` | writes the test cases again from the reference model |
| `make synth`, `make place`, `make route`, `make eco` | the flow, each stage saved and restarted where its inputs changed |
| `make check-floorplan`, `make check-scan`, `make check-fourstate`, `make check-slice`, `make check-em` | own checks of the floorplan and scan targets, the scan chains, the reset state, the slice placement and the grid's current density |
| `make equiv-synth`, `make equiv-layout` | equivalence of the synthesized and the layout netlist with the RTL |
| `make congestion-map` | congestion and placement density maps of the routed layout |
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
| `flow/` | flow settings, floorplan, macro, pin, power grid, scan, slice placement, repair and ECO scripts, the hand-off views and the congestion map |
| `checks/` | the project's own checks (floorplan, scan, four-state, internal testbench checks, clock, slice, grid current, equivalence, documents, CI) |
| `signoff/` | sign-off configuration and the specification's limits |
| `doc/` | specification, interface, integration notes, verification plan and plan review |
| `runs/` | table of runs, run records, the layout and congestion pictures and the sign-off record |
| `tools/` | the tool-specific settings, scripts and versions |

## Closed and open

The RTL is frozen at commit ae26d5c (Design Specification, section 11) and
the outline is fixed in the flow settings. `make signoff` from a clean
checkout gave SIGNOFF PASS in run signoff-03 (commit 8a906e5) and, with the
present testbench and the release bars, in run signoff-04 (commit ebd03ac).
Nothing is listed in `signoff/pending`.

Own checks that stand beside the sign-off command: the floorplan and scan
targets (`checks/floorplan`), the scan chains (`checks/scan`), the reset
state (`checks/fourstate`), the clock tree by leaf group (`checks/clock`),
the slice placement (`checks/slice`), the grid's DC current density
(`checks/em`) and the equivalence of the synthesized and layout netlists
(`checks/equiv`), all run by `make signoff` and passing in both runs; the
hand-off views (`flow/views_check.py`), passing in run signoff-04; and the
internal testbench checks (`checks/bench`) and the documents
(`checks/docs`), passing in CI.

Known weaknesses, left as they are:

- Three mutants survive the sign-off command's mutant check (Hintonia-CHN
  Verification, section 3.1): the compressor's sample line never reset, the
  gate enable forced on, and the compressor's busy term inverted. None
  changes what the ports show; the internal testbench checks catch all
  three, but the sign-off count does not include them.
- The quantizer's lower exponent clamp is unreachable, shown in the
  verification plan, and stays the one uncovered branch.
- The static drop is measured at the typical corner, fed at assumed
  chip-grid crossings every 400 um. The LEF's current limits hold for 105 C;
  the margin at 125 C is an estimate with an assumed activation energy.
- The timing models leave out the register port's crossing bounds, which
  the chip's constraints must repeat, and their clock-to-output arcs carry
  no derate (Hintonia-CHN Integration Notes, section 3). The block's inputs
  need about 1.3 ns of hold at the slow corner because the clock tree is
  1.86 ns deep.
- The views' SPEF has about a quarter of the sign-off extraction's wire
  resistance, because it counts the technology LEF's via resistance; its
  capacitance is within 2% on long nets (Integration Notes, section 7).
- The global-route reserves are below the usual IHP values (Metal2 0.45,
  Metal3 0.35). The congestion comes from the tap multipliers' wires through
  the compressor and the via stacks under the straps, not from placement
  density; a trial with narrower via stacks did not remove it (run
  signoff-03).
- The DRC density rules were not run, and the SRAMs are checked only at
  their boundaries.
- The block is 108,416 cells against the planned 105,000, because pipelining
  for the placed clock added 2,747 cells after `TAPS` was chosen.
