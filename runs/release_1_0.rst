Release 1.0 (release-1.0)
=========================

Commit f6f4815 was cloned into an empty folder and built with one command,
``make -k signoff SIGNOFF_FLAGS=--release``, with an empty home folder. The
command synthesized the RTL, built the base layout to GDS, ran the sign-off
command on it under the release bars, ran the project's own checks and wrote
the base's views, then built the ECO revision from the base's routed
database and did the same for it. It ended with exit 0 after 57 minutes on
8 threads, and both revisions are signed off.

=========================  ======  ============================================================================================================
step                       time    result
=========================  ======  ============================================================================================================
synthesis to final report  75 s    114,717 logic cells, 135,010 placed
own checks, base                   floorplan and scan targets, scan shift through 8 chains, four-state run after reset, each with its self-test
sign-off, base             22 min  SIGNOFF PASS ubr (release bars)
lists and views, base              clock lead, utilization 56.45%, views check
ECO round                  10 s    685 cells added, 52 resized, 1 moved
own checks, ECO                    hold cells 1.15%, moved 0.001%, scan shift, four-state run, self-tests
sign-off, ECO              22 min  SIGNOFF PASS ubr_eco (release bars)
lists and views, ECO               clock lead, utilization 56.59%, views check
=========================  ======  ============================================================================================================

The base layout is the one of sign-off run 5: its DEF is byte for byte the
same, and ``strmcmp`` finds no difference between the GDS files. The ECO
layout is likewise the same as eco-1's. So every figure of those runs holds
for the release, and the record check compared the release's figures with
theirs (19 of 19 within 2% for each revision).

The report's last lines
-----------------------

::

  PASS  slack        42 of 42 items passed, 230 s
  PASS  drc          3 of 3 items passed, 955 s
  PASS  lvs          11 of 11 items passed, 1098 s
  PASS  rtl          7 of 7 items passed, 1306 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS ubr: 30 passed; not applicable: lock, frozen, levels, faults

  PASS  slack        42 of 42 items passed, 262 s
  PASS  frozen       8 of 8 items passed, 389 s
  PASS  drc          3 of 3 items passed, 962 s
  PASS  rtl          7 of 7 items passed, 1334 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS ubr_eco: 31 passed; not applicable: lock, levels, faults

The lock check is not applicable in a clone that has no locked folder beside
it; in the working checkout it passes. The first try of this run (commit
f33d297) passed the base and was stopped in the ECO's sign-off by the
machine's out-of-memory killer, while two runs of the kit's extra DRC rules
outside it held 20 GB. That try also showed that ``--release`` and
``--record`` cannot be given together, so the release compares with the
figures of the earlier recorded runs.

Figures
-------

=====================================  =====================  =====================
figure                                 base                   ECO
=====================================  =====================  =====================
setup, func, slow corner               +0.347 ns              +0.347 ns
setup, shift, slow corner              +2.923 ns              +2.918 ns
hold, fast / typical / slow corner     +19 / +76 / +151 ps    +61 / +122 / +212 ps
hold uncertainty                       40 ps                  60 ps
worst transition, slow corner          0.884 ns (limit 1.2)   0.749 ns (limit 0.8)
cell area                              1,935,959 um2          1,940,938 um2
utilization                            56.45%                 56.59%
hold cells, share of the cell area     0.90%                  1.15%
power, workload window                 102.6 mW               102.7 mW
static IR drop                         0.055%                 0.056%
DRC markers, router violations         0, 0                   0, 0
=====================================  =====================  =====================

The kit's extra DRC rules
-------------------------

Sign-off leaves the kit's extra rule sets out above 10,000 cells. They were
run once outside the release, with the sign-off command's drc check and
``extra_rules = true`` in a scratch copy of the configuration, on run 5's
base GDS and on eco-1's ECO GDS, which are the release's layouts. The base
took 2 hours 6 minutes on one core and passed: 862 rules, against 590
without the extra sets, and no marker. The ECO took 2 hours 27 minutes and
passed in the same way, with no marker.
