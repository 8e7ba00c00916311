# Ponokai-UBR upstream burst receiver

`ubr` is the upstream burst receiver of a cable access coordinator chip. It
takes one upstream burst at a time from the FFT front end (two subcarriers a
cycle over AXI4-Stream), estimates the node's channel from two BPSK probe
symbols, measures the timing offset and the noise, updates the node's stored
channel and bit loading in a table of eight SRAM banks, and equalizes and
tracks the payload for the demapper. An AHB-Lite slave on a 50 MHz clock holds
the thresholds, the smoothing weight, the loading commits and a window into
the node table. The block is built for IHP SG13G2 at 117.5 MHz with ten SRAM
macros, laid out flat as one level, in two revisions: the base for the indoor
grade and an ECO for the outdoor-cabinet stepping (60 ps of hold margin, a
0.8 ns transition limit).

![routed layout](runs/ubr_layout.png)

The routed base revision, 2776 x 1735 um core (run route-5; the release
run rebuilt the same layout).

## Release 1.0

Release 1.0 is commit f6f4815. One `make -k signoff SIGNOFF_FLAGS=--release`
from a fresh clone with an empty build folder built both revisions to GDS
and gave SIGNOFF PASS under the release bars for each, with nothing open, and
the project's own checks passed (run release-1.0, record in
`runs/release_1_0.rst`). Both revisions are signed off.

## Targets and results

Every figure is from run release-1.0 on commit f6f4815, sign-off runs
`build/signoff/ubr` (base) and `build/signoff/ubr_eco` (ECO), and their
own-check reports, unless the run column says otherwise.

| target | specification | base | ECO |
|---|---|---|---|
| rx_clk setup, slow corner | 8.51 ns, 0.25 ns uncertainty, 5% OCV | +0.347 ns | +0.347 ns |
| hold, every corner and mode | 40 ps (base), 60 ps (ECO) uncertainty | +0.019 ns (fast) | +0.061 ns (fast) |
| hclk and shift mode | 20 ns, 0.6 ns uncertainty; 50 ns | met; shift setup +2.92 ns | met; shift setup +2.92 ns |
| max transition on core nets | 1.2 ns (base), 0.8 ns (ECO) | 0.884 ns | 0.749 ns |
| port budgets | west 3.4 ns, offset 3.4 ns, east 3.8 ns, AHB 11 ns | met (sdc, constrained, clocks) | met |
| port skew, slow corner | sign-off's bar | 0.054 ns rx_clk, 0.010 ns hclk | same tree |
| utilization | 56% | 56.45% | 56.6% |
| outline | rectangle near 1.6:1, die at most 4,874,000 um2 | 2776 x 1735 um core, die 4,846,324 um2 | frozen, same |
| pins | stream in and offset west, stream out east, AHB north, none south | floorplan check and views check pass | frozen, same |
| layers | signals Metal1 to Metal5, grid on TopMetal1, TopMetal2 free | routing and floorplan checks pass | same |
| static IR drop | 3% per rail, fed at the chip's TopMetal2 crossings | 0.055% at 102.6 mW | 0.056% at 102.7 mW |
| update latency | at most 280 cycles, worst case over the traffic conditions | 279 cycles | same RTL |
| symbol rate | at most 240 cycles a symbol | 240 cycles | same RTL |
| DRC, LVS, antennas | no marker | pass | pass |
| cell count | about 32,000 estimated; at most 236,000 after trial synthesis | 114,717 logic cells | 114,717 plus 685 added |
| hold cells | under 10% of the cell area after the ECO | 0.90% | 1.15% |
| cells moved by the ECO | at most 2% of placed cells | | 1 of 135,020 (0.001%) |
| frozen by the ECO | outline, pins, macros, clock tree, grid, flops, logic | | frozen check passes; no macro moved |

The requirements estimated about 32,000 cells before trial synthesis, which
counted 118,058 at the smallest accepted `LANES = 2`; the specification
explains the difference (Ponokai-UBR specification, Size). No function was
cut and nothing was added to reach a size. The block is one level, so flat
timing across a hierarchy does not apply and was not run.

## What is closed and what is open

Closed: the specification and its reviews, the reference model and the
self-checking testbench (nine runs, the update latency taken over every
traffic condition that could lengthen it), the frozen RTL, constraints for
both modes and the ECO's settings, the flow from synthesis to GDS in about
three minutes, the ECO as a scripted round on the base's routed database,
the hand-off views of both revisions, and both sign-offs. The project's own
checks pass on both: scan shift through every chain, a four-state run after
reset, floorplan and scan targets, utilization, the SRAM clock lead, hold
cells and moved cells of the ECO, and each check's self-test on a bad input.

Open, and listed rather than hidden:

- Seven mutants survive the bench (the mutants check passes at 86.7% and
  85%). Each changes only a clock gate's open time or an order of internal
  requests that never occurs, and no port shows a difference; the base
  closure record gives the reason for each.
- The specification's update budget adds up to 278 cycles, one fewer than
  the 279 that every burst measures.
- The kit's extra DRC rule sets are left out of sign-off for a block over
  10,000 cells. Run once outside sign-off on each revision's release GDS,
  both passed them (862 rules, no marker, about 2 hours each on one core;
  release record).
- The SDC views source the sign-off command's helper for the mean clock
  arrival, so they read only where that command is installed
  (Ponokai-UBR integration, Hand-off views).

## Building and testing

The test command, which `.ci/run` calls, is

    make ci

It runs the function checks of the sign-off command (lock, design, bench,
coverage, mutants, and lock and design of the ECO configuration) and the flow
through global placement with its checks (floorplan and scan targets,
equivalence of the placed netlist with the RTL, and an early sign-off of the
constraints).

    make -k signoff SIGNOFF_FLAGS=--release

rebuilds both revisions from a clean checkout to GDS, runs the sign-off
command on `signoff/ubr.toml` and `signoff/ubr_eco.toml` one after the other,
then the project's own checks and the hand-off views of each. It took 57
minutes on 8 threads in release-1.0. `make eco` builds the ECO revision alone from the
base's routed database. The build folder is `build/`.

The hand-off views of a revision (GDS, LEF, Liberty at three corners,
netlists, SPEF at three corners, the SDC of each mode and the pin order) are
written by `make views VARIANT=base` or `make views VARIANT=eco` into
`build/flow/views/<revision>/`; the integration notes list each view with
its make target (Ponokai-UBR integration, Hand-off views).

The project needs the installed sign-off command `signoff`, the
OpenROAD-flow-scripts installation at `$FLOW_HOME`, the ihp-sg13g2 kit at
`$PDK_ROOT`, OpenROAD, KLayout and Verilator. The tools that run synthesis,
placement and routing, simulation and equivalence, with their versions and
the steps they run, are listed in `tools/README.rst`.

## Repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module a file |
| `model/`, `tb/` | bit-true reference model and self-checking testbench; `tb/unit/` unit benches |
| `constraints/` | SDC for the functional and shift modes and the flow; `eco/` the ECO's settings |
| `flow/` | flow settings and hooks: outline, macros, pins, grid, scan, clock tree, the ECO round |
| `mk/`, `Makefile` | build targets |
| `scripts/`, `tests/` | own checks and their testbenches, the views' scripts |
| `signoff/` | sign-off configurations of both revisions, locked and ECO limits, pending list |
| `doc/` | specification, interface, physical design, integration notes, design review |
| `runs/` | run table and records |
| `tools/` | the tool layer |
