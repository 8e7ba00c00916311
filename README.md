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
Revision 1.3) through the metal and via masks below Metal5 alone. Release
1.3.1 mends two defects of the register side in every revision.

![routed layout](runs/ubr_layout.png)

The routed base revision of release 1.3.1, 2679 x 1675 um core, the outline
of release 1.1, with its 69 spare clusters and 16 channel groups drawn in
yellow (run release-1.3.1b, commit 2794e3f; the same layout as release-1.3.1c).

## Releases

| release | commit | what | how to build |
|---|---|---|---|
| 1.0 | f6f4815 | first hand-off, both revisions signed off (runs/release_1_0.rst) | `git checkout f6f4815`, then `make -k signoff SIGNOFF_FLAGS=--release` |
| 1.1 | 7bce838 | area recovery: 9.8% less cell area, 6.8% smaller die, same function; not signed off under the release bars (mutants open, runs/release_1_1.rst) | `git checkout 7bce838`, then `make -k signoff SIGNOFF_FLAGS=--release` |
| 1.1.1 | 2f8b0a6 | revision 1.1 signed off: the same RTL and layouts, a top-level testbench that catches 26 of 30 drawn mutants, a check of the gated clocks' windows, the kit's extra DRC rules on both revisions (runs/release_1_1_1.rst) | `git checkout 2f8b0a6`, then `make -k signoff SIGNOFF_FLAGS=--release` |
| 1.2 | b1fbea9 | power recovery: 36% less power in the workload (93.5 to 60.0 mW) by clock gates, same function, outline, pins, macros and grid (runs/release_1_2.rst) | `git checkout b1fbea9`, then `make -k signoff SIGNOFF_FLAGS=--release` |
| 1.3, first build | 3cefffb | spare cells, planned reset trees and the metal revisions; not signed off (the ECO metal revision's transitions and the SRAM lead check failed, runs/release_1_3.rst) | `git checkout 3cefffb`, then `make -k signoff SIGNOFF_FLAGS=--release` |
| 1.3 | 9ccc24c | spare cells in the base, planned reset trees, and a metal revision of each stepping (FORMAT_COUNT write clears it, ID 0x55425202) on Metal1 to Metal4 and Via1 to Via3 only; signed off: SIGNOFF PASS for all four revisions under the release bars (runs/release_1_3b.rst) | `git checkout 9ccc24c`, then `make -k signoff SIGNOFF_FLAGS=--release` |
| 1.3.1, first build | 2794e3f | release 1.3 with the two defects mended and all four revisions laid out again; SIGNOFF PASS for the base and the ECO, but both metal revisions failed the antenna check on 2 patched nets, and the ECO's metal revision its 0.8 ns transition limit on 5 pins (runs/release_1_3_1.rst) | `git checkout 2794e3f`, then `make -k signoff SIGNOFF_FLAGS=--release` |
| 1.3.1 | 06c47bf | release 1.3 with two defects mended in every revision: after `hresetn` alone rx accesses are served at once and STATUS.LOST stays clear, and a write that meets a pass ends within 281 wait states (ERROR after 640 rx_clk cycles); all four revisions laid out again, the metal revisions' branches taken from their drivers' pins where that is nearer; signed off: SIGNOFF PASS for all four revisions under the release bars (runs/release_1_3_1.rst) | `git checkout 06c47bf`, then `make -k signoff SIGNOFF_FLAGS=--release` |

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
on two items, which the second build fixes in the flow and the metal script.
Releases 1.0 to 1.3 stay buildable from their commits.

Release 1.3.1 keeps release 1.3's function, spare plan, outline, pins, macros
and grid, and mends two defects of the register side. The synchronizer that
carries the rx_clk domain's reset state into hclk no longer restarts with the
hclk reset, and the lost node table is reported by an event that the rx reset
leaves pending, so `hresetn` alone no longer refuses rx accesses or sets
STATUS.LOST. A write that meets the update pass of its node now gives up
after 640 rx_clk cycles with ERROR and changes nothing, so that no pause of
the stream source inside probe B can hold the AHB bus (interface notes,
AHB-Lite slave). The RTL change moved the placement, and the tree step now
gives long trunk nets drive-16 cells to keep rx_clk within its 2.0 ns
insertion target. The metal script now takes a new branch from its driver's
pin where the new loads lie nearer to the driver than to the rest of the
net's wire below Metal5, which the AHB address bits' branches to the ID
decode need.

## Targets and results

Every release 1.3.1 figure is from run release-1.3.1c on commit 06c47bf (sign-off
runs `build/signoff/ubr`, `ubr_eco`, `ubr_metal` and `ubr_eco_metal`, their clock
lists and own-check reports); its final DEFs equal those of the recorded runs
(base 40fa0a9f and ECO 3588c6a1, as in release-1.3.1b; metal of the base 5ab4f345
and of the ECO 2a59284a, rec-1.3.1c). The kit's extra DRC rules ran on the same
layouts (runs drc-extra-base-1.3.1b, drc-extra-eco-1.3.1, drc-extra-metal-1.3.1,
drc-extra-eco-metal-1.3.1). Commits after 06c47bf change records and
documents only; no RTL, test, constraint, flow or layout input has changed
since.
Release 1.3's figures are from run release-1.3b on commit 9ccc24c.

| target | specification | base 1.3.1 | ECO 1.3.1 | metal of base 1.3.1 | metal of ECO 1.3.1 | base 1.3 | ECO 1.3 |
|---|---|---|---|---|---|---|---|
| function | | mended 1.3 | mended 1.3 | Revision 1.3, mended | Revision 1.3, mended | | |
| power (workload, typical corner) | at most 75 mW (1.2) | 61.86 mW | 61.91 mW | 61.88 mW | 61.93 mW | 60.94 mW | 60.96 mW |
| cell area | at most 1,820,000 um2 (1.1) | 1,755,169 um2 | 1,758,246 um2 | the base's | the ECO's | 1,748,058 um2 | 1,749,314 um2 |
| utilization | 56%, held to 55% to 57% | 56.63% | 56.73% | the base's | the ECO's | 56.40% | 56.44% |
| outline, pins, macros, grid | release 1.1's, frozen | checks pass | frozen | frozen | frozen | checks pass | frozen |
| rx_clk setup, slow corner | 8.51 ns, 0.25 ns uncertainty, 5% OCV | +0.831 ns | +0.831 ns | +0.831 ns | +0.831 ns | +0.852 ns | +0.830 ns |
| hold, every corner and mode | 40 ps (base), 60 ps (ECO) uncertainty | +0.040 ns | +0.056 ns | +0.040 ns | +0.054 ns | +0.030 ns | +0.047 ns |
| max transition on core nets | 1.2 ns (base), 0.8 ns (ECO) | 1.077 ns | 0.750 ns | 1.077 ns | 0.750 ns | 1.169 ns | 0.766 ns |
| rx_clk insertion delay, slow | at most 2.0 ns | 1.988 ns | 1.988 ns | 1.991 ns (same tree) | 1.993 ns (same tree) | 1.910 ns | 1.911 ns |
| rx_clk registers from the mean, slow | at most 0.17 ns | 0.148 ns | 0.148 ns | 0.146 ns | 0.144 ns | 0.125 ns | 0.124 ns |
| SRAM clock lead over their bank registers | 0 to 0.5 ns | +0.144 to +0.235 ns | +0.144 to +0.235 ns | +0.145 to +0.236 ns | +0.145 to +0.236 ns | +0.128 to +0.246 ns | +0.128 to +0.245 ns |
| static IR drop | 3% per rail | 0.078% | 0.078% | 0.078% | 0.078% | 0.063% | 0.063% |
| update latency, symbol rate | at most 280 and 240 cycles | 279, 240 | same RTL | 279, 240 | same RTL | 279, 240 | same RTL |
| AHB wait states, rated clocks | a stated maximum | 281 (interface notes) | same RTL | same | same RTL | unbounded | unbounded |
| DRC, LVS, antennas | no marker | pass | pass | pass | pass | pass | pass |
| the kit's extra DRC rules | no marker | 862 rules, none | 862 rules, none | 862 rules, none | 862 rules, none | 862 rules, none | 862 rules, none |
| spare cells | about 1% to 1.5% of the cells, about 25,000 um2 | 1,970 (1.7%), 27,581 um2 | the base's | 108 used (75 delta cells, 30 repeaters) | 108 used | 1,970 (1.7%) | the base's |
| register to nearest spare gate, buffer, delay cell | about 150 um | 132, 141, 145 um | the base's | | | 131, 141, 145 um | |
| hold cells | under 10% of the cell area after the ECO | | 0.89% | | | | 0.86% |
| cells moved | ECO at most 2%; metal revisions none | | 1 of 116,603 | 0 | 0 | | 0 of 116,573 |
| masks changed | metal revisions: none from Metal5 up | | | Metal1 to Metal4, Via1 to Via3 (294 nets) | the same | | |
| mutants | 26 of 30 and 14 of 20 caught | 26 of 30, 16 of 20 | 26 of 30, 16 of 20 | 26 of 30, 17 of 20 | 26 of 30, 17 of 20 | 26 of 30, 16 of 20 | 26 of 30, 16 of 20 |

The requirements estimated about 32,000 cells before trial synthesis; the
specification explains the difference (Ponokai-UBR specification, Size). No
function was cut and nothing was added to reach a size. The block is one
level, so flat timing across a hierarchy does not apply and was not run.

## What is closed and what is open

Closed in release 1.3.1:

- `hresetn` alone. The rx_clk domain's reset state reaches hclk through a
  synchronizer with no reset, so an rx access in the first cycle after the
  hclk reset is served and STATUS.RXRST and STATUS.LOST stay clear; the rx
  reset leaves a lost-table event pending, so STATUS.LOST is still set after
  every `rx_rst_n` and at power-up. The locked testbench's run `reset_h`
  failed on release 1.3's RTL and passes; the unit benches of `ubr_rst` and
  `ubr_ahb` check the same and fail on release 1.3's RTL.
- Bounded waits. A write that meets the pass of its node ends with ERROR and
  changes nothing after 640 rx_clk cycles; every access ends within 281 wait
  states at the rated clocks (interface notes, AHB-Lite slave). The extra
  bench `tests/ubr_wait_tb.sv` pauses the source 100 to 120 us inside probe B
  and fails on release 1.3's RTL (5,865 wait states); on the repaired RTL
  each waiting write ends with ERROR after 272 to 281 wait states, a transfer
  behind it is served at once, and writes with a source that does not pause
  still complete OKAY after the pass (221 wait states at most).
- The specification, interface and integration notes state the mended
  mechanisms and fill ten gaps and one false sentence (loading as stored,
  first beat after a reset, lost events, dropped symbols, the cut beat's
  tuser, CTRL, unlisted bits, access and event timings, the loading protocol,
  the timing offset's node, the shadow set after `hresetn`). A review of the
  revised sections found three corners of the reset text and no fault of the
  design (design review, Release 1.3.1).
- A new layout of every revision from the repaired RTL, all four signed off:
  SIGNOFF PASS under the release bars in run release-1.3.1c, with every clock
  list, own check and view passing. The first release run (release-1.3.1a)
  found the rx_clk insertion at 2.037 ns; the tree step now gives tree cells
  that drive more than 200 um of trunk the drive-16 cell of their kind
  (1.988 ns, physical notes, Clock tree). Mutants 26 of 30 and 16 of 20 (17 of
  20 in the metal revisions) with the same survivors as release 1.3;
  equivalence and the rtl check against the repaired RTL pass; the ECO adds 423
  cells and resizes 3, moves 1 of the base's 116,603 cells and no spare, and
  its hold cells take 0.89% of the cell area.
- The metal revisions' antennas and transitions. In the second release run
  (release-1.3.1b) both metal revisions failed the antenna check on two AHB
  address bits (ratios 368 and 305 against 200), and the ECO's its 0.8 ns on
  `ahb_haddr[3]` (0.992 ns). The branches to the ID decode had been drawn back
  from the far end of the address bits' Metal5 trunks. The metal script now
  takes a branch from the driver's pin where the new loads lie nearer to it
  (`scripts/metal_cut.py`, five nets in each metal revision; physical notes,
  Metal revision), and both pass (runs metal-1.3.1-b, release-1.3.1c);
  `tb/pending` is empty.
- The kit's extra DRC rules (862) found no marker on any of the four layouts
  of release 1.3.1.

Open, and listed rather than hidden:

- The metal script's own antenna repair still sees a branch apart from the
  base wire that it joins, and it can ease a base driver near its transition
  limit only by a free spare repeater in reach; the sign-off's antenna and
  electrical checks of the patched layout hold both.
- The rx_clk tree meets its targets with little margin: 1.988 ns against
  2.0 ns (1.991 and 1.993 ns in the metal revisions, the same tree timed on
  their rewired layouts), and the furthest register 0.148 ns from the mean
  against 0.17 ns.
  The update pipes' gate, whose 2,028 registers span the canyon and both
  lower channels, sets the tree's depth.
- The wait limit is exercised by the extra bench and the unit bench alone; the
  locked testbench never pauses its source that long, and an extra bench does
  not count for mutants at a release. A source that idles more than about 120
  cycles in all inside probe B also makes such writes end with ERROR, which
  software issues again.
- The spares come to 1.7% of the cells against the plan's 1% to 1.5%, and
  those under wires that reach Metal5 are left out of any metal change.
- Release 1.2's open items stand: no power figure at the clock-tree stage
  (the power check still refuses an unrouted layout: "extraction found no
  routed net", retried with sign-off 1.6d in run power-cts-1.3.1), survivor
  34 uncaught with the figure over all modules at its bar (26 of 30), the
  gate window check's `scan_en` rule unexercised, and the SDC views'
  bracketed register names read only by OpenSTA.
- The ECO is held by `make eco-figures` (at most 2% moved, no spare touched)
  rather than the plan's frozen placement; it moved 1 cell of the base.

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
