ECO revision, first pass (eco-1)
================================

The outdoor stepping's revision was built by ``make eco`` on a copy of the
base's routed database of sign-off run 5 (commit 570225c) and signed off as a
whole with ``signoff/ubr_eco.toml`` (sign-off run eco-1, ECO scripts of commit
9bf9f4c). It passed every judged check.

The configuration
-----------------

The locked limits give the base's 40 ps hold uncertainty and 1.2 ns slew
limit, and the command cannot tighten either over an included file: a second
``max_slew_ns`` is refused as a change of an included value, and for the
clocks the first matching entry binds. The ECO therefore reads its own
limits file, ``signoff/ubr_eco.limits.toml``, which ``scripts/eco_limits.py``
writes from the locked one with the two targets changed (60 ps on each of
the four clock entries, 0.8 ns). A ``[[rebuilt]]`` entry holds the committed
copy to the one that the build writes, so a change of the locked file shows.
The modes read the base SDC and then ``constraints/eco/ubr_eco.sdc``. The
``[frozen]`` table starts from the base's final DEF and keeps ports, pins,
pin order, outline, clock tree and logic (flops keep their names), and the
wires and vias of TopMetal1 and TopVia1, which hold only the grid. Macros are
not a keep of their own: ``make eco-figures`` fails if one moves, and it
measures the two targets that the command does not, the hold cells' share of
the cell area and the start cells that moved. It was seen to fail on a
layout with every twentieth cell shifted (5.0% moved) and on one with every
fifth cell swapped for a delay cell (23% hold cells).

Trials
------

=====  ==========================================  =======================================
trial  round settings                              result at sign-off (slack, electrical)
=====  ==========================================  =======================================
1      5% slew margin, the platform's via values   hold +61 ps; one net at 0.824 ns
2      via resistances from the technology LEF     the round still read only one net over
                                                   0.76 ns, so it was not signed off
3      15% slew margin (eco-1)                     hold +61 ps, worst transition 0.749 ns
=====  ==========================================  =======================================

The platform's RC script lowers every via's resistance tenfold for the
placement estimates, and the round's extraction took that value. Restoring
the LEF's values moved the round's slow setup from +0.391 to +0.384 ns, which
is still 37 ps better than sign-off, because sign-off scales the slow
corner's capacitance by 1.12 over the single rule set. The transition margin
was set from that ratio (Ponokai-UBR physical design, ECO revision).

Before and after
----------------

The base column is sign-off run 5's layout timed with the ECO's settings
(``make timing-lists SIGNOFF_DIR=build/signoff/run5
EXTRA_SDC=constraints/eco/ubr_eco.sdc``); the ECO column is eco-1.

==========================================  =====================  ======================
figure                                      base at ECO targets    ECO (eco-1)
==========================================  =====================  ======================
hold, slow corner, 60 ps                    +130.8 ps              +212.2 ps
hold, typical corner, 60 ps                 +55.6 ps               +122.2 ps
hold, fast corner, 60 ps                    -0.5 ps (2 ends)       +61.0 ps
worst transition, slow corner               0.884 ns (2 over 0.8)  0.749 ns
setup, func, slow corner                    +0.347 ns              +0.347 ns
setup, shift, slow corner                   +2.923 ns              +2.918 ns
cells added                                                        685
cells resized                                                      52
start cells moved                                                  1 of 135,020 (0.001%)
hold cells, share of the cell area          0.90% (1,428 cells)    1.15% (2,110 cells)
nets rerouted (frozen check)                                       1,408
global route overflow                       5 gcells (placement)   no new marker
router violations                           0                      0 (209 in the first
                                                                   pass, 0 after five)
DRC markers at sign-off                     0                      0
power, workload window                      102.6 mW               102.7 mW
==========================================  =====================  ======================

Where the fixes landed
----------------------

The round added 682 hold cells and three buffers on the three nets that it
read over its 0.68 ns aim, and resized 52 cells (most of them the base's own delay
cells, one size up):

===========  ===========  =============  ============
region       hold cells   other cells    cells
             added        added          resized
===========  ===========  =============  ============
north band   448                         28
canyon       194          2
channel W0   2                           12
channel W1   14                          2
channel E0   2                           5
channel E1   22           1              5
===========  ===========  =============  ============

Two thirds of the hold cells went into the north band, on the inputs of the
coefficient SRAM and on other ends that the round read under its 90 ps
aim. The channels took 40 new cells, so the risk that the
requirements name, buffers in the narrow channels costing setup, did not
come about: setup moved by 0.1 ps in func mode. Only one start cell moved,
a base hold cell that grew by one size.

The sign-off report
-------------------

::

  PASS  frozen       8 of 8 items passed, 456 s
  PASS  electrical   19 of 19 items passed, 244 s
  PASS  slack        42 of 42 items passed, 250 s
  PASS  drc          3 of 3 items passed, 1102 s
  PASS  lvs          11 of 11 items passed, 1049 s
  PASS  rtl          7 of 7 items passed, 1407 s
  N/A   record       17 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS ubr_eco: 31 passed; not applicable: levels, faults, record

The whole run took 24 minutes. The kit's extra DRC rule sets were left out
as in the base (``[decks] extra_rules = false``).
