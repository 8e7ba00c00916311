Release 1.1.1 (release-1.1.1)
=============================

Release 1.1.1 signs off revision 1.1 under the release bars. It is test
work: the RTL, constraints and flow are those of release 1.1, and the
top-level testbench only grew (300 lines added against commit 7bce838, none
removed). Commit 2f8b0a6 was cloned into an empty folder and built with one
command, ``make -k signoff SIGNOFF_FLAGS=--release``, with an empty home
folder. The command synthesized the RTL, built the base layout to GDS, ran
the project's own checks (the gate window check among them) and the sign-off
command on it under the release bars, then its clock lists and views, and
did the same for the ECO revision built from the base's routed database.
It ended with exit 0 after 71 minutes (4,244 s) on 8 threads: SIGNOFF PASS
for both revisions with nothing open, and every list, own check and view
passed.

The layouts are those of release 1.1. The final DEF files have the same
checksums as release 1.1's (base ``bf9f5782``, ECO ``c252fefa``), and the
GDS files hold the same geometry: ``strmcmp`` finds no difference between
either revision's GDS and release 1.1's, and the files differ only in the
cells' creation dates that the stream writer puts in each structure header
(1,650 bytes of 127,450,302 in the base, 1,100 of 127,572,352 in the ECO).

=========================  ======  ==================================================================================================
step                       time    result
=========================  ======  ==================================================================================================
synthesis to route         79 s    104,247 cells synthesized, 118,636 placed; final DEF equal to release 1.1's
own checks, base                   floorplan and scan targets, scan shift through 8 chains, four-state run, gate window check
                                   (10 runs, 7 s), each with its self-test (the gate window check's sees 5 mutants fail)
sign-off, base             22 min  SIGNOFF PASS ubr: 30 passed (mutants 26 of 30 and 17 of 20)
lists and views, base      9 min   clock tree 1.973 ns and 0.085 ns, SRAM leads, utilization 56.31%, views check
ECO round                  9 s     284 cells added, 30 resized, none moved; final DEF equal to release 1.1's
own checks, ECO                    hold cells 0.79%, moved 0%, utilization 56.38%, scan shift, four-state run, self-tests
sign-off, ECO              21 min  SIGNOFF PASS ubr_eco: 31 passed (mutants 26 of 30 and 17 of 20)
lists and views, ECO       10 min  clock tree, SRAM leads, utilization, views check
=========================  ======  ==================================================================================================

The report's last lines
-----------------------

::

  PASS  gatesim      20 of 20 items passed, 750 s
  PASS  drc          3 of 3 items passed, 971 s
  PASS  mutants      2 of 2 items passed, 1078 s
  PASS  rtl          7 of 7 items passed, 1303 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS ubr: 30 passed; not applicable: lock, frozen, levels, faults

  PASS  gatesim      20 of 20 items passed, 538 s
  PASS  drc          3 of 3 items passed, 974 s
  PASS  mutants      2 of 2 items passed, 1089 s
  PASS  rtl          7 of 7 items passed, 1247 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS ubr_eco: 31 passed; not applicable: lock, levels, faults

The figures are release 1.1's to the last digit: cell area 1,745,324 and
1,747,400 um2, setup +0.676 and +0.677 ns, hold +0.023 ns (40 ps) and
+0.066 ns (60 ps) at the fast corner, 93.5 mW, IR drop 0.063%, update
latency 279 cycles.

The lock check is not applicable in a clone that has no locked folder beside
it; in the working checkout ``signoff lock`` passes.

Mutants
-------

Release 1.1's sign-off runs left eight survivors. The table gives each, and
the test that now catches it or the reason that it stands. The design review
(Release 1.1.1) gives the reasoning in full. Release 1.1.1's runs catch 26
of 30 and 17 of 20 in both revisions, against bars of 26 and 14.

=========  =====================================================  ===============================================================
mutant     change                                                 now
=========  =====================================================  ===============================================================
15 (all)   the test for shift 8 inverted in the tracker's         caught by the new run ``track`` (output beats against the model)
           iterated vectoring CORDIC
9 (all)    the update gate's tail never counts down               survives the testbench, which cannot see a gated clock; caught by
                                                                  ``make gate-window-check`` (update clock outside its window)
7 (all)    ``est_type_b`` of the probe unit loses its reset       stands: differs only in reset and the cycle after, where every
                                                                  reader is masked by ``est_valid`` or by reset beat flags
29 (all)   the R kind of the shared CORDIC's second row stuck     stands: the results always come as C, R, then S as the final
           at 1                                                   one, and in that order it changes nothing
30 (all)   the final-R condition inverted in ``theta_g``'s logic  stands: ``theta_g`` is read only with ``post_valid``, and a
                                                                  final R never comes
100        the lane gates never close                             caught by ``make gate-window-check`` (lane clock outside its
(control)                                                         window)
107        ``commit`` sampled in every update-clock cycle         stands: read only during the pass, when neither the node's
(control)                                                         COMMIT bit nor ``bt_node`` can change
109        a payload beat never ends the payload                  caught by ``make gate-window-check`` (lane clock outside its
(control)                                                         window)
=========  =====================================================  ===============================================================

The run ``track`` was seen to fail with mutant 15 (the bit-exact output check,
in the BPSK bursts after the level step) and, with its few-loaded bursts
left out, on its own reach check (no used error sum took shifts 0 to 5). The
gate window check's self-test sees five sequencer mutants fail, 9, 100 and
109 among them. Release 1.1's README and pending list named survivor 36,
which that run caught, and left out 7.

The kit's extra DRC rules
-------------------------

Sign-off leaves the kit's extra rule sets out of a release of over 10,000
cells. ``make drc-extra-base`` and ``make drc-extra-eco`` run sign-off's drc
check with them, from the committed configuration with only ``extra_rules``
turned on. They were started early in the session on release 1.1's GDS files,
which hold this release's geometry (above), as runs drc-extra-base-1.1 and
drc-extra-eco-1.1, and again from the release's own clone on its GDS files
once the release run had ended (drc-extra-base-1.1.1 and drc-extra-eco-1.1.1),
both revisions side by side.

==============================  ========  ==========  ========  ==========================
run                             revision  GDS md5     time      result
==============================  ========  ==========  ========  ==========================
drc-extra-base-1.1 (427ffe3)    base      eb9f002a    46 min    PASS, 862 rules, no marker
drc-extra-eco-1.1 (427ffe3)     ECO       29ab77ab    46 min    PASS, 862 rules, no marker
drc-extra-base-1.1.1 (2f8b0a6)  base      aaaac434    45 min    PASS, 862 rules, no marker
drc-extra-eco-1.1.1 (2f8b0a6)   ECO       8ef48612    45 min    PASS, 862 rules, no marker
==============================  ========  ==========  ========  ==========================

The extra rule sets now run in six parts beside the main decks, on four
threads, which took the time from about two hours a revision on one core in
release 1.0 to 46 minutes. In the first pair the target's own last test
still looked for the single log of the older layout of the run folder and
failed after sign-off had passed; commit 2f8b0a6 looks for the parts'
reports and prints the deck's rule count, and the second pair ran through
it to the end.

What was not run
----------------

- No run sets ``scan_en``, so the gate window check's rule that both gates
  run in shift is not exercised.
- The SDC views' bracketed register names were read only by OpenSTA.
- Sign-off's rtl check notes that 1,757 of its 37,016 compare points rest
  on 20,000 random cycles rather than a proof (the lanes' ramp registers
  among them), as in release 1.1; its equiv check and the project's
  equivalence job prove the netlists.
