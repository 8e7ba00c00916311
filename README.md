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

The routed base revision, 2776 x 1735 um core (run route-5).

## Targets and results

Figures are from sign-off run 5 on commit 570225c; the runs are in
`runs/runs.csv`, with a record for each run that decided something. The
design is not signed off: the cell count stands open in `signoff/pending`,
and every other check of that run passed.

| target | specification | measured | run |
|---|---|---|---|
| rx_clk setup | 8.51 ns (117.5 MHz), 0.25 ns uncertainty, 5% OCV, slow corner | +0.347 ns | signoff-5 |
| hold | 40 ps uncertainty, fast and slow corners | +0.019 ns (fast) | signoff-5 |
| hclk and shift mode | 20 ns; 50 ns | met; shift setup +2.9 ns | signoff-5 |
| max transition | 1.2 ns | met | signoff-5 |
| port budgets | west 3.4 ns, offset 3.4 ns, east 3.8 ns, AHB 11 ns, from the mean clock arrival | sdc and clocks checks pass; port skew 0.15 ns | signoff-5 |
| utilization | 56% | 56.4% (1.936 mm2 of cells over 3.430 mm2) | signoff-5 |
| outline | rectangle near 1.6:1 | 2776 x 1735 um core, 1.60:1 | route-5 |
| pins | stream in and offset west, stream out east, AHB north, none south | floorplan check passes | route-5 |
| layers | signals Metal1 to Metal5, grid on TopMetal1, TopMetal2 free | routing and floorplan checks pass | signoff-5 |
| static IR drop | 3% per rail, fed at the chip's TopMetal2 crossings | 0.05% at 102.6 mW | signoff-5 |
| update latency | at most 280 cycles | 279 cycles | bench workload |
| symbol rate | at most 240 cycles a symbol | 240 cycles | bench workload |
| DRC, LVS, antennas | no marker | pass (kit's extra rule sets left out) | signoff-5 |
| cell count | about 32,000 (lock: 64,000 planned, 96,000 allowed) | 114,717 logic cells (open) | signoff-5 |
| hold buffers after the ECO | under 10% of cell area | ECO not built | |

## What is closed and what is open

Closed: the specification and its three reviews, the reference model and
the self-checking testbench (nine runs; coverage and mutants pass), the RTL
of every unit (frozen at commit a03104c), constraints for both modes, the
flow from synthesis to GDS in about three minutes, the floorplan on the
planned macro stacks with 80 um channels, scan, clock tree and grid scripts,
and the project's own checks (floorplan and scan targets, scan shift through
every chain, four-state run after reset).

Open:

- size (in `signoff/pending`): 114,717 logic cells, 3.6 times the
  requirements' estimate and over sign-off's bar of 96,000. The full
  datapath at LANES = 2 is that large (Trial synthesis and LANES record); no
  function was cut.
- The ECO revision (outdoor stepping) is not built.
- The kit's extra DRC rule sets are left out for this die size (`[decks]
  extra_rules = false`); the main, front-end, back-end and well decks run.
- `make signoff` and `make views` have not been run as single commands from
  a clean checkout; their stages were run one by one.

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
