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

The routed base revision of release 1.2, 2679 x 1675 um core, the outline of
release 1.1 (run rec-1.2, which release-1.2 rebuilt to the same DEF).

## Releases

| release | commit | what | how to build |
|---|---|---|---|
| 1.0 | f6f4815 | first hand-off, both revisions signed off (runs/release_1_0.rst) | `git checkout f6f4815`, then `make -k signoff SIGNOFF_FLAGS=--release` |
| 1.1 | 7bce838 | area recovery: 9.8% less cell area, 6.8% smaller die, same function; not signed off under the release bars (mutants open, runs/release_1_1.rst) | `git checkout 7bce838`, then `make -k signoff SIGNOFF_FLAGS=--release` |
| 1.1.1 | 2f8b0a6 | revision 1.1 signed off: the same RTL and layouts, a top-level testbench that catches 26 of 30 drawn mutants, a check of the gated clocks' windows, the kit's extra DRC rules on both revisions (runs/release_1_1_1.rst) | `git checkout 2f8b0a6`, then `make -k signoff SIGNOFF_FLAGS=--release` |
| 1.2 | b1fbea9 | power recovery: 36% less power in the workload (93.5 to 60.0 mW) by clock gates, same function, outline, pins, macros and grid (runs/release_1_2.rst) | `git checkout b1fbea9`, then `make -k signoff SIGNOFF_FLAGS=--release` |

Release 1.2 recovers power without a change of function (Ponokai-UBR
specification, Revision 1.2). The probe and slope units get phase gates that
open with each input and close a fixed tail after the last one, and the
output buffer's 23 entries, the SRAM write rows and the two parameter sets
get register gates, 36 new gates in all behind the clock-gate wrapper, each
with its test enable on `scan_en`. The slope unit's four gates sit beside
their registers so that the clock tree keeps its targets, and the SRAM
clock pins join the deeper tree through a buffer placed at the tree net that
they join. The lock now holds release 1.1.1's top-level testbench, so the
bench did not change. Releases 1.0 and 1.1.1 stay buildable from their
commits.

## Targets and results

Every release 1.2 figure is from run release-1.2 on commit b1fbea9 (sign-off
runs `build/signoff/ubr` and `build/signoff/ubr_eco`, their clock lists,
own-check reports and `make power-breakdown`), which rebuilt the layouts of
runs rec-1.2 and eco-rec-1.2 to the same DEF checksums. The kit's extra
DRC rules ran on the release's GDS files in runs drc-extra-base-1.2 and
drc-extra-eco-1.2.
Release 1.1.1's figures are from run release-1.1.1 on commit 2f8b0a6.

| target | specification | base 1.2 | ECO 1.2 | base 1.1.1 | ECO 1.1.1 |
|---|---|---|---|---|---|
| power (workload, typical corner) | at most 75 mW (1.2) | 60.0 mW | 60.0 mW | 93.5 mW | 93.5 mW |
| power by kind: flops, clock tree and gates, other logic, SRAMs | | 28.4, 11.8, 13.7, 6.2 mW | 28.4, 11.8, 13.7, 6.2 mW | 49.5, 18.3, 18.6, 7.0 mW | |
| cell area | at most 1,820,000 um2 (1.1) | 1,717,319 um2 | 1,719,982 um2 | 1,745,324 um2 | 1,747,400 um2 |
| die area | at most 4,680,000 um2 (1.1) | 4,515,026 um2 | same outline | 4,515,026 um2 | same outline |
| utilization | 56%, held to 55% to 57% | 55.41% | 55.49% | 56.31% | 56.38% |
| outline | release 1.1's, frozen (1.2) | 2679.36 x 1674.54 um core | frozen | 2679.36 x 1674.54 um core | frozen |
| rx_clk setup, slow corner | 8.51 ns, 0.25 ns uncertainty, 5% OCV | +0.955 ns | +0.954 ns | +0.676 ns | +0.677 ns |
| hold, every corner and mode | 40 ps (base), 60 ps (ECO) uncertainty | +0.038 ns (fast) | +0.064 ns (fast) | +0.023 ns (fast) | +0.066 ns (fast) |
| max transition on core nets | 1.2 ns (base), 0.8 ns (ECO) | 1.083 ns | 0.754 ns | 0.841 ns | 0.745 ns |
| port budgets | west 3.4 ns, offset 3.4 ns, east 3.8 ns, AHB 11 ns | met (sdc, constrained, clocks) | met | met | met |
| rx_clk insertion delay, slow | at most 2.0 ns (physical notes) | 1.809 ns | same tree | 1.973 ns | same tree |
| rx_clk registers from the mean, slow | at most 0.17 ns (physical notes) | 0.154 ns (0.210 ns spread) | same tree | 0.085 ns (0.158 ns spread) | same tree |
| SRAM clock lead over their bank registers | 0 to 0.5 ns | +0.125 to +0.219 ns | same tree | +0.002 to +0.301 ns | same tree |
| static IR drop | 3% per rail, fed at the chip's TopMetal2 crossings | 0.042% | 0.042% | 0.063% | 0.063% |
| update latency | at most 280 cycles over the worst-case conditions | 279 cycles | same RTL | 279 cycles | same RTL |
| symbol rate | at most 240 cycles a symbol | 240 cycles | same RTL | 240 cycles | same RTL |
| pins, layers, macros, grid | release 1.1's, frozen | checks pass | frozen | checks pass | frozen |
| DRC, LVS, antennas | no marker | pass | pass | pass | pass |
| the kit's extra DRC rules | no marker | 862 rules, none | 862 rules, none | 862 rules, none | 862 rules, none |
| cell count | about 32,000 estimated; at most 236,000 after trial synthesis | 99,178 synthesized | | 104,257 synthesized | |
| hold cells | under 10% of the cell area after the ECO | 0.75% | 0.90% | 0.67% | 0.79% |
| cells moved by the ECO | at most 2% of placed cells | | 0 of 114,378 | | 0 of 118,646 |
| mutants | 26 of 30 and 14 of 20 caught | 26 of 30, 16 of 20 | 26 of 30, 16 of 20 | 26 of 30, 17 of 20 | same RTL and bench |
| gated clocks | windows in the specification | all 39 gates held in every cycle of 10 runs (`make gate-window-check`) | same RTL | lanes and update held | same RTL |

The requirements estimated about 32,000 cells before trial synthesis; the
specification explains the difference (Ponokai-UBR specification, Size). No
function was cut and nothing was added to reach a size. The block is one
level, so flat timing across a hierarchy does not apply and was not run.

## What is closed and what is open

Closed in release 1.2:

- Power. The workload draws 60.0 mW in the base and 60.0 mW in the ECO
  against the 75 mW goal, from 93.5 mW: flops 49.5 to 28.4 mW, clock tree and
  gates 18.3 to 11.8, other logic 18.6 to 13.7, SRAMs 7.0 to 6.2. The power
  budget by line of the breakdown is in the specification (Revision 1.2,
  Power budget), and the release record breaks both releases down by unit.
  `make power-breakdown` reads any sign-off run's instance power table and
  breaks it down by unit and kind, and the clock tree by gate and subtree,
  summed to the run's own figures.
- The clock tree keeps the chip's targets: 1.809 ns mean insertion, the
  furthest register 0.154 ns from it. One gate for the whole slope unit put
  the tree at 2.055 ns, and SRAM clock pins that joined far trunk nets left
  registers 0.33 ns late; the physical notes (Clock gates of revision 1.2)
  give both fixes.
- The ECO script meets its targets on the new base. It needed one change:
  hold repair now adds cells and leaves the base's cell sizes alone, since
  on this base it sized a buffer down that then read 0.82 ns at sign-off.
- The gate window check holds every gate to its window in every cycle, finds
  the probe and slope units empty at every close, and its self-test sees 18
  mutants fail. The scan shift check shifts through all eight chains with
  the 39 gates in the netlist.
- Mutants: the new draw passes (26 of 30, 16 of 20).
- The kit's extra DRC rule sets ran on both revisions' release GDS with `make
  drc-extra-base` and `make drc-extra-eco`: 862 rules, no marker, in 49
  minutes each on four threads, side by side.

Open, and listed rather than hidden:

- The sign-off power check refuses a layout without routed wires
  ("extraction found no routed net"), so no gate was judged at the clock-tree
  stage. Every candidate was routed (under a minute here) and judged on its
  routed layout instead; `make power-cts` keeps the attempt and fails at that
  step.
- Surviving mutants, which the bars allow: 7, 9, 28 and 34 of the 30, and
  100, 106, 109 and 111 of the 20 in control logic. 9, 100, 106 and 111
  only change when a gated clock runs, and the gate window check catches
  each. 7, 28 and 109 are release 1.1.1's 7, 30 and 107. 34 makes
  `ps_valid` pulse with every probe-B beat, which no port shows, and no
  check catches it; the design review (Revision 1.2) gives each reason. The
  figure over all modules is at its bar (26 caught, 26 needed).
- The gate window check holds the gates open while `scan_en` is 1, but no
  run sets `scan_en`, so that rule is not exercised; the scan shift check
  does shift through the gated flops.
- The SDC views name registers by their flattened names with brackets;
  whether tools other than OpenSTA read them unchanged is untested.
- The base's hold margin at the fast corner is 38 ps over the 40 ps
  uncertainty, and the base utilization 55.41% lies near the band's lower
  edge.

## Building and testing

The test command, which `.ci/run` calls, is

    make ci

It runs the function checks of the sign-off command (lock, design, bench,
coverage, mutants, and lock and design of the ECO configuration), the gate
window check with its self-test, and the flow through global placement with its checks (floorplan and scan targets,
equivalence of the placed netlist with the RTL, and an early sign-off of the
constraints).

    make -k signoff SIGNOFF_FLAGS=--release

rebuilds both revisions from a clean checkout to GDS, runs the sign-off
command on `signoff/ubr.toml` and `signoff/ubr_eco.toml` one after the other,
then the project's clock lists, own checks and hand-off views of each, whatever
the verdict. It took 77 minutes on 8 threads in release-1.2 and ended with
exit 0, both revisions signed off. `make eco` builds the ECO
revision alone from the base's routed database, `make area-breakdown`
breaks a routed layout's cell area down by unit and kind, `make
power-breakdown` breaks a sign-off run's power down by unit and kind and the
clock tree by gate and subtree, and `make
drc-extra-base` and `make drc-extra-eco` run sign-off's drc check with the
kit's extra rule sets on a revision's GDS (about 46 minutes each on four
threads, 10 GB; run them apart from a whole sign-off). The build folder is
`build/`.

The hand-off views of a revision (GDS, LEF, Liberty at three corners,
netlists, SPEF at three corners, an SDC for each mode and corner, and the pin
order) are written by `make views VARIANT=base` or `make views VARIANT=eco`
into `build/flow/views/<revision>/`; the integration notes list each view with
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
| `model/`, `tb/` | bit-true reference model and self-checking top-level testbench, both locked; `tb/unit/` unit benches |
| `constraints/` | SDC for the functional and shift modes and the flow; `eco/` the ECO's settings |
| `flow/` | flow settings and hooks: outline, macros, pins, grid, scan, clock tree, the ECO round |
| `mk/`, `Makefile` | build targets |
| `scripts/`, `tests/` | own checks and their testbenches, the gate window monitor, the views' scripts, the area and power breakdowns |
| `signoff/` | sign-off configurations of both revisions, locked and ECO limits, pending list |
| `doc/` | specification, interface, physical design, integration notes, design review |
| `runs/` | run table and records |
| `tools/` | the tool layer |
