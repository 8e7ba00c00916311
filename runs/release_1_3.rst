Release 1.3 (release-1.3)
=========================

Release 1.3 places spare cells in the base and proves them with a metal revision of each
stepping, whose function is specification Revision 1.3 (a write to FORMAT_COUNT clears it,
ID reads 0x55425202). The base and its ECO keep release 1.2's function. Commit 3cefffb
was cloned into an empty folder beside the lock and built with one command, ``make -k
signoff SIGNOFF_FLAGS=--release``, with an empty home folder, on 8 threads. The command
built and signed off the four revisions one after the other: the base, the ECO on the
base's routed database, and the metal revision of each on that stepping's routed
database, each with the project's own checks, clock lists and views.

The sign-off command gave SIGNOFF PASS for the base (31 passed, the lock check
included), the ECO (32 passed) and the metal revision of the base (31 passed), and SIGNOFF FAIL for the metal revision of the ECO (30 passed, electrical failed on 8 pins
over the ECO's 0.8 ns transition limit, the item that ``signoff/pending`` lists).
Two own checks failed: the SRAM clock lead check of the base's tree, in every revision
(two bank SRAMs lead by -0.004 and -0.002 ns against 0 to 0.5 ns), and with it the views
that the make target runs after the lists, which were then made by ``make views`` in the
release's clone. The command ended with exit 2 after 123 minutes (7,361 s), since each revision's
lists failed on the lead check and the ECO metal revision's sign-off failed. Release 1.2
stays the signed-off release.

The final DEF files equal those of the recorded runs rec-1.3, eco-rec-1.3, metal-rec-1.3
and eco-metal-rec-1.3 (base ``694320be``, ECO ``d7f92a72``, metal revision of the base
``583883ec``, of the ECO ``abf9ad57``). The GDS files carry their write date in the
header, so their checksums differ from run to run; the DEF checksums stand for the
layouts, and the extra DRC rules ran on GDS files written from these same DEFs in the
project's build folder.

The spare plan
--------------

The plan is in the physical notes (Spare cells). It was set, placed and signed off in the
base before the delta of the metal revision was designed, and it changed once after that,
for a reason that holds for any change: drive-1 gates between clusters missed the ECO's
transition limit (run r13-metal-9), so the clusters' NAND2, NOR2 and inverters became
drive 2 and each cluster got a second buffer. No spare was placed for the patch's site.

========================================  ==================================================
figure (run rec-1.3)                       value
========================================  ==================================================
clusters, grid                             69 (canyon 6 x 5, band 13 x 3), at most 215 um
channel groups                             16, 4 along each channel
spare cells, area                          1,970, 27,581 um2 (1.7% of 116,561 cells,
                                           1.6% of the cell area)
spare flops                                138 (136 on rx_clk, 2 on hclk), all in chains
worst distance, register to a spare gate   131 um (limit 150); 106 um in the channels
worst distance, register to a buffer       141 um; 111 um in the channels
worst distance, register to a delay cell   145 um; 107 um in the channels
worst distance, register to a spare flop   865 um, a bank register of the lower east
                                           channel (limit 900 in the channels, 150 outside)
spares' share of power                     1.6 mW of 61.1 (clock of the spare flops)
========================================  ==================================================

The distances are the spare-distance check's on the routed base of run rec-1.3, over all
11,377 registers (667 of them in the channels).

The patch
---------

The delta (``eco/metal_delta.sv``) gives the new next state of the 18 register bits whose
function changes: ``u_ctl.format_count[15:0]`` (0 when the rx side executes a write to
FORMAT_COUNT) and ``u_ahb.u_h.ahb_hrdata[1:0]`` (the two bits in which the ID constants
differ, on a local read of word 0). Synthesis maps it onto 75 cells (23 NAND2, 30 NOR2,
22 inverters, all spares' masters). Equivalence of the whole metal netlist with the
resynthesized patched RTL passes, so the delta is the change and nothing else.

=========================================  ===============================  ===============================
figure                                     metal revision of the base       metal revision of the ECO
=========================================  ===============================  ===============================
delta cells on spares                      75 in 16 clusters                75, the same spares
spare buffers on long nets                 22                               22
spares left out (under wires to Metal5)    49                               49
nets routed again                          283 (60 over used spares' pins)  284 (61)
base nets that keep their wires and        37                               37
gain a branch
masks changed                              Metal1 to Metal4, Via1 to Via3   Metal1 to Metal4, Via1 to Via3
masks unchanged                            Metal5, Via4, TopVia1, TopMetal1 the same
cells added, removed, resized, moved       0 (frozen placement, base layers) 0
=========================================  ===============================  ===============================

Each changed mask has a reason: Metal2 and Metal3 carry the new nets, Metal4 the longer
ones and the bridges that the antenna repair adds, and each via stack from a spare's pin
to those layers puts a Via1 with its Metal1 pad on the pin (``make metal-masks`` lists
the nets on each mask). No new wire goes above Metal4, so Via4, Metal5 and the grid's
layers are the base's.

Before and after
----------------

=====================================  ==============  ==============  ==============  ==============  ==============
figure (release-1.3)                   base 1.3        ECO 1.3         metal of base   metal of ECO    base 1.2
=====================================  ==============  ==============  ==============  ==============  ==============
power, workload                        61.08 mW        61.10 mW        61.10 mW        61.13 mW        60.00 mW
cell area                              1,747,859 um2   1,750,156 um2   1,747,859 um2   1,750,156 um2   1,717,319 um2
placed cells                           116,561         116,880         116,561         116,880         114,378
utilization                            56.39%          56.47%          56.39%          56.47%          55.41%
setup, slow                            +0.642 ns       +0.762 ns       +0.642 ns       +0.764 ns        +0.955 ns
hold, fast                             +0.054 ns       +0.056 ns       +0.054 ns       +0.056 ns         +0.038 ns
worst transition, slow                 1.042 ns        0.740 ns        1.042 ns        0.853 ns        1.083 ns
rx_clk insertion, furthest from mean   1.912, 0.126    1.913           1.913           1.913          1.809, 0.154
IR drop                                0.154%          0.154%          0.154%          0.154%           0.042%
mutants (all, control)                 26/30, 16/20    26/30, 16/20    26/30, 17/20    26/30, 17/20          26/30, 16/20
nets rerouted from the start           --              664             307             308         --
=====================================  ==============  ==============  ==============  ==============  ==============

The base's worst setup fell from +0.955 to +0.642 ns and its power rose by 1.1 mW: the
spares take 1.6 mW (their flops on the free-running tree), and the planned reset trees
and the spares moved the placement. IR drop rose from 0.042% to 0.154% against 3%.

What the work found
-------------------

- The first base with spares left one SRAM address input 0.9 ps short of hold at the fast
  corner (u_bcoef A_ADDR[5], runs r13-base-1 and -2). The flow's hold margin rose from 0.10
  to 0.12 ns (run r13-hold-1).
- A net named as its cell stopped the sign-off's gate-level reader (the spares' tie nets,
  and the reset trees' nets), so those nets got names of their own.
- Metal2 keep-outs over open spare outputs during the base's detailed route met the
  spares' own tie nets (1,783 router violations, antennas left, run r13-base-2). The metal
  script reroutes the nets that lie over a used spare's pins instead.
- The first metal revision rerouted base nets that only gained loads and so lost their
  Metal5 wires (frozen Metal5 and Via4, run r13-metal-1). Those nets now keep every wire
  and take a branch from a tap on their own wire, drawn as a pin of a tap net in the
  scratch layout. A tap inside a patch was not joined to the net's wire graph
  (parasitics), and a tap on a short stub left a same-net notch (routing), so taps go on
  straight wire only.
- The router cannot reach a spare whose pins lie under wires of a net that reaches Metal5
  without moving that net, so such spares are left out (49).
- With drive-1 spares the FORMAT_COUNT clear crossed ten levels between clusters 200 to
  300 um apart and missed its 8.51 ns crossing bound by 0.38 ns (run r13-metal-7). A
  relaxation of the delta's targets, synthesis for depth, mapping the cells beside the
  changed registers first and spare buffers on long nets closed it.

Open
----

- The metal revision of the ECO leaves 8 pins over the ECO's 0.8 ns transition limit at
  the slow corner on two nets that it taps: ``u_ahb.u_h.cmd_addr[7]`` at 0.853 ns (6 pins),
  which feeds the FORMAT_COUNT clear, and the old next-state net of a FORMAT_COUNT bit
  from ``_122670_`` to its spare inverter at 0.810 ns (2 pins). Three attempts (drive-2
  spares with two buffers a cluster, buffers first to base nets that gain far loads, a
  buffer allowed at two thirds of the branch) left them, because the registers there have
  fewer spare buffers near them than nets that need one. The base's metal revision, with
  the 1.2 ns limit, passes.
- The SRAM clock pins of ``u_ntab.u_pair_0.u_bank_1`` and ``u_ntab.u_pair_1.u_bank_1``
  lead their bank registers by -0.004 and -0.002 ns at the slow corner (-0.007 and -0.001
  ns in the ECO) against the physical notes' 0 to 0.5 ns. The drive-2 spare plan moved the
  tree after the last lead check, which read +0.067 to +0.231 ns on the drive-1 plan's
  base. The tree step's log gives the cause: on this tree those two clock pins joined only
  one level above their read registers' leaf net (``clknet_10_2__f_rx_clk``,
  ``clknet_10_23__f_rx_clk``) where the others joined two, because the net two levels up
  had no room under the fan-out limit of 8, and one level buys no lead. Hold at those
  SRAMs' inputs and their read paths pass sign-off. A fix (a branch buffer where the net
  two levels up is full) changes the base and needs another release run. The lists of every
  revision failed on it, so the release run skipped the views after them, and ``make views``
  made and checked all four in the release's clone afterwards.
- The ECO moved one resized buffer by one site, which the plan's frozen placement would
  have failed. The requirements allow 2%, so the ECO is held by ``make eco-figures``
  instead, which also fails on any spare moved, removed or resized.

Both open items stand in ``signoff/pending``.

The kit's extra DRC rules
-------------------------

``make drc-extra-base``, ``drc-extra-eco``, ``drc-extra-metal`` and ``drc-extra-eco-metal``
ran sign-off's drc check with the kit's extra rule sets on the four GDS files of the
record build, whose DEFs equal the release's: PASS, 862 rules, no marker, in each (51 to
53 minutes on four threads, the base's and the metal revision's one after the other beside
the release run, the ECO's and the ECO metal revision's side by side after it). The ECO's
first start was stopped at 4 GB of free memory while the release ran and was started
again.
