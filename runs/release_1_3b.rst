Release 1.3, second build (release-1.3b)
========================================

The first release run of 1.3 (release-1.3, commit 3cefffb, runs/release_1_3.rst) failed on
two items: the ECO's metal revision left 8 pins over the ECO's 0.8 ns transition limit, and
two node-table SRAMs led their bank registers by -0.004 and -0.002 ns against 0 to 0.5 ns.
Both were fixed, in the clock tree step (commit 81f0aa1) and the metal script (34cdf26),
all four revisions were built again, judged by quick sign-off runs and the own checks, and
their figures recorded (runs rec-1.3b, eco-rec-1.3b, metal-rec-1.3b, eco-metal-rec-1.3b).
Function, spare plan, outline, pins, macros and grid are the first build's.

Commit 9ccc24c was cloned into an empty folder beside the lock and built with one command,
``make -k signoff SIGNOFF_FLAGS=--release``, with an empty home folder, on 8 threads: the
base, the ECO on the base's routed database, and the metal revision of each on that
stepping's routed database, each with the project's own checks, clock lists and views.

The sign-off command gave SIGNOFF PASS under the release bars for all four revisions: the
base (31 passed, the lock check included), the ECO (32 passed), the metal revision of the
base (31 passed) and the metal revision of the ECO (31 passed), with nothing open and no
pending list. Every clock list, own check and view passed in each revision, the SRAM lead
check included. The command ended with exit 0 after 155 minutes (9,326 s). Release 1.3 is
signed off at commit 9ccc24c.

Excerpt of the run's output (the verdicts, and the checks of the ECO's metal revision)::

    SIGNOFF PASS ubr: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS ubr_eco: 32 passed; not applicable: levels, faults
    SIGNOFF PASS ubr_metal: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS ubr_eco_metal: 31 passed; not applicable: rebuilt, levels, faults

    PASS  electrical   19 of 19 items passed, 236 s
        slew/func/slow_1p08V_125C: 0 pins over; worst spare_c49_inv_2/A 0.7827 ns (at most 0.8)
    PASS  frozen       11 of 11 items passed, 413 s
        ports pins pin_order outline clock_tree placement base_layers
        layer/Metal5 layer/Via4 layer/TopMetal1 layer/TopVia1: 0 changes each
    PASS  equiv        6 of 6 items passed, 212 s
    PASS  drc          3 of 3 items passed, 1007 s
    PASS  lvs          11 of 11 items passed, 971 s
    PASS  mutants      2 of 2 items passed, 1112 s
        all: 26 of 30 caught; control: 17 of 20 caught

The final DEF files equal those of the recorded runs (base ``49409e49``, ECO ``d9f1e2fc``,
metal revision of the base ``ce6f60f2``, of the ECO ``081f9897``). The GDS files carry their
write date in the header, so their checksums differ from run to run; the extra DRC rules
ran on GDS files written from these same DEFs in the project's build folder.

The two fixes
-------------

SRAM clock lead. The tree step joins each SRAM clock pin to the tree net two levels above
its read registers' leaf, through a buffer of its own, so that the pin is clocked one buffer
ahead of its registers. In the first build the two banks of node-table pairs 0 and 1 shared
that upper net, the first bank took its last place under the fan-out limit of 8, and the
second joined one level up behind its own buffer, level with its registers. Searching the
other rx_clk leaves for an upper net with room (run r13g-cts-a) sent two pins 571 and
698 um away and pushed a third bank off its own net, so it was not kept. Such a pin now
joins one level up without a buffer of its own, which is again one buffer ahead (run
r13g-cts-b): the leads are +0.139 and +0.147 ns for those two banks and +0.128 to
+0.246 ns for all ten at the slow corner.

ECO metal revision transitions. The patch's base nets that gain loads far from their
driver take a spare buffer near the driver. In the first build they took the buffers in
the order of the delta's ports, so drive-2 command registers took the buffers in reach and
the drive-1 register ``u_ahb.u_h.cmd_addr[7]`` drove its 259 um branch alone (0.853 ns),
and a drive-1 XNOR2 drove 246 um to a spare inverter, under the 250 um reach, at 0.810 ns.
The script now orders the nets by span over drive, lets two spare inverters of one group
stand in for a buffer where none is in reach, and lowers the reach to 200 um (runs
r13g-metal-a and r13g-metal-b). Both metal revisions now use 107 spares: the 75 delta cells
and 30 repeaters, two of them inverter pairs. 37 nets over 200 um still find no repeater
in reach; sign-off finds every pin within its limit.

Before and after
----------------

=====================================  ==============  ==============  ==============  ==============  ==============
figure (release-1.3b; first build)     base 1.3        ECO 1.3         metal of base   metal of ECO    base 1.3 first
=====================================  ==============  ==============  ==============  ==============  ==============
power, workload                        60.94 mW        60.96 mW        60.96 mW        60.98 mW        61.08 mW
cell area                              1,748,058 um2   1,749,314 um2   1,748,058 um2   1,749,314 um2   1,747,859 um2
placed cells                           116,563         116,738         116,563         116,738         116,561
utilization                            56.40%          56.44%          56.40%          56.44%          56.39%
setup, slow                            +0.852 ns       +0.830 ns       +0.848 ns       +0.830 ns       +0.642 ns
hold, fast                             +0.030 ns       +0.047 ns       +0.030 ns       +0.047 ns       +0.054 ns
worst transition, slow                 1.169 ns        0.766 ns        1.169 ns        0.783 ns        1.042 ns
rx_clk insertion, furthest from mean   1.910, 0.125    1.911, 0.124    1.912, 0.124    1.912, 0.123    1.912, 0.126
SRAM clock leads, slow                 +0.128..+0.246  +0.128..+0.245  +0.132..+0.248  +0.133..+0.247  -0.004..+0.244
IR drop (worst rail)                   0.063%          0.063%          0.063%          0.063%          0.154%
mutants (all, control)                 26/30, 16/20    26/30, 16/20    26/30, 17/20    26/30, 17/20    26/30, 16/20
spares used                            --              none            107             107             97 (metal)
=====================================  ==============  ==============  ==============  ==============  ==============

Survivors are those of release 1.2 (7, 9, 28, 34; 100, 106, 109, 111), and 111 is caught
in the metal revisions. The ECO added 175 cells and resized 6, moved none of the base's
116,573 cells and none of its spares, and its hold cells take 0.86% of the cell area
(``make eco-figures``). The metal revisions change the wiring of 322 nets on Metal1 to
Metal4 and Via1 to Via3 (``make metal-masks``).

The base's setup rose from +0.642 to +0.852 ns and its hold at the fast corner fell from
+54 to +30 ps; its worst transition rose from 1.042 to 1.169 ns against 1.2 ns. The
changed tree step gave a different repair; every figure is within its target.

The kit's extra DRC rules
-------------------------

``make drc-extra-base``, ``drc-extra-eco``, ``drc-extra-metal`` and ``drc-extra-eco-metal``
ran sign-off's drc check with the kit's extra rule sets on the four GDS files of the record
build, whose DEFs equal the release's: PASS, 862 rules, no marker, in each (47 to 52 minutes
on four threads; the base's and the ECO's one after the other beside the release run, the
metal revisions' side by side after it).

Open
----

- 37 nets of the metal patch over 200 um are driven without a repeater; the ECO metal
  revision's worst transition is 0.783 ns against 0.8 ns (17 ps of margin).
- The spares are 1.7% of the cells against the plan's 1% to 1.5%; 66 spares lie under
  wires that reach Metal5 and are left out of metal changes.
- The power check still refuses the clock-tree stage's layout (run power-cts-1.3b).
- Release 1.2's other open items stand (survivor 34, the gate window check's ``scan_en``
  rule, bracketed names in the SDC views).
