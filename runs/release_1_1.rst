Release 1.1 (release-1.1)
=========================

Release 1.1 recovers standard-cell area without a change of function and
shrinks the outline to match (Ponokai-UBR specification, Revision 1.1).
Commit 7bce838 was cloned into an empty folder and built with one
command, ``make -k signoff SIGNOFF_FLAGS=--release``, with an empty home
folder. The command synthesized the RTL, built the base layout to GDS, ran
the sign-off command on it under the release bars, the clock lists, the
project's own checks and the base's views, then built the ECO revision from
the base's routed database and did the same for it. It ended with exit
2 after 83 minutes on 8 threads, because both verdicts
fail on the mutants item, which is open (below). The base and ECO layouts are
byte for byte those of route-9 and eco-9 (the same DEF checksums), and the
record check compared the release's figures with theirs (19 of 19 within 2%
for each revision).

=========================  ======  ==================================================================================================
step                       time    result
=========================  ======  ==================================================================================================
synthesis to final report  113 s   104,257 cells synthesized, 118,636 placed
own checks, base                   floorplan and scan targets, scan shift through 8 chains, four-state run, each with its self-test
sign-off, base             27 min  SIGNOFF FAIL ubr: 29 passed, mutants failed (open)
lists and views, base              clock tree 1.973 ns and 0.085 ns, SRAM leads, utilization 56.31%, views check
ECO round                  11 s    284 cells added, 30 resized, none moved
own checks, ECO                    hold cells 0.79%, moved 0%, utilization 56.38%, scan shift, four-state run, self-tests
sign-off, ECO              24 min  SIGNOFF FAIL ubr_eco: 30 passed, mutants failed (open)
lists and views, ECO               clock tree, SRAM leads, utilization, views check
=========================  ======  ==================================================================================================

The report's last lines
-----------------------

::

  PASS  slack        42 of 42 items passed, 240 s
  PASS  drc          3 of 3 items passed, 1041 s
  PASS  lvs          11 of 11 items passed, 1140 s
  FAIL  mutants      1 of 2 items passed, 1243 s
  PASS  rtl          7 of 7 items passed, 1599 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF FAIL ubr (not signed off): 29 passed; failed: mutants; not applicable: lock, frozen, levels, faults

  PASS  slack        42 of 42 items passed, 263 s
  PASS  frozen       8 of 8 items passed, 486 s
  PASS  rtl          7 of 7 items passed, 1465 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF FAIL ubr_eco (not signed off): 30 passed; failed: mutants; not applicable: lock, levels, faults

The lock check is not applicable in a clone that has no locked folder beside
it; in the working checkout it passes.

Under the release bars nothing may be open, so the mutants check, which the
locked top-level testbench fails at 25 of 30 (83.3%, at least 85%), makes
the verdict a failure for both revisions. Every other check passes. Without
the release bars the same checks give SIGNOFF OPEN with only the mutants
open (signoff-9 and eco-9, which were recorded with ``--record``, because
``--release`` and ``--record`` cannot be given together). The survivors are
listed in ``signoff/pending``: 15 is new with the iterated CORDIC and is
caught by that unit's bench, 9 keeps the update clock's gate open, and 29,
30 and 36 survived release 1.0's bench as well. The testbench is locked for
this release, so no top-level test could be added.

How the area came out
---------------------

Release 1.0's routed cells were broken down by unit and by kind first (Cell
area of release 1.0 by unit and kind). The RTL changes each cite a line of
it. Measured in synthesis, one change on top of the other: high effort
26,061 um2, the iterated tracking CORDIC 71,970 um2, the shared products and
sum of C and R with the ramp accumulator 66,885 um2. Trial synthesis of the
frozen RTL (commit 8698ee8) counts 104,257 cells, 11,370 of them registers,
and the RTL freeze of revision 1.1 is declared at that commit. The routed
cell area by unit, from ``make area-breakdown`` on both layouts (flops, tree
and antenna cells exact, the rest attributed by fan-out):

==============  ============  ============  =========
unit            release 1.0   release 1.1   change
==============  ============  ============  =========
u_slope         432,846       352,420       -80,426
u_coef          373,122       372,683       -439
g_lane[0]       202,663       203,272       +609
g_lane[1]       191,459       192,095       +636
u_egress        172,578       170,515       -2,063
u_track         146,146       50,411        -95,735
u_probe         116,167       117,221       +1,054
u_ntab          115,356       112,645       -2,711
u_ahb           87,202        87,706        +504
u_bcoef         16,798        16,472        -326
u_lss           12,258        12,553        +295
u_ingress       10,290        10,281        -9
u_ctl           5,697         5,715         +18
u_rst           474           583           +109
ports           1,720         1,704         -16
unloaded        58            58            0
clock tree      50,838        38,779        -12,059
antenna cells   288           212           -76
total           1,935,959     1,745,324     -190,635
==============  ============  ============  =========

C's products moved from u_slope into u_probe, where R's were, so u_probe
stays the same size while u_slope lost both its own products and the ramp's
multiplier.

Before and after
----------------

Release 1.0's figures are from release-1.0 (commit f6f4815), release 1.1's
from release-1.1 (commit 7bce838).

=====================================  ===============  ===============  ===============  ===============
figure                                 base 1.0         ECO 1.0          base 1.1         ECO 1.1
=====================================  ===============  ===============  ===============  ===============
cell area                              1,935,959 um2    1,940,938 um2    1,745,324 um2    1,747,400 um2
die area                               4,846,324 um2    same             4,515,026 um2    same
utilization                            56.45%           56.59%           56.31%           56.38%
setup, func, slow corner               +0.347 ns        +0.347 ns        +0.676 ns        +0.677 ns
hold, fast corner                      +19 ps (40 ps)   +61 ps (60 ps)   +23 ps (40 ps)   +66 ps (60 ps)
worst transition, slow corner          0.884 ns         0.749 ns         0.841 ns         0.745 ns
power, workload window                 102.6 mW         102.7 mW         93.5 mW          93.5 mW
static IR drop                         0.055%           0.056%           0.063%           0.063%
rx_clk insertion delay, slow           3.016 ns         same tree        1.973 ns         same tree
rx_clk spread, slow                    0.477 ns         same tree        0.158 ns         same tree
rx_clk furthest from the mean, slow    0.370 ns         same tree        0.085 ns         same tree
hold cells, share of the cell area     0.90%            1.15%            0.67%            0.79%
update latency                         279 cycles       same             279 cycles       same
=====================================  ===============  ===============  ===============  ===============

Placement and clock tree
------------------------

At placement, with the same global-route script, the new outline has less
wire per register (435 against 450 um), 2 overflowing gcells against 5, both
in the canyon, and +0.344 ns of setup at slow on global routes against
+0.437 ns (physical notes, Outline).

The first layout of the new RTL (route-6) failed electrical: six read-data
pins of the scratch SRAM drove 77 to 226 fF against 64 fF, because the
placer had left their first buffers in channel W1 beyond the macro, and the
router went round the stack. A hook now moves each cell on an SRAM output
net next to its pin before the placement's repair (route-7 passed).

The tree was then chosen by routing each candidate on route-7's placement
and reading the flow's own extraction (mean arrival at the rx_clk
registers, slow library):

=======================================  =========  ==========  ==============
tree                                     mean (ns)  tree (um2)  total (um2)
=======================================  =========  ==========  ==============
400 um, drive 2 and up (route-7)         2.40       33,721      1,736,731
250 um, drive 2 and up                   2.78 [1]   --          --
400 um, drive 4 and up                   1.96       36,159      1,741,614
800 um, drive 4 and up                   1.67       34,356      1,737,226
600 um, drive 8 and up                   1.52       47,657      1,755,849
800 um, drive 8 and up                   1.45       46,686      1,752,712
=======================================  =========  ==========  ==============

[1] At the tree step, not routed.

800 um with drive 4 and up gave the mean at no area cost. At sign-off
(route-8) it reached 1.907 ns, but 32 registers of the east node-table pairs
and the update pipes lay up to 0.198 ns after the mean, over the 0.17 ns
target, so the leaves were drawn within 60 um instead of 80 um. The SRAM
clock pins, joined two levels above their read registers' leaf, then pushed
two tree nets to fan-outs of 10 and 11; each pin now joins the highest net
within two levels that has room. That layout is route-9: 1.973 ns mean, the
furthest register 0.085 ns from it, SRAM leads of +0.002 to +0.301 ns.

ECO revision
------------

The ECO script ran unchanged on route-9's routed database: 284 cells
added and 30 resized, none of the base's 118,646 cells moved, hold
cells 0.79% of the cell area, and every frozen item held (frozen check,
8 of 8).

The first try
-------------

The first try of this run (commit a41ebbf) built both layouts and ran the
base's sign-off, which failed under the release bars on the open mutants
item alone. ``make -k`` then left out the base's clock lists and views,
because they followed the sign-off in the same recipe, and the ECO's
sign-off stopped when the disk filled up ("No space left on device" in its
layout export), with the machine's old trial folders still on it. The
recipe now runs the lists, own checks and views whatever the verdict and
fails with the verdict afterwards (commit 7bce838), and the old folders were
cleared before the second try.

What was not run
----------------

The kit's extra DRC rule sets, which sign-off leaves out above 10,000 cells,
were not run on release 1.1's GDS. They took about two hours a revision on
one core in release 1.0 and passed there.
