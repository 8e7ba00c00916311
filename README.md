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

The routed base revision of release 1.1.1, 2679 x 1675 um core (run route-9,
which the release runs release-1.1 and release-1.1.1 rebuilt to the same DEF).

## Releases

| release | commit | what | how to build |
|---|---|---|---|
| 1.0 | f6f4815 | first hand-off, both revisions signed off (runs/release_1_0.rst) | `git checkout f6f4815`, then `make -k signoff SIGNOFF_FLAGS=--release` |
| 1.1 | 7bce838 | area recovery: 9.8% less cell area, 6.8% smaller die, same function; not signed off under the release bars (mutants open, runs/release_1_1.rst) | `git checkout 7bce838`, then `make -k signoff SIGNOFF_FLAGS=--release` |
| 1.1.1 | 2f8b0a6 | revision 1.1 signed off: the same RTL and layouts, a top-level testbench that catches 26 of 30 drawn mutants, a check of the gated clocks' windows, the kit's extra DRC rules on both revisions (runs/release_1_1_1.rst) | `git checkout 2f8b0a6`, then `make -k signoff SIGNOFF_FLAGS=--release` |

Release 1.1 recovers standard-cell area without a change of function
(Ponokai-UBR specification, Revision 1.1): the tracker's error angle comes
from an iterated vectoring CORDIC, C and R share one set of conjugate
products and one sum, the ramp angle is accumulated, synthesis runs at high
effort, and the clock tree is planned for the smaller outline. Release 1.1.1
is test work on the same RTL and layouts: the mutants that release 1.1's
testbench left are answered by a new top-level run or a check of the gated
clocks, or listed with the reason that nothing at a port can show them.

## Targets and results

Every release 1.1.1 figure is from run release-1.1.1 on commit 2f8b0a6
(sign-off runs `build/signoff/ubr` and `build/signoff/ubr_eco`, their clock
lists and own-check reports), whose layouts are those of release 1.1,
route-9 and eco-9: the same DEF checksums, and GDS files whose geometry
strmcmp finds equal (they differ only in the cells' creation dates). The kit's
extra DRC rules ran on the release's GDS files in runs drc-extra-base-1.1.1 and
drc-extra-eco-1.1.1, and on release 1.1's in drc-extra-base-1.1 and
drc-extra-eco-1.1. Release 1.0's figures are from run release-1.0 on commit
f6f4815.

| target | specification | base 1.1.1 | ECO 1.1.1 | base 1.0 | ECO 1.0 |
|---|---|---|---|---|---|
| cell area | at most 1,820,000 um2 (1.1) | 1,745,324 um2 | 1,747,400 um2 | 1,935,959 um2 | 1,940,938 um2 |
| die area | at most 4,680,000 um2 (1.1), 4,874,000 (1.0) | 4,515,026 um2 | same outline | 4,846,324 um2 | same outline |
| utilization | 56%, held to 55% to 57% | 56.31% | 56.38% | 56.45% | 56.59% |
| outline | rectangle near 1.6:1 | 2679.36 x 1674.54 um core | frozen | 2776.32 x 1735.02 um core | frozen |
| rx_clk setup, slow corner | 8.51 ns, 0.25 ns uncertainty, 5% OCV | +0.676 ns | +0.677 ns | +0.347 ns | +0.347 ns |
| hold, every corner and mode | 40 ps (base), 60 ps (ECO) uncertainty | +0.023 ns (fast) | +0.066 ns (fast) | +0.019 ns (fast) | +0.061 ns (fast) |
| max transition on core nets | 1.2 ns (base), 0.8 ns (ECO) | 0.841 ns | 0.745 ns | 0.884 ns | 0.749 ns |
| port budgets | west 3.4 ns, offset 3.4 ns, east 3.8 ns, AHB 11 ns | met (sdc, constrained, clocks) | met | met | met |
| rx_clk insertion delay, slow | at most 2.0 ns (physical notes) | 1.973 ns | same tree | 3.016 ns | same tree |
| rx_clk registers from the mean, slow | at most 0.17 ns (physical notes) | 0.085 ns (0.158 ns spread) | same tree | 0.370 ns (0.477 ns spread) | same tree |
| static IR drop | 3% per rail, fed at the chip's TopMetal2 crossings | 0.063% | 0.063% | 0.055% | 0.056% |
| power (workload) | | 93.5 mW | 93.5 mW | 102.6 mW | 102.7 mW |
| update latency | at most 280 cycles over the worst-case conditions | 279 cycles | same RTL | 279 cycles | same RTL |
| symbol rate | at most 240 cycles a symbol | 240 cycles | same RTL | 240 cycles | same RTL |
| pins, layers, macros | edges, Metal1 to Metal5, grid on TopMetal1, TopMetal2 free | checks pass | frozen | checks pass | frozen |
| DRC, LVS, antennas | no marker | pass | pass | pass | pass |
| the kit's extra DRC rules | no marker | 862 rules, none | 862 rules, none | 862 rules, none | 862 rules, none |
| cell count | about 32,000 estimated; at most 236,000 after trial synthesis | 104,257 synthesized | | 118,209 synthesized | |
| hold cells | under 10% of the cell area after the ECO | 0.67% | 0.79% | 0.90% | 1.15% |
| cells moved by the ECO | at most 2% of placed cells | | 0 of 118,646 | | 1 of 135,020 |
| mutants | 26 of 30 and 14 of 20 caught | 26 of 30, 17 of 20 | same RTL and bench | 26 of 30, 17 of 20 | same RTL |
| gated clocks | lanes gated between bursts; windows in the specification | held in every cycle of 10 runs (`make gate-window-check`) | same RTL | not checked | not checked |

The requirements estimated about 32,000 cells before trial synthesis; the
specification explains the difference (Ponokai-UBR specification, Size). No
function was cut and nothing was added to reach a size. The block is one
level, so flat timing across a hierarchy does not apply and was not run.

## What is closed and what is open

Closed in release 1.1.1:

- Mutants. The new run `track` drives the payload tracker over full and low
  receive levels, loadings 1 to 10, few loaded subcarriers, phase steps up to
  86 degrees and a level step under slow smoothing, and fails unless the
  error angle uses every normalizing shift; it catches survivor 15, the
  iterated CORDIC's shift. The top-level testbench now catches 26 of 30 drawn
  mutants and 17 of 20 in control logic (run m111, and both revisions in
  release-1.1.1). The testbench only grew against release 1.1.
- Gated clocks. `make gate-window-check` runs the testbench's ten runs in the
  simulator with a monitor bound into the design and holds the update and
  lane clocks to the specification's windows in every cycle; its self-test
  sees five sequencer mutants fail, among them survivors 9, 100 and 109,
  which change only when a gated clock runs. The sign-off command's
  testbench may not reach inside the design, so the monitor is bound in by
  this check rather than written into the testbench. The specification now gives
  every edge of both windows, and the `malformed` run sends the one burst
  shape that no run had (a payload ended by a new probe A).
- The kit's extra DRC rule sets ran on both revisions' GDS with `make
  drc-extra-base` and `make drc-extra-eco`: 862 rules, no marker, in 45
  minutes a revision.
- The notes state what was done without a first person.

Open, and listed rather than hidden:

- Surviving mutants, which the bars allow: 7, 9, 29 and 30 of the 30, and
  100, 107 and 109 of the 20 in control logic. 9, 100 and 109 only keep a
  gated clock running longer, which no port shows, and the gate window
  check catches them. 7 (a probe flag's reset), 29 and 30 (the shared
  vectoring CORDIC's result order) and 107 (the update's commit sampled in
  every cycle) change nothing that a port, a register read or a required
  behavior can show; the design review (Release 1.1.1) gives each reason.
- The figure over all modules is at its bar (26 of 30 caught, 26 needed),
  so one more survivor in a later RTL change would fail the check.
- The SDC views name registers by their flattened names with brackets;
  whether tools other than OpenSTA read them unchanged is untested.
- The gate window check holds the gates open while `scan_en` is 1, but no
  run sets `scan_en`, so that rule is not exercised.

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
the verdict. It took 71 minutes on 8 threads in release-1.1.1 and ended with
exit 0, both revisions signed off. `make eco` builds the ECO
revision alone from the base's routed database, `make area-breakdown`
breaks a routed layout's cell area down by unit and kind, and `make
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
| `model/`, `tb/` | bit-true reference model and self-checking testbench; `tb/unit/` unit benches |
| `constraints/` | SDC for the functional and shift modes and the flow; `eco/` the ECO's settings |
| `flow/` | flow settings and hooks: outline, macros, pins, grid, scan, clock tree, the ECO round |
| `mk/`, `Makefile` | build targets |
| `scripts/`, `tests/` | own checks and their testbenches, the views' scripts, the area breakdown |
| `signoff/` | sign-off configurations of both revisions, locked and ECO limits, pending list |
| `doc/` | specification, interface, physical design, integration notes, design review |
| `runs/` | run table and records |
| `tools/` | the tool layer |
