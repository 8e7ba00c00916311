Ponokai-UBR physical design
===========================

The block is laid out flat in IHP SG13G2 with its ten SRAM macros in two stacks, one on
the west edge and one on the east edge, both flush with the south edge. The logic fills
the canyon between the stacks and the band above them. Signals are routed on Metal2 to
Metal5, with Metal1 for cell pins and rails, and only Metal5 crosses the macros.
TopMetal1 carries the supply grid and TopMetal2 is left to the chip. These notes give how
the outline, the macro channels, the grid and the pins were sized. The flow's own settings
hold the numbers below, and the floorplan check holds the layout to them.

Outline
-------

Utilization is the placed standard-cell area (logic, buffers, clock tree, hold and
antenna cells, but no fill or decap) over the core less the macros. The target is 56%.
The outline is sized from the synthesized netlist, counting in the area that the flow
adds after synthesis:

- Scan: every flop becomes its scan twin, which adds 14.5 um2 a flop (sg13g2_dfrbpq_1,
  49.0 um2, to sg13g2_sdfrbpq_1, 63.5 um2).
- Clock tree, timing repair and hold buffers: 7% of the cell area after scan. The first
  routed layout grew the scan netlist's cells from 1.79 to 1.95 mm2 (8%) and came out at
  56.7% (Ponokai-UBR run records, sign-off run 2).

The core is then the macro area plus the grown cell area over 0.56, at a width of 1.6
times the height, rounded up to whole rows (3.78 um) and sites (0.48 um). The die adds a
margin of one row at the south and north edges and five sites at the west and east
edges, so that the rails at the core's edge stay inside it. There is no ring.

=========================================  ===============  ==============  ==============
quantity                                   plan             release 1.0     release 1.1
=========================================  ===============  ==============  ==============
cells                                      64,000           118,209         104,257
flops                                      --               12,033          11,370
standard-cell area after synthesis         0.74 mm2 [#]_    1.617 mm2       1.452 mm2
scan growth                                --               0.175 mm2       0.165 mm2
placed area with tree and repairs          --               1.917 mm2       1.731 mm2
routed cell area                           --               1.936 mm2       1.730 mm2
macro area                                 1.387 mm2        1.387 mm2       1.387 mm2
core area                                  2.71 mm2         4.817 mm2       4.487 mm2
core (width x height)                      2.08 x 1.30 mm   2.776 x 1.735   2.679 x 1.675
die area                                   --               4.846 mm2       4.515 mm2
canyon between the stacks                  510 um           1,207 um        1,110 um
band above the stacks                      230 um           676 um          615 um
=========================================  ===============  ==============  ==============

.. [#] The plan's figure already held scan, tree and repairs.

Release 1.0's routed cells came to 2.6 times the plan's figure, so its core is 1.8 times
as large and the canyon and band grow with it. Its routed cells fill 56.45% of the core
less the macros.

Release 1.1 recovers cell area without a change of function (Ponokai-UBR specification,
Revision 1.1) and keeps the stacks, the 80 um channels, the pin sides and the 7% growth,
so the outline follows the smaller netlist. The stack is 1,059.26 um tall (four banks of
191.34 um, the buffer SRAM of 118.78 um, two channels and two back-to-back gaps of 7.56 um)
and 784.48 um wide, so the canyon is the core width less 1,568.96 um and the band the core
height less 1,059.26 um. The routed cells came to 1,730,049 um2 against the estimate of
1,730,513 um2. The rounding to whole rows and sites makes the core 4,486,695 um2, which
puts utilization at 55.82%. The die of 2,684.16 x 1,682.10 um
(4,515,026 um2) lies 3.5% under the specification's goal of 4,680,000 um2, because the
cells came out 5% under the cell-area goal.

The two placements were compared before routing, with the same global-route script and
settings (Ponokai-UBR run records, Release 1.1):

========================================  ===============  ===============
at placement                              release 1.0      release 1.1
========================================  ===============  ===============
registers                                 12,033           11,370
wire by the placer's estimate             5,413,953 um     4,944,113 um
wire per register                         450 um           435 um
overflowing gcells after global route     5 (canyon)       2 (canyon)
worst setup slack, slow, global routes    +0.437 ns        +0.344 ns
========================================  ===============  ===============

Macro stacks and channels
-------------------------

Each stack is, from the south: a bank pair facing each other across a channel, the next
pair standing back to back with the first, and the buffer SRAM on top.

=====  ==================  ===========  ===============================================
place  west stack          orientation  role
=====  ==================  ===========  ===============================================
1      bank 0 (pair 0)     MX           pins up, into channel 0
2      bank 1 (pair 0)     R0           pins down, into channel 0
3      bank 2 (pair 1)     MX           back to back with bank 1; pins up
4      bank 3 (pair 1)     R0           pins down, into channel 1
5      ``u_lss``           MX           back to back with bank 3; pins up, into the band
=====  ==================  ===========  ===============================================

The east stack holds banks 4 to 7 and ``u_bcoef`` in the same order. The scripts find
the macros by their masters and number the banks by the pair and bank indexes in their
instance names. Each macro keeps a hard halo of 10 um, and back-to-back macros stand two
rows (7.56 um) apart, which leaves no row between them.

The channel holds the pair's registers at the macro pins and its read select, and later
the hold buffers of the SRAM inputs. Its width is set by the wires that leave it through
its mouth at the canyon: per pair the shared address (9), write data (64), mask enables
and the read and write enables go in, and the selected read word (64) comes out, about
150 nets with their repair buffers. With 0.42 um tracks and the router's derating of
Metal3 (0.3) and Metal5 (0.15), one micron of channel height carries 1.7 Metal3 and 2.0
Metal5 tracks across the mouth.

Channels of 80 um give about 300 horizontal tracks at the mouth, twice the nets, which
leaves the channel's own wiring and the repair buffers' detours enough room. The flow
uses the planned 80 um, which sign-off run 5 carried through the tree, routing and the
whole sign-off.

The channels stay below the core's density. The placer takes a partial placement
blockage as a full one, so the screen is a hard blockage one row high in every fourth
row of the channel. With the channels open or screened by partial blockages, the first
runs needed 140 um channels (Ponokai-UBR run records, macro channels). With the row
screens the planned 80 um measure better at placement and global route:

=====================================  ==========  ===========  ===============
placement of the first netlist         overflow    setup (ns)   channel density
=====================================  ==========  ===========  ===============
80 um, screened                        5           +0.26        38% to 39%
140 um, screened                       147         -3.98        41% to 42%
140 um, open                           887         +0.21        --
=====================================  ==========  ===========  ===============

Overflow counts gcells of 7.2 um at global route, setup is the worst slack at the slow
corner after placement (before the tree and its repairs), and the core's density is
54.4%. In the wide screened channels the placer put part of the tracking CORDIC into the
east channels, whose wires then ran around the macros: that is the -3.98 ns. At 80 um,
84% to 89% of each pair's flops sit in their own channel, and none of the 5 overflowing
gcells lies in a channel.

Power grid
----------

The grid is the flow's own pdngen script: Metal1 rails under the rows, TopMetal1 straps
that are the block's VDD and VSS pins, and over each SRAM Metal5 stripes (1.6 um wide,
a VDD and a VSS stripe every 15 um) that cross the macro's upright Metal4 supply pins
(``VDD!``, ``VDDARRAY!``, ``VSS!``) and meet the TopMetal1 straps above. There is no ring
and nothing on TopMetal2. The pitch of 15 um puts at least two VDD stripes over the
38.8 um of ``VDD!`` pins at each macro's pin edge.

The static drop is held to 3% of 1.2 V (36 mV) on each rail. This is the block's share of
the chip's limit. The chip's grid drops too on its way down to the block's straps, and because the
two drops add, the chip keeps the rest of its limit for its own grid. The power is
estimated from the plan's 64,000 cells at 117.5 MHz and the typical corner:

=============================================================  ============
part                                                           power
=============================================================  ============
clock pins of 12,000 flops (22 fJ a cycle each)                31 mW
clock tree wires and buffers, ungated                          15 mW
logic, 52,000 cells at an activity of 0.15 (14 fJ a toggle)    15 mW
SRAMs, four accesses a cycle at about 85 pJ                    40 mW
total                                                          about 100 mW
=============================================================  ============

The first netlist has 1.85 times the plan's logic, which scales the estimate to about
150 mW (125 mA a rail). The grid is sized for that, with the current spread at 50 mA/mm2,
twice the core average, because the cells and SRAMs leave parts of the core idle. The
first sign-off read 102 mW on its workload.

The chip feeds the block where its TopMetal2 straps cross the block's TopMetal1 straps.
The chip's straps are taken at the pitch that the integration notes require, 100 um for each net,
which is also the pitch of the feed points that the sign-off reads. Each path from a feed
to a cell then drops:

- along a TopMetal1 strap (0.021 ohm/sq, 4 um) between feeds 100 um apart, fed at both
  ends, for a strap that collects the current of a 100 um wide stripe of the core. The
  section draws 5e-8 x 100 x 100 = 0.5 mA through 0.021 x 100 / 4 = 0.53 ohm, and its
  middle drops ``I R / 8`` = 0.5 mA x 0.53 ohm / 8 = 0.03 mV,
- along a Metal1 rail (0.135 ohm/sq, 0.44 um) between straps of its net 100 um apart,
  for one row of current: 5e-8 x 3.78 x 0.307 x 100^2 / 8 = 0.07 mV,
- through the via stack from Metal1 to TopMetal1 (about 2 ohm with the cuts that the
  rail and strap allow) at 19 uA a stack: 0.04 mV,
- inside an SRAM, along a Metal5 stripe (0.064 ohm/um) fed every 100 um, for 0.7 mA a
  stripe: 0.07 mV.

Even all four added come to 0.21 mV, under 1% of the block's share, so the straps are set
by current density and by the chip's vias instead: 4 um wide on a pitch of 100 um for each
net. A strap then carries at most 4.5 mA against TopMetal1's 60 mA (15 mA/um). A net has
about 500 feeds (504 for VDD, 476 for VSS), which carry 0.25 mA each on average and 0.5 mA
where the current is twice the average. The release 1.0 sign-off, fed at these crossings,
read 0.66 mV (0.055%) on VDD at a leaf buffer of the rx_clk tree, three times the estimate
and still under 2% of the share. Release 1.1's smaller die has 459 feeds a net and read
0.76 mV (0.063%) on VDD at sign-off (signoff-9).

TopMetal2 rule: lines wider than 5 um that run side by side for more than 50 um need 5 um
between them. The block draws nothing on TopMetal2, so the rule binds only the chip's
straps above it.

Clock tree
----------

The chip's clock tree has to reach the block's clock pins early by the block's insertion delay,
so that the neighbours' registers and the block's see the same mean edge (Ponokai-UBR
integration notes, Clocks). That early segment is the chip's own cells and wire, which
sign-off times with 5% OCV early and late, so every path between the block and a
neighbour loses about 10% of the block's insertion delay to OCV that no common path gives back.
Release 1.0's rx_clk tree had 3.0 ns of insertion delay at the slow corner, which cost the
chip 0.3 ns on each crossing, more than the whole 0.25 ns setup uncertainty of rx_clk.
That loss is held to 0.2 ns. Sign-off holds the registers on port paths within 2% of the
period of the mean arrival, and a register can lie a whole spread away from the mean, so
every register, not only those on port paths, is held to that window. The targets at the
slow corner are:

- rx_clk: a mean arrival at its registers of at most 2.0 ns, and no register more than
  0.17 ns (2% of 8.51 ns) from that mean.
- hclk: at most 1.0 ns, and no register more than 0.4 ns (2% of 20 ns) from the mean.
  Its 468 registers sit in the band near the north edge.

``make clock-tree-check`` holds each sign-off run's clock lists to these targets.

Release 1.0's tree was 34 levels deep. A trunk of 16 inverters ran from the west pin
across the die with a cell every 151 um on the lower layers, and the branches then used
small buffers (sg13g2_buf_1 and buf_2) at about 120 ps a level. The tree of release 1.1:

- Root cell sg13g2_buf_16 at the pin, and up to 800 um between the trunk's cells.
- Trunk nets, the clock nets that reach no register or macro pin, routed on Metal4 and
  Metal5 only, away from the leaves and the logic on the lower layers. The tree builder
  prices the trunk on those layers.
- Cells of drive 4 and more, inverters and buffers (inv_4 to inv_16, buf_4 to buf_16).
  With buffers alone the builder kept to one family, and the tree came out 1 ns later.
- Leaves of at most 8 registers, the kit's fan-out limit, within 60 um. Within 80 um,
  32 registers of the east node-table pairs and the update pipes came up to 0.198 ns
  after the mean.
- The skew limit of the builder at 0.2 ns, so that it spends no skew on data paths.
- Each SRAM clock pin joins the highest tree net, up to two levels above its read
  registers' leaf, that has room for one more load under the fan-out limit of 8. Two
  levels up, as in release 1.0, two nets reached fan-outs of 10 and 11.

The settings were chosen on one placement of release 1.1 by routing each tree and reading
the flow's own extraction (Ponokai-UBR run records, Release 1.1). Against the first
settings tried (400 um, cells down to drive 2) the mean arrival fell from 2.40 to 1.70 ns
there. At sign-off (run signoff-9) the rx_clk registers see 1.973 ns on average at the slow
corner, the furthest 0.085 ns from it and 0.158 ns between the earliest and the latest,
against 3.016 ns and 0.477 ns in release 1.0. hclk reaches its registers at 0.898 ns. The
trees take 2,672 cells of 38,736 um2, and the SRAM clock pins lead their bank registers by
0.002 to 0.301 ns.

Clock gates of revision 1.2
^^^^^^^^^^^^^^^^^^^^^^^^^^^

Revision 1.2 has 39 gates on rx_clk, 36 of them new (Ponokai-UBR specification,
Revision 1.2). The tree builder balances each gate's branch against the rest, so the
deepest branch below a gate sets the whole tree's insertion delay. The gate cell
(sg13g2_slgcp_1) adds about 0.22 ns at the slow corner and drives one buffer, so a gate
must take the place of a tree stage, near its registers, and not add one above a wide
branch:

- With one gate for the slope unit's 1,997 registers, spread over the canyon, the branch
  below the gate took 1.08 ns and the mean arrival came to 2.055 ns, over the 2.0 ns
  target (run r12-route-1). The unit now has four gates on one enable, for the vectoring
  CORDIC (952 registers), each ramp rotator (about 300) and the rest (446), and the mean
  fell to 1.916 ns (run r12-route-2).
- The output buffer's 23 entry gates (73 registers each), the SRAM write rows and the
  parameter sets are small branches and sit 10 levels down the tree.
- An SRAM clock pin joins the tree above the leaf of its nearest read register, as in
  release 1.1 up to two levels up, and its own buffer stands beside the driver of the tree
  net that it joins wherever that driver is more than 150 um from the pin
  (UBR_SRAM_CLOCK_REACH). In the deeper tree of revision 1.2 the net two levels up can lie
  hundreds of um away. With the buffer at the pin, a node-table pin joined a trunk net
  545 um away, and the wire that it added to that net left the pair-0 read registers
  0.33 ns after the mean (run r12-route-2). Only taking nets whose driver is near the pin
  left two pins on nets one level up and behind their registers, at -0.068 and -0.017 ns of
  lead (run r12-route-6). With the buffer beside the driver the long wire is the SRAM's own,
  which only trims its lead.
- Since release 1.3's second build, a pin that finds no room two levels up joins the net one
  level above its read registers' leaf without a buffer of its own, so that it stays one
  buffer ahead of its registers. In release-1.3 the two banks of node-table pairs 0 and 1
  share their read registers' upper net, the first bank took its last place, and the second
  joined one level up behind its own buffer, clocked with its registers (-0.004 and
  -0.002 ns of lead). Taking instead the nearest other net two levels above any rx_clk leaf
  sent those pins 570 to 700 um away and pushed a third bank off its own net (run r13g-cts-a),
  so it was not kept.

- Since release 1.3.1, each tree cell that drives only other tree cells over more than
  200 um takes the drive-16 cell of its kind once the tree is built (UBR_CLOCK_TRUNK_SPAN).
  The tree builder sizes a trunk cell by its load alone, and on the layout of release 1.3.1
  it left drive-8 inverters on the first trunk nets (530 and 610 um) and drive-4 and drive-8
  cells on longer nets further down. The update pipes' gate, whose 2,028 registers span the
  canyon and both lower channels, sits below five such levels and under a subtree of six,
  and the tree builder balances every other branch to it, so the mean arrival came to
  2.037 ns against the 2.0 ns target (run release-1.3.1a). With 274 cells at drive 16 it is
  1.988 ns, the furthest register 0.148 ns from it (run tree-1.3.1-b). A 100 um threshold
  gave 1.992 ns and 0.159 ns, and was not kept (run tree-1.3.1-c).

The trunk keeps release 1.1's settings. The tree has more cells than release 1.1's, because
each gate's branch is clustered on its own, but 9,355 of the 10,909 registers are now
behind gates (4,326 in release 1.1), most of them closed for most of the workload, and the
tree's power falls with their leaves. The figures of the release's tree, its power per gate and subtree, and the
SRAM leads are in the run records (Ponokai-UBR run records, Release 1.2).

Pins
----

The pin order is the committed file ``flow/ubr.pinorder``: each edge, then its ports in
order (west and east from south to north, north from west to east), with a bus written
as a range of bits. The pin script reads it, refuses a port that it lacks or a port on
the south edge, and spreads each edge's pins evenly:

=====  ============================================  ========  ===============================
edge   ports                                         layer     span
=====  ============================================  ========  ===============================
west   ``rx_rst_n``, ``rx_clk``, ``s_axis_*``,       Metal3    band above the west stack
       ``toff_*`` (78 pins)
east   ``m_axis_*`` (75 pins)                        Metal3    band above the east stack
north  ``scan_in``, test controls, ``hresetn``,      Metal2    whole edge, 20 um from corners
       ``hclk``, ``ahb_*``, ``irq``, ``scan_out``
       (118 pins)
=====  ============================================  ========  ===============================

On each edge the pins sit on the nearest free track of their layer. In the band of
676 um the west pins stand about 8.4 um apart.

Scan
----

Every flop is swapped for its scan twin of the same drive after the floorplan, by the
flow's own odb script, because the stock scan command fails on this kit once the grid
exists. After a first placement without timing the flops are stitched by place: each
clock's flops are walked in 40 um bands of rows, left to right and back, and cut into
that clock's chains. rx_clk holds 11,565 flops and hclk 468, so seven chains take rx_clk
(1,652 or 1,653 flops) and one takes hclk. Gated rx clocks count as rx_clk. No chain ends
on a synchronizer's first stage: such a flop is known by its register name
(``sync_stage1_q``) or because it loads from the other clock or a constant, and it is
moved off the end, as is a flop whose reset is tied off, so that each scan output is known
after reset. The scan enable gets its buffer tree from the placement's repair,
with a fan-out of at most 8.

Reset distribution
------------------

Each reset leaves u_rst through its test-mode multiplexer. The rx_clk reset reaches 1,381
reset pins and 7 gate inputs, and the hclk reset 218 reset pins. Up to release 1.2 both
nets were left to the flow's repairs at the floorplan and at placement, and the furthest
rx_clk pin (``u_ahb.u_rx.ev_req``) lay 16 buffers, mostly ``sg13g2_buf_1``, and 4.71 ns
behind the multiplexer at the slow corner. A planned tree now replaces those buffers after
the main global placement, before the placement's repair (``flow/reset_tree.tcl``). Leaves
of at most 8 sinks within 150 um are driven by a ``sg13g2_buf_4`` at their centroid, each
``sg13g2_buf_16`` above them takes at most 4 loads, and a root buffer beside the
multiplexer takes the last 8 or fewer, because the multiplexer is too weak for a long
wire. The sinks in a macro channel are clustered on their own, and the channel's last node
is fed from a repeater at its mouth. A path that would cross a macro is led along the
halos instead, with a repeater at each corner, and a leg longer than 800 um gets repeaters
along it. The trees' cells and nets are dont_touch, because the placement's repair cuts a
reset net that switching neighbours could disturb into chains of small buffers. In a trial
on release 1.2's placement it rebuilt a tree left without the mark into chains up to 21
buffers deep. The mark stays in the database, so the ECO round leaves the trees alone too.

In run r13-reset-1 (sign-off slack and electrical passed), the rx_clk
tree has 274 buffers (6,260 um2) in 5 levels, with one or two repeaters more on the paths
to 324 of its pins, and the hclk tree has 36 buffers (769 um2) in 3 levels. At the slow
corner the rx_clk pins lie 0.65 to 0.86 ns behind the multiplexer and the hclk pins 0.48 ns,
against up to 4.71 and 2.01 ns in release 1.2, and the worst edge on a tree is 0.13 ns.
The worst rx_clk recovery slack rose from +2.48 to +6.52 ns (slow corner) and the worst
removal slack from +0.27 to +0.39 ns (fast corner). The trees take about 4,700 um2 more
than the repair's buffers, 0.3% of the cell area.

Spare cells
-----------

Release 1.3 places spare cells in the base, so that a later change of function can be
made in the metal and via masks alone. The plan is generic: it was set before any metal
change was designed, and it holds no cell for a particular change.

A cluster holds what a metal fix usually needs:

===================================  =====  ==========================================
kind (cell)                          count  why
===================================  =====  ==========================================
NAND2 (``sg13g2_nand2_2``)           3      decodes and enables; with NOR2 and the
NOR2 (``sg13g2_nor2_2``)             3      inverters any function maps onto these
inverter (``sg13g2_inv_2``)          3      polarity, and the AND of a NAND
AND2, OR2 (drive 1)                  1, 1   a one-cell gate on a register's D input
XOR2                                 1      a changed constant or a parity
MUX2                                 1      a changed select, or a clear with the tie
AOI21, OAI21                         1, 1   a set or clear term in one cell
buffer (``sg13g2_buf_4``)            2      long new nets, and new loads far from a
                                            base net's driver
delay (``sg13g2_dlygate4sd3_1``)     1      hold, because a metal revision can add no
                                            cell
scan flop (``sg13g2_sdfrbpq_1``)     2      a new state bit, with reset
tie-low, tie-high                    5, 1   every input tied, at most 8 on a tie
===================================  =====  ==========================================

The NAND2, NOR2 and inverters are of drive 2. Neighbouring clusters lie about 200 um
apart, so a change that spans several clusters has nets of 250 to 400 um between spares,
and in the first metal revision of the ECO (run r13-metal-9) gates of drive 1 left such
nets at up to 0.99 ns against the ECO's 0.8 ns limit at the slow corner. The second buffer
serves the same nets.

Each cluster has 26 cells. The clusters sit on a grid over the canyon and the band, in
grid cells of at most 215 um a side (``UBR_SPARE_PITCH``), one cluster at each centre. The
farthest point of a grid cell is then at most 152 um from its cluster, which is the figure
that the distance check holds every register to. The canyon takes 6 by 5 clusters and the
band 13 by 3, 69 in all.

The macro channels hold the bank registers, where hold binds, and a bank register at a
channel's west end lies about 760 um from the canyon. Each channel therefore has a small
group every 200 um or less along its middle (``UBR_SPARE_CHANNEL_PITCH``, 4 groups a
channel, 16 in all): two NAND2, two NOR2, two inverters (all of drive 2), a buffer and two
delay cells with two tie-low cells, 11 cells a group. The channel rows stay below the
core's density with them, since the groups take under 1% of a channel's sites. A spare
flop is not placed in the channels, so a channel register is held to 900 um from a spare
flop, the distance from the far corner of the lower west channel to the nearest cluster.

In all the base holds 1,970 spare cells of 27,581 um2 (run r13-base-6), which is 1.7% of
its 116,561 cells and 1.6% of its 1,747,859 um2 of cells, a little over the plan's 1% to
1.5% because of the drive-2 gates, the second buffer and the tie cells that the fan-out
limit asks for. Release 1.2 had 1,717,319 um2 of cells and the band's top of 57% on the
frozen outline is 1,766,700 um2, so the base sits at 56.4% and leaves about 19,000 um2 for
the ECO's cells.

The flow places the spares after the first placement without timing
(``flow/spares.tcl``, sourced by the scan stitch step). Each group's cells go side by side
in the three rows nearest its centre, on free sites found from the rows, the macro halos
and the channel screens. Every spare is FIRM as soon as it is placed, so that no later
legalization, in the base or in the ECO, moves it. The gates and tie cells are
dont_touch, so that repair neither sizes nor buffers them. Every input is tied through the
group's own tie cells (flop resets high, all else low) and the outputs stay open.

The spare flops are scan flops of their cluster's clock (the clock of the register nearest
the cluster, which is hclk for 2 of them), on the free-running tree. Their D and reset are
tied, and their scan input and scan enable are live: the chain stitch takes them with the
other flops of their clock, and keeps them off the chain ends, as it does every flop whose
reset is tied off. A flop taken by a later fix changes only its D and reset wiring, and
full scan holds in the meantime. They are not dont_touch, because the tree builder stops on
a dont_touch sink.

Metal revision
--------------

A metal revision changes the base's function through free spares, and through the metal
and via masks only. ``make metal`` and ``make eco-metal`` run the same steps on the routed
database of the base and of the ECO revision:

- The change is written as a small delta module (``eco/metal_delta.sv``): the new next
  state of each register that the change reaches, as a function of its old next state and
  of base registers and ports. ``eco/metal_connections.txt`` says which base object each
  of its ports joins (a register's Q or D net, a register's D pin, or an input port after
  its buffer).
- Synthesis maps the delta onto the masters that every cluster holds three of (NAND2, NOR2
  and the inverter, and the buffer for fan-out).
- ``flow/metal_patch.tcl`` takes the delta's cells in order of their inputs and maps each
  onto the free spare of its master nearest the mean place of what it joins. It lifts
  dont_touch on the spares that it uses and on their tie nets, moves their inputs off the
  ties and wires them to the delta's nets. A base net that only gains loads keeps its
  wires. Every other net whose pins changed, the tie nets of every group that lends a
  spare, and the nets whose Metal1 to Metal2 wires lie on a used spare's pins (unless they
  reach Metal5) lose their wires.
- A net that now spans more than 200 um (``METAL_BUFFER_REACH``) from a driver of drive 1
  or 2, and a base net whose new loads lie that far from its driver, is driven through a
  repeater: the free spare buffer nearest the driver, or, where every buffer in reach is
  taken, two free spare inverters of one group. The nets take repeaters in order of their
  span over their driver's drive, so that the weakest drivers of the longest nets come
  first. A drive-1 XNOR2 read 0.81 ns over 246 um at the slow corner, and a drive-1
  command register 0.853 ns over 259 um, against the ECO's 0.8 ns, while drive-2
  registers around it had taken the buffers in reach (release-1.3).
- ``scripts/metal_cut.py`` picks where each base net that gains loads takes its branch.
  Where the new loads lie nearer to the net's driver than to any straight piece of 5 um or
  more of its wire on Metal2 to Metal4, and the driver rises through a via stack of its
  own (Via1 to Via3, within 20 um of the cell and reaching no other pin) to one Metal4
  piece of 1 um or more under the net's Via4, the stack is cut out of the net: the
  branch then leaves from the driver's pin. A net whose trunk runs on Metal5 has only
  such short pieces beside its driver, so its nearest long piece can lie at the trunk's
  far end, and a branch drawn back from there runs the trunk's length again below it.
- ``flow/metal_route.tcl`` routes those nets in a scratch layout read from the patched
  DEF. Every other net is turned into a special net whose shapes are its wires, so the
  router moves none of them. A net that gains loads gets a tap net from its new loads to a
  pin drawn on its own wire: the Metal4 piece on its driver's cut stack, with the
  driver's pin in the tap net, or else the nearest long piece. New wires go on Metal2 to
  Metal4 only. The router's antenna repair (jumpers only, since no diode can be added)
  runs on the scratch layout, where it sees the new wires but not the base wire that a
  branch joins.
- ``scripts/metal_splice.py`` writes the routed nets and the taps' branches into the
  patched DEF, and the flow's final report and GDS run in the variant's folder.

No cell is added, removed, resized or moved, and fill stays where it is. Equivalence is
proved against the patched RTL's own synthesis. ``make metal-masks`` lists the masks on
which the wiring differs from the start layout, with the nets on each.

The script cannot ease a base driver that is already near its transition limit when its
net gains a load, other than by a free spare repeater in reach, and its antenna repair
does not see a branch's base wire; the sign-off's antenna and transition checks of the
patched layout are what hold both. Five AHB address bits take their branch at the driver
in both metal revisions (Ponokai-UBR run records, Release 1.3.1).

Checks
------

``make check-floorplan`` reads the placed DEF and the flow's settings and fails on any of:
utilization off the target by more than 3 points (before the tree it is held against the
target less the 7% growth), a macro off its stack place, orientation or halo, a pair not
sharing its channel, a channel as dense as the core or holding less than half its pair's
flops, a port off its edge or order or on the south edge, a scan chain that breaks, mixes
clocks, ends on a synchronizer's first stage or on a flop without reset, or differs from its clock's other chains by
more than 10%, a scan flop outside the chains, a scan enable not reached through a tree
of fan-out 8 or less, and a signal layer outside Metal1 to Metal5 or any shape on
TopMetal2. Since release 1.3 it also counts the spares by group and kind and fails on a
spare that is not FIXED, a spare flop outside the chains or at a chain's end, or a spare
input not held by its group's ties. ``make spare-distance`` holds every register to the
distances of the spare plan (Spare cells).

ECO revision
------------

The outdoor stepping adds 20 ps of hold uncertainty (60 ps in all) and tightens the
transition limit to 0.8 ns. Outline, pins, macros, clock tree, grid, flops and logic stay
as in the base, so the ECO is one scripted round on a copy of the base's routed database
(``make eco``, ``flow/eco.tcl``) in a flow variant of its own:

- The routed wires are extracted with the technology LEF's via resistances, and both
  corners are timed on that one extraction with the base SDC and the ECO's settings.
- Transitions are repaired first, then hold, with the clock tree's nets and drivers kept
  out of repair. Setup is read after each step.
- Only the added and resized cells are legalized. Every other cell is locked where it
  stands, so the base's placement moves only where a resized cell no longer fits.
- Only the nets that gained or lost a pin or reach a changed cell lose their wires and
  are routed again, then antennas are checked and repaired, and the rows are filled.
- The flow's final report and GDS then run in the variant's folder.

The round reads typical wire values for every corner. Sign-off scales the capacitance by
1.12 at the slow corner and 0.88 at the fast one, so the margins are derived from the
differences between the round and sign-off on the base layout of sign-off run 5:

====================================  ==============  =============  =============
figure                                round           sign-off       margin chosen
====================================  ==============  =============  =============
worst hold slack, fast corner, 60 ps  +24.4 ps        -0.5 ps        30 ps
nets over the limit, slow corner      1 over 0.76 ns  2 over 0.8 ns  15% (0.68 ns)
====================================  ==============  =============  =============

With a 5% transition margin the first trial repaired the net at 0.884 ns and left the
other at 0.824 ns at sign-off, which the round had read under 0.76 ns. Hold repair pads every end that the round reads under
90 ps, which costs about 700 hold cells, against a budget of under 10% of the cell area.
