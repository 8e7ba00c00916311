# Ponokai-UBR upstream burst receiver

`ubr` is the upstream burst receiver of a cable access coordinator chip. It
takes one upstream burst at a time from the FFT front end (two subcarriers a
cycle over AXI4-Stream), estimates the node's channel from two BPSK probe
symbols, measures the timing offset and the noise, updates the node's stored
channel and bit loading in a table of eight SRAM banks, and equalizes and
tracks the payload for the demapper. An AHB-Lite slave on a 50 MHz clock holds
the thresholds, the smoothing weight, the loading commits and a window into
the node table. The block is built for IHP SG13G2 at 117.5 MHz with ten SRAM
macros, laid out flat as one level, in two steppings: the base for the indoor
grade and an ECO for the outdoor-cabinet stepping (60 ps of hold margin, a
0.8 ns transition limit). From release 1.3 the base carries spare cells, and
each stepping has a metal revision that changes function (specification
Revision 1.3) through the metal and via masks below Metal5 alone.

![routed layout](runs/ubr_layout.png)

The routed base revision of release 1.3, 2679 x 1675 um core, the outline of
release 1.1, with its 69 spare clusters and 16 channel groups drawn in
yellow (run rec-1.3b, commit 34cdf26).

## Releases

| release | commit | what | how to build |
|---|---|---|---|
| 1.0 | f6f4815 | first hand-off, both revisions signed off (runs/release_1_0.rst) | `git checkout f6f4815`, then `make -k signoff SIGNOFF_FLAGS=--release` |
| 1.1 | 7bce838 | area recovery: 9.8% less cell area, 6.8% smaller die, same function; not signed off under the release bars (mutants open, runs/release_1_1.rst) | `git checkout 7bce838`, then `make -k signoff SIGNOFF_FLAGS=--release` |
| 1.1.1 | 2f8b0a6 | revision 1.1 signed off: the same RTL and layouts, a top-level testbench that catches 26 of 30 drawn mutants, a check of the gated clocks' windows, the kit's extra DRC rules on both revisions (runs/release_1_1_1.rst) | `git checkout 2f8b0a6`, then `make -k signoff SIGNOFF_FLAGS=--release` |
| 1.2 | b1fbea9 | power recovery: 36% less power in the workload (93.5 to 60.0 mW) by clock gates, same function, outline, pins, macros and grid (runs/release_1_2.rst) | `git checkout b1fbea9`, then `make -k signoff SIGNOFF_FLAGS=--release` |
| 1.3, first build | 3cefffb | spare cells, planned reset trees and the metal revisions; not signed off (the ECO metal revision's transitions and the SRAM lead check failed, runs/release_1_3.rst) | `git checkout 3cefffb`, then `make -k signoff SIGNOFF_FLAGS=--release` |
| 1.3 | 9ccc24c | spare cells in the base, planned reset trees, and a metal revision of each stepping (FORMAT_COUNT write clears it, ID 0x55425202) on Metal1 to Metal4 and Via1 to Via3 only; signed off: SIGNOFF PASS for all four revisions under the release bars (runs/release_1_3b.rst) | `git checkout 9ccc24c`, then `make -k signoff SIGNOFF_FLAGS=--release` |

Release 1.3 places spare cells in the base and proves them with a metal
revision of each stepping. 69 clusters on a grid of at most 215 um over the
canyon and the band and 16 small groups along the macro channels hold 1,970
spare cells (27,581 um2): NAND2, NOR2 and inverters of drive 2, one each of
AND2, OR2, XOR2, MUX2, AOI21 and OAI21, two buffers, a delay cell and two scan
flops a cluster, FIRM from their placement on, inputs tied, the flops stitched
into their clock's chains. Every register lies within 150 um of a spare gate,
buffer and delay cell. Both resets now reach their pins through planned trees
(0.86 ns against 4.71 ns of repair buffers). The metal revision's change
(specification Revision 1.3: a write to FORMAT_COUNT clears it, ID reads
0x55425202) is a patch in `eco/` to a copy of the RTL, model and testbench;
its layout maps a 75-cell delta and 30 repeaters onto 107 free spares of the
routed database and routes only the touched nets, on Metal2 to Metal4, with
every other wire held, so that no cell moves and Metal5, Via4, TopVia1 and
TopMetal1 stay as they are. The first build of the release (3cefffb) failed
on two items, which the second build fixes in the flow and the metal script
(below). Releases 1.0 to 1.2 stay buildable from their commits.

## Targets and results

Every release 1.3 figure is from run release-1.3b on commit 9ccc24c (sign-off
runs `build/signoff/ubr`, `ubr_eco`, `ubr_metal` and `ubr_eco_metal`, their
clock lists and own-check reports), which rebuilt the layouts of the recorded
runs rec-1.3b, eco-rec-1.3b, metal-rec-1.3b and eco-metal-rec-1.3b (commit
34cdf26) to the same DEF checksums. The kit's extra DRC rules ran on GDS files written from the same DEFs (runs drc-extra-*-1.3b). Release 1.2's figures
are from run release-1.2 on commit b1fbea9.

| target | specification | base 1.3 | ECO 1.3 | metal of base 1.3 | metal of ECO 1.3 | base 1.2 | ECO 1.2 |
|---|---|---|---|---|---|---|---|
| function | | release 1.2's | release 1.2's | Revision 1.3 | Revision 1.3 | | |
| power (workload, typical corner) | at most 75 mW (1.2) | 60.94 mW | 60.96 mW | 60.96 mW | 60.98 mW | 60.0 mW | 60.0 mW |
| cell area | at most 1,820,000 um2 (1.1) | 1,748,058 um2 | 1,749,314 um2 | the base's | the ECO's | 1,717,319 um2 | 1,719,982 um2 |
| utilization | 56%, held to 55% to 57% | 56.40% | 56.44% | the base's | the ECO's | 55.41% | 55.49% |
| outline, pins, macros, grid | release 1.1's, frozen | checks pass | frozen | frozen | frozen | checks pass | frozen |
| rx_clk setup, slow corner | 8.51 ns, 0.25 ns uncertainty, 5% OCV | +0.852 ns | +0.830 ns | +0.848 ns | +0.830 ns | +0.955 ns | +0.954 ns |
| hold, every corner and mode | 40 ps (base), 60 ps (ECO) uncertainty | +0.030 ns | +0.047 ns | +0.030 ns | +0.047 ns | +0.038 ns | +0.064 ns |
| max transition on core nets | 1.2 ns (base), 0.8 ns (ECO) | 1.169 ns | 0.766 ns | 1.169 ns | 0.783 ns | 1.083 ns | 0.754 ns |
| rx_clk insertion delay, slow | at most 2.0 ns | 1.910 ns | 1.911 ns | 1.912 ns | 1.912 ns | 1.809 ns | same tree |
| rx_clk registers from the mean, slow | at most 0.17 ns | 0.125 ns | 0.124 ns | 0.124 ns | 0.123 ns | 0.154 ns | same tree |
| SRAM clock lead over their bank registers | 0 to 0.5 ns | +0.128 to +0.246 ns | +0.128 to +0.245 ns | +0.132 to +0.248 ns | +0.133 to +0.247 ns | +0.125 to +0.219 ns | same tree |
| static IR drop | 3% per rail | 0.063% | 0.063% | 0.063% | 0.063% | 0.042% | 0.042% |
| update latency, symbol rate | at most 280 and 240 cycles | 279, 240 | same RTL | 279, 240 | same RTL | 279, 240 | same RTL |
| DRC, LVS, antennas | no marker | pass | pass | pass | pass | pass | pass |
| the kit's extra DRC rules | no marker | 862 rules, none | 862 rules, none | 862 rules, none | 862 rules, none | 862 rules, none | 862 rules, none |
| spare cells | about 1% to 1.5% of the cells, about 25,000 um2 | 1,970 (1.7%), 27,581 um2 | the base's | 107 used | 107 used | none | none |
| register to nearest spare gate, buffer, delay cell | about 150 um | 131, 141, 145 um | the base's | | | | |
| hold cells | under 10% of the cell area after the ECO | | 0.86% | | | | 0.90% |
| cells moved | ECO at most 2%; metal revisions none | | 0 of 116,573 | 0 | 0 | | 0 of 114,378 |
| masks changed | metal revisions: none from Metal5 up | | | Metal1 to Metal4, Via1 to Via3 | the same | | |
| mutants | 26 of 30 and 14 of 20 caught | 26 of 30, 16 of 20 | 26 of 30, 16 of 20 | 26 of 30, 17 of 20 | 26 of 30, 17 of 20 | 26 of 30, 16 of 20 | 26 of 30, 16 of 20 |

The requirements estimated about 32,000 cells before trial synthesis; the
specification explains the difference (Ponokai-UBR specification, Size). No
function was cut and nothing was added to reach a size. The block is one
level, so flat timing across a hierarchy does not apply and was not run.

## What is closed and what is open

Closed in release 1.3:

- Spare cells. The base holds 1,970 spares (27,581 um2) in 69 clusters and
  16 channel groups, FIRM from their placement on; every register lies within
  131 um of a spare gate, 141 um of a buffer and 145 um of a delay cell, and
  the bank registers in the channels within 865 um of a spare flop (physical
  notes, Spare cells). The 138 spare flops are stitched into their clock's
  chains; the scan shift check shifts through all eight chains of every
  revision. `make spare-distance` and the floorplan check hold the plan, each
  with its self-test.
- The base and the ECO meet every release 1.2 target with the spares: about
  61.0 mW, 56.40% and 56.44% utilization, rx_clk insertion 1.910 ns with every
  register within 0.125 ns of the mean, hold +30 and +47 ps. The ECO uses no
  spare and moves none (`make eco-figures` fails on one that moves, its
  self-test shifts one), and moves none of the base's cells.
- SRAM clock leads. Every SRAM clock pin leads its bank registers by +0.128 to
  +0.248 ns in all four revisions (make clock-lead-check). In the first build
  the second bank of node-table pairs 0 and 1 found its read registers' upper
  net full and joined one level up behind its own buffer, clocked with its
  registers (-0.004 and -0.002 ns); such a pin now joins one level up without
  a buffer, one buffer ahead of its registers (physical notes, Clock tree).
- Both resets reach their pins through planned trees: the furthest rx_clk
  reset pin is 0.86 ns behind the test-mode multiplexer against 4.71 ns of
  repair buffers in release 1.2 (physical notes, Reset distribution).
- The metal revisions. One script (`make metal`, `make eco-metal`) maps the
  75-cell delta of Revision 1.3 and 30 repeaters onto free spares of each
  stepping's routed database and routes only the touched nets, on Metal2 to
  Metal4, with every other wire held. No cell is added, removed, resized or
  moved; Metal5, Via4, TopVia1 and TopMetal1 are unchanged (frozen in sign-off);
  the masks that change are Metal1 (the Via1 pads), Via1, Metal2, Via2, Metal3,
  Via3 and Metal4 (`make metal-masks`, 322 nets). Equivalence with the
  resynthesized patched RTL and the rtl check against the patched RTL pass in
  both. The ECO's metal revision now meets the ECO's 0.8 ns transition limit
  (0.783 ns): in the first build a drive-1 command register reached 0.853 ns
  because drive-2 registers around it had taken the spare buffers in reach;
  nets now take repeaters in order of span over drive, two spare inverters of
  a group stand in where no buffer is in reach, and the reach is 200 um
  (physical notes, Metal revision).
- The patched testbench adds the runs `format_clear` and `format_reset`, which
  cover review findings 22 (read right after the write, each reset alone in
  each cycle of the write); `make metal-bench-selftest` sees them fail on ten
  wrong variants of the patched RTL. CI runs the patched design's checks.

Open, and listed rather than hidden:

- The spares come to 1.7% of the cells against the plan's 1% to 1.5%, because
  of the drive-2 gates, the second buffer and the tie cells that the fan-out
  limit of 8 asks for; their area (27,581 um2) is the plan's.
- 66 spares lie under wires of nets that reach Metal5 and are left out of any
  metal change, since reaching them would move such a net.
- 37 nets of the patch that span more than 200 um found no free spare buffer
  or inverter pair within reach of their driver and are driven unbuffered;
  all of them meet the transition limits (worst 0.783 ns in the ECO's metal
  revision against 0.8 ns), but the margin there is 17 ps.
- The base's worst transition is 1.169 ns against 1.2 ns, and its hold at the
  fast corner +30 ps beyond the 40 ps uncertainty; both pass with less margin
  than in release 1.2.
- The rx_clk insertion of 1.910 ns leaves 90 ps to the 2.0 ns target.
- Release 1.2's open items stand: no power figure at the clock-tree stage
  (the power check still refuses an unrouted layout: "extraction found no
  routed net", retried with sign-off 1.6d in run power-cts-1.3b), survivor 34
  uncaught with the figure over all modules at its bar (26 of 30), the gate
  window check's `scan_en` rule unexercised, and the SDC views' bracketed
  register names read only by OpenSTA.

## Building and testing

The test command, which `.ci/run` calls, is

    make ci

It runs the function checks of the sign-off command (lock, design, bench,
coverage and mutants of the base, lock and design of the ECO, lock, design
and the patched bench of the metal revisions), the gate window check, the
self-tests of the metal patch and of its bench runs, and the flow through
global placement with its checks (floorplan, spares and scan targets,
equivalence of the placed netlist with the RTL, the spares' distances, and an
early sign-off of the constraints).

    make -k signoff SIGNOFF_FLAGS=--release

rebuilds all four revisions from a clean checkout to GDS, runs the sign-off
command on `signoff/ubr.toml`, `ubr_eco.toml`, `ubr_metal.toml` and
`ubr_eco_metal.toml` one after the other, then the project's clock lists, own
checks and hand-off views of each, whatever the verdict. `make eco` builds
the ECO revision from the base's routed database, `make metal` and `make
eco-metal` the metal revisions from the base's and the ECO's (`make
metal-sources` applies the patch of `eco/` to a copy of the RTL, model and
testbench under `build/metal/src`, `make metal-synth` synthesizes it), `make
metal-masks` lists the masks that a metal revision changes, `make
spare-distance` measures every register's distance to the spares, `make
layout-picture` draws the routed base with its spares marked, `make
area-breakdown` and `make power-breakdown` break a layout's area and a
sign-off run's power down by unit and kind (spares apart), and `make
drc-extra-base`, `drc-extra-eco`, `drc-extra-metal` and `drc-extra-eco-metal`
run sign-off's drc check with the kit's extra rule sets on a revision's GDS
(about 50 minutes each on four threads, 10 GB; run them apart from a whole
sign-off). The build folder is `build/`.

The hand-off views of a revision (GDS, LEF, Liberty at three corners,
netlists, SPEF at three corners, an SDC for each mode and corner, and the pin
order) are written by `make views VARIANT=<base, eco, metal or eco_metal>`
into `build/flow/views/<revision>/`; the integration notes list each view with
its make target (Ponokai-UBR integration, Hand-off views) and say what differs
between a stepping and its metal revision (Revisions).

The project needs the installed sign-off command `signoff`, the
OpenROAD-flow-scripts installation at `$FLOW_HOME`, the ihp-sg13g2 kit at
`$PDK_ROOT`, OpenROAD, KLayout and Verilator. The tools that run synthesis,
placement and routing, simulation and equivalence, with their versions and
the steps they run, are listed in `tools/README.rst`.

## Repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module a file |
| `model/`, `tb/` | bit-true reference model and self-checking top-level testbench, both locked; `tb/unit/` unit benches |
| `eco/` | the metal revision's patch to the RTL, model and testbench, its delta and the delta's connections to the base |
| `constraints/` | SDC for the functional and shift modes and the flow; `eco/` the ECO's settings |
| `flow/` | flow settings and hooks: outline, macros, pins, grid, scan, spares, reset trees, clock tree, the ECO round, the metal patch and route |
| `mk/`, `Makefile` | build targets |
| `scripts/`, `tests/` | own checks and their testbenches, the gate window monitor, the views' scripts, the area and power breakdowns, the metal patch's helpers; `tests/cases/` wrong variants of the patched RTL |
| `signoff/` | sign-off configurations of the four revisions, locked and ECO limits |
| `doc/` | specification, interface, physical design, integration notes, design review |
| `runs/` | run table and records |
| `tools/` | the tool layer |
