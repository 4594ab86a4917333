# Hintonia-CHN

Hintonia-CHN is the channelizer of a spaceborne SAR data processor: an
8-subband critically sampled polyphase filter bank with a streaming 8-point
FFT, range compression of each subband against a programmed replica
(20 complex taps), and a block-adaptive quantizer that codes 32-sample blocks
at 2 to 6 bits behind a 32-bit valid/ready downlink stream. It is one flat
block, `chn_top`, in IHP SG13G2 at 127.5 MHz, with about 108,000 cells and ten
SRAMs.

![Routed layout](runs/layout.png)

**Status: SIGNOFF PASS** in the whole run of the sign-off command on the
routed block (run signoff-02), with the project's own checks passing. The RTL
is frozen. The outline still has to join the specification's limits as a
goal (see "Open items").

## Targets and results

The table below holds each target of the specification against the measured
result, with the run that gave it (records in `runs/`). Figures of run
signoff-01 and signoff-02 come from the layout of commit 80909fc with the RTL
of commit ae26d5c, which the head of this repository rebuilds bit for bit
from a clean checkout (the routed DEF's checksum was compared).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Function | bit-exact against the model | 11 of 11 testbench runs pass on RTL, synthesized and final netlists | signoff-02 |
| Throughput | 12,288-sample windows, 60% duty, no loss | 12,288 samples, 60%, 2 windows, 0 lost | signoff-01 |
| Core clock | 127.5 MHz at slow_1p08V_125C, 5% OCV, 235 ps | setup slack +0.080 ns | signoff-02 |
| Hold | at every corner, 50 ps | +0.122 ns (fast), +0.423 ns (slow) | signoff-02 |
| Register port | 50 MHz, asynchronous | met, crossings bounded and listed | signoff-01 |
| Scan shift | 25 MHz, ten chains | setup +22.8 ns, hold +0.122 ns; ten chains of 1,266 to 1,267 flip-flops | signoff-01, route-01 |
| Port budgets | 3.1 ns, 3.5 ns, 9 ns from mean arrival | met; port skew 0.286 ns | signoff-01 |
| Outline | about 3:1, 63% start utilization, at most 7 mm2 | 3,757.92 x 1,243.62 um (4.67 mm2, 3.02:1), 62.8% | route-01 |
| Layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | met (routing check) | signoff-01 |
| Static IR drop | 3% per rail | 0.155% (VDD), 0.141% (VSS), fed at chip-grid crossings every 400 um | signoff-02 |
| Grid current | within the LEF's DC limits | worst 0.34 of the limit (own check) | signoff-02 |
| Slice placement | every slice register within 10 um of its site | 8,298 of 8,298 at 0 um (own check) | route-01 |
| DRC, LVS | clean | DRC clean (main and extra rules, density not run), LVS clean | signoff-02 |
| Size | about 105,000 cells | 108,406 cells after synthesis (TAPS = 20) | route-01 |
| Power | (no target) | 115.6 mW on the workload at the typical corner | signoff-01 |


## Building

The project needs the installed `signoff` command (the sign-off checks),
OpenROAD-flow-scripts and the IHP SG13G2 PDK under `$FLOW_HOME` and
`$PDK_ROOT`, Python 3, Verilator and KLayout. The tools that run synthesis,
layout, simulation and equivalence checking are named in `tools/`, with their
versions and the steps they run (`tools/README.rst`).

| Command | What it does |
|---|---|
| `make ci` | the test command: model self-test, testbench and mutants, synthesis, placement, floorplan check, early sign-off on the placed design, equivalence checks; ends with `N passed, N failed` |
| `make bench` | the eleven testbench runs through the sign-off command |
| `make cases` | writes the test cases again from the reference model |
| `make synth`, `make floorplan`, `make place` | the flow, each stage saved and restarted where its inputs changed |
| `make check-floorplan`, `make check-scan`, `make check-fourstate` | own checks of the floorplan and scan targets, the scan chains and the reset state |
| `make equiv-synth`, `make equiv-layout` | equivalence of the synthesized and the layout netlist with the RTL |
| `make signoff` | rebuilds the block and runs the sign-off command and the own checks |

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
| `flow/` | floorplan, macro, pin, power grid, scan, slice placement and repair scripts and the flow settings |
| `checks/` | the project's own checks (floorplan, scan, four-state, equivalence, CI) |
| `signoff/` | sign-off configuration, the specification's limits and the open items |
| `doc/` | specification, interface, integration notes, verification plan and plan review |
| `runs/` | table of runs, run records and the layout picture |
| `tools/` | the tool-specific settings, scripts and versions |

## Open items

The RTL is frozen at commit ae26d5c (Design Specification, section 11).
Nothing is listed in `signoff/pending`; what remains open is listed here.

- **Sign-off verdict.** SIGNOFF PASS in run signoff-02. That run fed the
  grid along every TopMetal1 strap; the feed points at the chip-grid
  crossings, now in the configuration, were judged in a separate run of the
  power and drop checks, which passed. `make signoff` has not been run as one
  command from a clean checkout; its parts were (CI's steps on a clean clone,
  the whole sign-off run and the grid current check).
- **The die-area goal** joins the specification's limits once the outline of
  section 11 of the Design Specification is accepted; until then the outline
  is held only by the project's floorplan check.
- **Own checks that stand beside the sign-off command:** the floorplan and
  scan targets (`checks/floorplan`), the scan chains (`checks/scan`), the
  reset state (`checks/fourstate`), the clock tree by leaf group
  (`checks/clock`), the slice placement (`checks/slice`), the grid's DC
  current density (`checks/em`) and the equivalence of the synthesized and
  layout netlists (`checks/equiv`). All pass on the current layout.

Known weaknesses, left as they are:

- Four mutants survive the testbench (Hintonia-CHN Verification, section
  3.1); three change no port behaviour, and the fourth (the compressor's busy
  term of the clock-gate enable) has no case that depends on it alone.
- The quantizer's upper exponent clamp and its credit saturation are not
  reached by the cases (coverage 99.60% of lines, 99.34% of branches).
- The static drop is measured at the typical corner, fed at assumed chip-grid
  crossings every 400 um; the LEF's current limits hold for 105 C, not the
  125 C of the slow corner, and are not derated.
- The layout's timing views leave out the register port's crossing bounds,
  and the block's inputs need about 1.3 ns of hold at the slow corner because
  the clock tree is 1.86 ns deep (Hintonia-CHN Integration Notes, section 3).
- The global-route capacity reserves are below the usual IHP values (Metal2
  0.45, Metal3 0.35), and a small netlist change has brought back a few
  one-track overflows; the route gate stops the flow when that happens.
- The block is 108,416 cells against the planned 105,000, because pipelining
  for the placed clock added 2,747 cells after `TAPS` was chosen.

