Power of release 1.1.1 by unit and kind
=======================================

Release 1.1.1 (commit 2f8b0a6) draws 93.505 mW in the sign-off power check.
The check runs the workload (test=workload) on the routed base netlist in
mode func at the typical corner (typ_1p20V_25C), with rx_clk at 8.51 ns and
hclk at 20 ns. Activity is counted from 222,170 to 481,998 ns of the run,
and glitches are left out. The check writes the power of every instance to
``power/instances.tsv`` in its run folder, and that table was broken down
by unit and by kind with

::

  make power-breakdown POWER_RUN=/var/cache/ubr-rel111/build/signoff/ubr \
    POWER_LAYOUT=/var/cache/ubr-rel111/build/flow/orfs/results/ihp-sg13g2/ubr/base \
    POWER_NAME=rel111

which reads the release's own sign-off run and the netlist and DEF of its
routed layout (a clean clone of 2f8b0a6 built with the release flow). It
wrote its tables to ``build/power/rel111`` in 11 s. The table, the
breakdown and each of its kinds add up to the run's figures within 0.01 mW,
and ``make power-breakdown-selftest`` with the same variables failed each of
its seven doctored inputs with its own message (26 s).

How the figures are made
------------------------

- The power of every cell is the sign-off table's own. The DEF must be the
  one that the run judged, because its checksum is looked up among the
  run's inputs. Every netlist instance must be in the table with the same
  cell, and only fill and antenna cells of the DEF may be in the table alone.
- Flops, clock gates and SRAMs are found by their masters. The clock tree is
  traced from the rx_clk and hclk ports through buffers, inverters and gates
  to the clock pins of the flops and SRAMs. The trace finds 2,576 buffers and
  inverters on rx_clk (the ten SRAM clock buffers among them), 96 on hclk and
  the three gates. It reaches all 11,370 flops, and every cell that the tree
  builder named is on it.
- Flops go to the unit of their register name and SRAMs to the unit of their
  instance. The clock tree and the gates are shared among units by the count
  of flops and SRAMs that each cell clocks.
- Other logic is shared by fan-out, as in the area breakdown, so its unit
  column is an estimate. Logic on a gate's enable goes with the flops of the
  gate. Logic that reaches only output ports stands in a row of its own
  (0.048 mW), and no cell that reaches nothing draws power.

The kinds give the sign-off's four figures exactly, to the last digit. Its
clock figure holds every cell that drives a clock net, so the gates are
counted there and not with the flops.

=======================  ===========  ================================
sign-off figure          value (mW)   kinds of the breakdown
=======================  ===========  ================================
clock_power_mw           18.292       clock tree 18.280, gates 0.012
sequential_power_mw      49.548       flops
combinational_power_mw   18.630       other logic, fill and antenna
macro_power_mw           7.034        SRAMs
pad_power_mw             0            none
power_mw                 93.505       all
=======================  ===========  ================================

By unit and kind
----------------

======================  ======  ======  =====  ==========  ===========  =====  ==========  =====
unit                    flops   flops   gates  clock tree  other logic  SRAMs  total (mW)  %
======================  ======  ======  =====  ==========  ===========  =====  ==========  =====
u_slope                 1,997   10.768  0      4.189       4.332        0      19.289      20.6
u_egress                1,774   9.063   0      3.320       0.558        0      12.942      13.8
g_lane[0].u_lane        1,229   5.289   0.005  1.582       3.707        0      10.583      11.3
g_lane[1].u_lane        1,069   4.786   0.005  1.326       3.593        0      9.710       10.4
u_probe                 607     3.771   0      1.244       3.311        0      8.326       8.9
u_ntab                  965     4.487   0      2.357       0.481        0.812  8.136       8.7
u_bcoef                 139     0.882   0      0.304       0.493        5.392  7.072       7.6
u_coef                  2,028   3.881   0.003  1.265       1.670        0      6.819       7.3
u_ahb                   942     3.428   0      1.338       0.001        0      4.767       5.1
u_track                 330     1.575   0      0.729       0.154        0      2.458       2.6
u_lss                   123     0.652   0      0.282       0.115        0.830  1.879       2.0
u_ingress               98      0.641   0      0.206       0.165        0      1.013       1.1
u_ctl                   63      0.305   0      0.131       0.001        0      0.437       0.5
u_rst                   6       0.019   0      0.007       0            0      0.026       0.0
output ports            0       0       0      0           0.048        0      0.048       0.1
fill and antenna cells  0       0       0      0           0            0      0           0.0
total                   11,370  49.548  0.012  18.280      18.630       7.034  93.505      100.0
======================  ======  ======  =====  ==========  ===========  =====  ==========  =====

The six units u_track, u_bcoef, u_lss, u_ingress, u_ctl and u_rst hold 759
flops and 4.074 mW of flop power between them. The SRAMs'
7.034 mW is almost all the two 256x64 banks: u_bcoef's coefficient bank
draws 5.392 mW and u_lss's 0.830 mW, while the eight node-table banks draw
0.10 mW each.

Clock trees by gate and subtree
-------------------------------

Each gate's row holds the gate cell, the tree cells below it and the flops
that they clock. The ungated row of rx_clk is the tree above the gates,
with the flops and SRAMs that it clocks directly.

======  ===============================  =====  ==========  ======  =====  ======  =====  =====  ==========
clock   subtree                          gate   tree cells  tree    flops  flops   SRAMs  SRAMs  total (mW)
======  ===============================  =====  ==========  ======  =====  ======  =====  =====  ==========
rx_clk  ungated                                 1,416       13.797  6,576  34.580  10     7.034  55.412
rx_clk  g_lane_gate[0].u_cg_lane.u_cell  0.005  395         1.552   1,229  5.289   0      0      6.846
rx_clk  g_lane_gate[1].u_cg_lane.u_cell  0.005  301         1.302   1,069  4.786   0      0      6.093
rx_clk  u_cg_upd.u_cell                  0.003  464         1.213   2,028  3.881   0      0      5.097
hclk    ungated                                 96          0.416   468    1.012   0      0      1.427
======  ===============================  =====  ==========  ======  =====  ======  =====  =====  ==========

The ungated rx_clk tree holds the ten SRAM clock buffers (0.094 mW). Its
flops are those of u_slope, u_egress, u_ntab, u_probe, u_track, u_bcoef,
u_lss, u_ingress, u_ctl, two of u_rst and 478 of u_ahb's rx side. hclk
clocks the other 464 flops of u_ahb and four of u_rst.

Where the power is
------------------

Flops draw 53% of the power, and 47.0 of their 49.5 mW is internal power,
which a flop draws at each clock edge whatever its data. Flops and the
clock tree together draw 67.8 mW, 73% of the total. Only 4,326 flops (38%) are behind a
gate, the lanes' 2,298 and u_coef's 2,028. The ungated part of rx_clk
clocks 6,576 flops, which take 34.6 mW with 13.8 mW of tree above them, half
of the total. An ungated flop averages 5.3 uW against 1.9 uW behind
u_cg_upd and 4.3 to 4.5 uW behind the lane gates.

The largest ungated groups are in u_slope (1,997 flops, 10.8 mW and 4.2 mW
of tree) and u_egress, whose FIFO (u_egress.fifo_mem) alone has 1,679 flops
at 8.5 mW. These are followed by u_ntab (965 flops, 4.5 mW and 2.4 mW of
tree) and u_probe (607 flops, 3.8 mW).

The clock-tree stage
--------------------

Gates are to be judged before routing, so the sign-off power check was run on
release 1.1.1's clock-tree stage with

::

  make power-cts POWER_CTS_FLOW=/var/cache/ubr-rel111/build/flow

The place-and-route tool wrote the stage's DEF and netlist from
``4_cts.odb`` into ``build/power/cts/layout`` in a few seconds. The target
then ran ``signoff run signoff/ubr_cts.toml --only power -j 4 -D
build=build/power/cts/layout --out build/signoff/power_cts``. The
configuration includes the same limits, design and power source files as
``signoff/ubr.toml``. The check exported the layout and ran the workload on
the netlist of the clock-tree stage, which passed (BENCH PASS, rx_clk at
8.51 ns and hclk at 20 ns, 46 s of simulation). It then stopped at
parasitic extraction, after 253 s:

::

  [WARNING RCX-0107] Nothing is extracted out of 118455 nets!
  ERROR power        0 of 1 items passed, 253 s
          error run: extraction found no routed net; see /var/cache/ubr-build/signoff/power_cts/parasitics/slow_1p08V_125C.log
  SIGNOFF FAIL ubr_cts (not signed off): 0 passed; failed: power; not run: lock, design, ...

The power check does not estimate parasitics from placement. It extracts
them from routed wires and refuses a layout that has none, and its [power]
settings (mode, corner, feed points, rail voltages, macro power and the
workload window) have no key that changes this. The sign-off command cannot
serve the clock-tree stage, so release 1.1.1 has no power figure at that
stage, and the comparison with the routed 93.5 mW could not be made. The
target fails at that step, and the breakdown that would follow it was not
reached. Two runs gave the same result.

Not checked
-----------

- Power at the clock-tree stage, for the reason above.
- Glitch power, which the sign-off check leaves out.
- The unit column of other logic, which comes from fan-out and was not
  compared with a run of each unit on its own.
- The ECO revision of release 1.1.1 and the current flow's layouts, which
  were not broken down.
