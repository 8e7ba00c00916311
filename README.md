# Ponokai-UBR upstream burst receiver

`ubr` is the upstream burst receiver of a cable access coordinator chip. It
takes one upstream burst at a time from the FFT front end (two subcarriers a
cycle over AXI4-Stream), estimates the node's channel from two BPSK probe
symbols, measures the timing offset and the noise, updates the node's stored
channel and bit loading in a table of eight SRAM banks, and equalizes and
tracks the payload for the demapper. An AHB-Lite slave on a 50 MHz clock holds
the thresholds, the smoothing weight, the loading commits and a window into
the node table. The block is built for IHP SG13G2 at 117.5 MHz with ten SRAM
macros, laid out flat as one level.

![routed layout](runs/ubr_layout.png)

The routed base revision, 2776 x 1735 um core (run route-2).

## Targets and results

Figures are from commit 398227d unless the run says otherwise; the runs are
in `runs/runs.csv`, with a record for each run that decided something.

| target | specification | measured | run |
|---|---|---|---|
| rx_clk | 8.51 ns (117.5 MHz), 0.25 ns setup uncertainty | setup met in func at slow, typical and fast | signoff-1 |
| hclk | 20 ns, 0.6 ns setup uncertainty | met | signoff-1 |
| hold | 40 ps uncertainty, slow and fast corners | met in func | signoff-1 |
| shift mode | 20 MHz | missed by 19.85 ns on one path in signoff-1, fixed in a03104c | signoff-2 |
| max transition | 1.2 ns | one SRAM clock pin at 0.66 ns over its own 0.60 ns limit in signoff-1, fixed | signoff-2 |
| port budgets | west 3.4 ns, offset 3.4 ns, east 3.8 ns, AHB 11 ns | sdc and clocks checks pass | signoff-1 |
| utilization | 56% | 56.7% (cells 1.946 mm2 over core less macros 3.430 mm2) | route-2 |
| aspect ratio | near 1.6:1 | 1.60 | route-2 |
| pins | stream in and offset west, stream out east, AHB north, none south | floorplan check passes | route-2 |
| layers | Metal1 to Metal5 signals, TopMetal1 grid, no TopMetal2 | routing and floorplan checks pass | route-2 |
| static IR drop | 3% per rail | passes over the pin shapes (signoff-1); with the chip's straps as feed points: see signoff-2 | signoff-2 |
| update latency | at most 280 cycles | 279 cycles | bench, workload |
| symbol rate | at most 240 cycles a symbol | 240 cycles | bench, workload |
| cell count | about 32,000 (lock: 64,000 planned, 96,000 allowed) | 114,720 logic cells, 118,209 in all | signoff-2 |
| hold buffers after the ECO | under 10% of cell area | ECO not built yet | |

## What is closed and what is open

Closed: the specification and its review, the reference model and the
self-checking testbench (nine runs, coverage and mutants pass), the RTL of
every unit, constraints for both modes, the flow from synthesis to GDS, the
floorplan, scan, clock-tree and grid scripts, and the project's own checks
(floorplan and scan targets, scan shift through every chain, four-state run
after reset).

Open (each stands in `signoff/pending` with its figure):

- The design is not signed off. The cell count is 3.6 times the
  requirements' estimate and over sign-off's size bar. The full datapath
  at LANES = 2 is that large (Trial synthesis and LANES record); no
  function was cut.
- The ECO revision (outdoor stepping) is not built.
- The kit's extra DRC rules are left out for this die size (`[decks]
  extra_rules = false`); the main, front-end, back-end and well decks run.

## Building and testing

The test command, which `.ci/run` calls, is

    make ci

It runs the function checks of the sign-off command (lock, design, bench,
coverage, mutants) and the flow through global placement with its checks
(floorplan and scan targets, equivalence of the placed netlist with the RTL,
and an early sign-off of the constraints). `make signoff` rebuilds the whole
layout from a clean checkout and runs the whole sign-off and the project's
own checks. The build folder is `build/`.

The project needs the installed sign-off command `signoff`, the
OpenROAD-flow-scripts installation at `$FLOW_HOME`, the ihp-sg13g2 kit at
`$PDK_ROOT`, KLayout and Verilator. The tools that run synthesis,
placement and routing, simulation and equivalence, with their versions and
the steps they run, are listed in `tools/README.rst`.

## Repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module a file |
| `model/`, `tb/` | bit-true reference model and self-checking testbench; `tb/unit/` unit benches |
| `constraints/` | SDC for the functional and shift modes and the flow |
| `flow/` | flow settings and hooks: outline, macros, pins, grid, scan, clock tree |
| `mk/`, `Makefile` | build targets |
| `scripts/`, `tests/` | own checks and their testbenches |
| `signoff/` | sign-off configuration, locked limits, pending list |
| `doc/` | specification, interface, physical design, integration notes, design review |
| `runs/` | run table and records |
| `tools/` | the tool layer |
