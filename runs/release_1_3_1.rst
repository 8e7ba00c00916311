Release 1.3.1 (release-1.3.1c)
==============================

Release 1.3.1 mends two defects of the register side that release 1.3 carried in every
revision, and lays out all four revisions again from the repaired RTL.

- After ``hresetn`` alone, the synchronizer that carries the rx_clk domain's reset state
  into hclk restarted at "in reset". Rx accesses in the first two hclk cycles got ERROR and
  ``STATUS.LOST`` was set with the node table intact. The synchronizer now has no reset and
  keeps sampling through an hclk reset, and the lost table is reported by an event that the
  rx reset leaves pending in the event channel (commit c73f541). The locked testbench's run
  ``reset_h`` failed on the RTL of release 1.3 (``STATUS: seen 0x5, expected 0x1``, run
  bench-1.3.1-before) and passes on the repaired RTL.
- A write that met the update pass of its node held ``ahb_hreadyout`` low until the pass
  ended, without bound when the stream source paused inside probe B. The rx_clk side now
  gives such a write 640 rx_clk cycles and then answers with an error flag beside the
  acknowledge, so the write ends with ERROR and changes nothing, and every access ends
  within 281 wait states at the rated clocks. ``tests/ubr_wait_tb.sv`` failed on the RTL of
  release 1.3 (5,865 wait states in a 100 us pause, run wait-bench-before) and passes on the
  repaired RTL (278 at most, run wait-bench-after).

The documents were revised with the mend and reviewed again (run review-1.3.1), which found
three corners of the reset text and no fault of the design (Ponokai-UBR design review,
Release 1.3.1).

First release run
-----------------

The first release run (release-1.3.1a, commit 6900f0b) gave SIGNOFF PASS for the base, but
the project's clock-tree check failed on it::

    rx_clk   slow_1p08V_125C  11058 registers  insertion 2.037 ns (limit 2)  furthest from the mean 0.119 ns (limit 0.17)
    FAIL: clock tree over its targets at slow_1p08V_125C: rx_clk insertion 2.037 ns

The run was stopped once this was read. The arrivals of both trees at the tree step's
estimates (run tree-1.3.1-a) showed the cause. The update pipes' gate, whose 2,028
registers span the canyon and both lower channels, gets its clock through five trunk
levels and drives a subtree of six, and the tree builder balances the rest of the tree to
that branch. On the new placement the gate's input came at 0.980 ns against 0.846 ns in the
build of release 1.3, because the tree builder had put drive-8 inverters on the first two
trunk nets (530 and 610 um) where release 1.3's tree had drive 16, and drive-4 and drive-8
cells on other trunk nets of several hundred um.

The tree step now gives every tree cell that drives only tree cells over more than 200 um
the drive-16 cell of its kind (commit a48a0d1, 274 cells). A threshold of 100 um was also
tried and not kept.

==========================  ================  ================  ================
figure (base, slow corner)  release-1.3.1a    tree-1.3.1-b      tree-1.3.1-c
                            (no trunk drive)  (200 um, kept)    (100 um)
==========================  ================  ================  ================
rx_clk mean arrival         2.037 ns          1.988 ns          1.992 ns
furthest from the mean      0.119 ns          0.148 ns          0.159 ns
setup slack                 +0.746 ns         +0.831 ns         +0.748 ns
hold slack (fast)           +0.047 ns         +0.040 ns         +0.022 ns
==========================  ================  ================  ================

The figures of the four revisions were then recorded again (runs rec-1.3.1b etc.). In that
round the ECO's routing check was killed for memory, with four sign-off runs and the own
checks side by side, and gave no result; the release run below ran it again. The ECO's
metal revision failed its transition limit there, as below.

Second release run
------------------

Commit 2794e3f was cloned into an empty folder beside the lock and built with one command,
``make -k signoff SIGNOFF_FLAGS=--release``, with an empty home folder, on 8 threads
(release-1.3.1b). The base and the ECO are signed off; the metal revisions are not.

::

    SIGNOFF PASS ubr: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS ubr_eco: 32 passed; not applicable: levels, faults
    SIGNOFF FAIL ubr_metal (not signed off): 30 passed; failed: antenna; not applicable: rebuilt, levels, faults

    FAIL  antenna      0 of 1 items passed, 130 s
        fail nets: 2 nets break an antenna rule: net13300 on Metal3 at rebuffer25638/A (ratio 367.77, at most 200.00),
        net13309 on Metal3 at rebuffer25642/A (ratio 304.96, at most 200.00)

    rx_clk   slow_1p08V_125C  11058 registers  insertion 1.988 ns (limit 2)  furthest from the mean 0.148 ns (limit 0.17)
    PASS: every SRAM clock pin at slow_1p08V_125C leads its bank's registers by 0 to 0.5 ns

Every clock list, own check and view of the base and the ECO passed. The final DEFs equal
the recorded runs (base ``40fa0a9f``, ECO ``3588c6a1``, metal revision of the base
``435b7252``). The sign-off of the ECO's metal revision had failed two checks, with every
other check read by then passing (design, bench, placement, structure, grid, macros,
crossings, equiv, parasitics, slack, corners), and was still running its remaining checks
when the session's time for runs ended, so its verdict is not recorded::

    FAIL  antenna      0 of 1 items passed, 146 s
        fail nets: 2 nets break an antenna rule: net13300 on Metal3 at rebuffer25638/A (ratio 291.01, at most 200.00),
        net13309 on Metal3 at rebuffer25642/A (ratio 304.55, at most 200.00)
    FAIL  electrical   17 of 19 items passed, 353 s
        fail slew/func/slow_1p08V_125C: 5 pins over; worst spare_c58_nor2_2/B 0.9917 ns (at most 0.8),
        fanout26070/A 0.9769 ns (at most 0.8)

Both misses are on AHB address bits that the ID decode of Revision 1.3 taps. The patch's
new branches of ``ahb_haddr[13]`` and ``ahb_haddr[8]`` run on Metal3 to base buffer gates
with no diode, and the drive-2 input buffer of ``ahb_haddr[3]`` already drives 568 um in
the ECO, so its new branch to a spare NOR2 286 um away took it past the ECO's 0.8 ns. Every
spare buffer within 200 um of that buffer had gone to other patched nets. Ranking the
repeaters by the base net's own span plus the new reach (run metal-1.3.1-a) buffered that
branch 100 um from the driver, but the driver and a neighbour still read 0.865 and 0.845 ns,
so the change was not kept. Both misses stood in ``tb/pending`` until the fix below.

==========================================  =============  =============  ================
figure                                      base 1.3.1     ECO 1.3.1      metal of base
==========================================  =============  =============  ================
power (workload, typical)                   61.86 mW       61.91 mW       61.88 mW
cell area                                   1,755,169 um2  1,758,246 um2  the base's
utilization                                 56.63%         56.73%         the base's
setup slack, slow                           +0.831 ns      +0.831 ns      +0.831 ns
hold slack, fast                            +0.040 ns      +0.056 ns      +0.040 ns
worst core transition, slow                 1.077 ns       0.750 ns       electrical pass
rx_clk insertion, furthest from the mean    1.988, 0.148   1.988, 0.148   1.988, 0.148
SRAM clock leads, slow                      +0.144..0.235  +0.144..0.235  same tree
static IR drop                              0.078%         0.078%         0.078%
mutants                                     26/30, 16/20   26/30, 16/20   26/30, 17/20
==========================================  =============  =============  ================

Release 1.3's base had 60.94 mW, +0.852 ns, +0.030 ns, 1.169 ns and 1.910 ns. The ECO added
423 cells and resized 3, moved 1 of the base's 116,603 cells and no spare, and its hold
cells take 0.89% of the cell area. The metal revision of the base uses 108 spares (75 delta
cells and 30 repeaters, 3 of them inverter pairs), leaves 13 long nets without a repeater
and 46 spares under wires that reach Metal5, and changes the wiring of 294 nets on Metal1
to Metal4 and Via1 to Via3. Coverage of the design's own bench is 97.3% of lines and 96.6%
of branches. CI (``.ci/run``) passed on a clean clone of 2794e3f in 1,008 s (run
ci-1.3.1b), beside the release run.

Branches at the driver
----------------------

Both misses of the metal revisions had one cause, read from the patched nets' wires. The
five AHB address bits that the ID decode taps (``ahb_haddr[3]``, ``[5]``, ``[6]``, ``[8]``,
``[13]``) leave their input buffers on the north edge through a short via stack to a trunk
on Metal5. Below Metal5 such a net has only that stack beside its driver (a Metal4 piece of
1.3 to 3.4 um) and a few tens of um of Metal3 at the trunk's far end, so the route script's
tap, which goes on the nearest straight piece of 5 um or more, sat at the far end, 300 to
500 um east of the ID decode's spares, which lie about 100 um south of the drivers. On
``ahb_haddr[13]`` the branch ran back 224 um on Metal3 below the trunk, and at the Metal3
step that wire joined the far buffer's own Metal3: ratio 368 on a drive-2 buffer's gate.
The router's jumper repair ran in the scratch layout, where the branch is a net of its own
and the base wire that it joins is held fixed, so the two were never checked together. On
``ahb_haddr[3]`` in the ECO the same detour loaded a drive-2 buffer that already drove
568 um.

``scripts/metal_cut.py`` (commit 8d1ec10) now cuts a driver's own stack (Via1 to Via3 and
the Metal1 to Metal3 between them, within 20 um of the cell and reaching no other pin) out
of a net whose new loads lie nearer to the driver than to any long piece. The Metal4 piece
on the stack becomes the tap, and the driver's pin joins the tap net, so that the router
draws the stack again with the branch. Five nets in each metal revision take this way; the
other 32 keep their taps. The spares used, the delta and the 294 changed nets are as
before, and Metal5 and Via4 are untouched.

Quick sign-off runs of both metal revisions on the changed script (run metal-1.3.1-b):

================================  =====================  =====================
item                              metal of base          metal of ECO
================================  =====================  =====================
antenna                           pass (was 2 nets over) pass (was 2 nets over)
electrical                        pass                   pass (was 5 pins over
                                                         0.8 ns, worst 0.992)
setup, hold (slow, fast)          +0.831, +0.040 ns      +0.831, +0.054 ns
drc, lvs, frozen, routing,        pass                   pass
parasitics
wire length                       5.2629e6 um            5.2654e6 um
================================  =====================  =====================

The figures of both metal revisions were then recorded again (run rec-1.3.1c) and
``tb/pending`` emptied.

Release run
-----------

Commit 06c47bf was cloned into an empty folder beside the lock and built with one command,
``make -k signoff SIGNOFF_FLAGS=--release``, with an empty home folder, on 8 threads
(release-1.3.1c). All four revisions are signed off.

::

    SIGNOFF PASS ubr: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS ubr_eco: 32 passed; not applicable: levels, faults
    SIGNOFF PASS ubr_metal: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS ubr_eco_metal: 31 passed; not applicable: rebuilt, levels, faults

    rx_clk   slow_1p08V_125C  11058 registers  insertion 1.988 ns (limit 2)  furthest from the mean 0.148 ns (limit 0.17)
    PASS: every SRAM clock pin at slow_1p08V_125C leads its bank's registers by 0 to 0.5 ns

Every clock list, own check and view of the four revisions passed. The final DEFs of the
base and the ECO equal those of release-1.3.1b (base ``40fa0a9f``, ECO ``3588c6a1``), and
those of the metal revisions equal the recorded runs (``5ab4f345``, ``2a59284a``).

==========================================  =============  =============  ==============  ==============
figure                                      base 1.3.1     ECO 1.3.1      metal of base   metal of ECO
==========================================  =============  =============  ==============  ==============
power (workload, typical)                   61.86 mW       61.91 mW       61.88 mW        61.93 mW
cell area                                   1,755,169 um2  1,758,246 um2  the base's      the ECO's
utilization                                 56.63%         56.73%         the base's      the ECO's
setup slack, slow                           +0.831 ns      +0.831 ns      +0.831 ns       +0.831 ns
hold slack, fast                            +0.040 ns      +0.056 ns      +0.040 ns       +0.054 ns
worst core transition, slow                 1.077 ns       0.750 ns       1.077 ns        0.750 ns
rx_clk insertion, furthest from the mean    1.988, 0.148   1.988, 0.148   1.991, 0.146    1.993, 0.144
SRAM clock leads, slow                      +0.144..0.235  +0.144..0.235  +0.145..0.236   +0.145..0.236
static IR drop                              0.078%         0.078%         0.078%          0.078%
mutants                                     26/30, 16/20   26/30, 16/20   26/30, 17/20    26/30, 17/20
wire length                                 5.2352e6 um    5.2377e6 um    5.2629e6 um     5.2654e6 um
==========================================  =============  =============  ==============  ==============

The metal revisions keep their steppings' tree; the rx_clk figures are that tree timed on the
rewired layouts. The survivors are release 1.3's: 7, 9, 28, 34, 100, 106 and 109, and 111 in the base and
the ECO, which the metal revisions' bench catches.

The ECO added 423 cells and resized 3, moved 1 of the base's 116,603 cells and no spare,
and its hold cells take 0.89% of the cell area. Each metal revision uses 108 spares (75 delta
cells and 30 repeaters, 3 of them inverter pairs) and changes the wiring of 294 nets on
Metal1 to Metal4 and Via1 to Via3; no cell moves. CI (``.ci/run``) passed on a clean clone
of 06c47bf in 1,055 s (run ci-1.3.1c), beside the release run.

The kit's extra DRC rules (862 KLayout rules) ran on the GDS of all four revisions, three
of them beside the release run, and found no marker (runs drc-extra-base-1.3.1b,
drc-extra-eco-1.3.1, drc-extra-metal-1.3.1, drc-extra-eco-metal-1.3.1). CI passed again on
a clean clone of 79e03ec, the commit of this record, in 728 s (run ci-1.3.1d), on 3118dd4
in 686 s (run ci-1.3.1e), and on 380b149, a change to the specification's wording alone,
in 648 s (run ci-1.3.1f).

Not run
-------

- The power check at the clock-tree stage still refuses the layout (run power-cts-1.3.1).
