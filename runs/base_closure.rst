Base closure: findings on the landed design
===========================================

The design that sign-off run 5 passed (commit 570225c) was gone over again with
five findings in hand, before the base was rebuilt and signed off as one
command. The limits were changed at RTL freeze in the same step: the size bar
is now 236,000 cells, twice the trial count, and a goal holds the die to at
most 4,874,000 um2. The size row left the pending list, since 114,717 logic
cells pass under that bar, and run 5's die (4,846,324 um2) meets the goal.

Retimed registers
-----------------

The ``[[retimed]]`` entry named every register of the slope unit (2,072),
where the rtl check of the first sign-off run had found 286 whose next state
differed, all in 22 groups: the four request-kind shift rows, the vectoring
CORDIC's valid row and output valid, and the result registers loaded under
``valid && kind`` (``phi``, ``toff_*``, ``post_*``, ``r_mag*``, ``delta*``,
``theta_*``, ``cos_*``, ``sin_*``). The cause is one unreachable state. The
CORDIC's valid bit in each row is the OR of that row's kinds, because C, R
and S are issued one at a time and a final request is always an R or an S.
Synthesis merged the valid and kind rows on that ground and dropped the
``valid`` term from the loads. The entry now names those 22 groups with that
reason, and the unit's other 1,786 registers are proved. rtl and equiv were
run with the narrower list on run 5's layout (``--only rtl,equiv``):

::

  PASS  equiv        6 of 6 items passed, 48 s
  PASS  rtl          7 of 7 items passed, 853 s
        note: not a full proof: 2175 of 39005 compare points rest on 20000 random cycles

The 2,175 points that rest on random runs are the multiplier and CORDIC
products that the checker leaves undecided (lane rotators and products,
update-pipe products, the probe sums); none lies in the slope unit's retimed
groups.

Hold and transition lists for the ECO
--------------------------------------

``make timing-lists SIGNOFF_DIR=build/signoff/run5`` reads run 5's exported
layout and parasitics one mode and corner a session. Hold ends with less than
25 ps of slack, at the base's 40 ps uncertainty:

===============  =====  ==========  ==========  ============
corner           mode   kind        region      ends (worst)
===============  =====  ==========  ==========  ============
slow             both   none
typical          both   none
fast             func   SRAM input  north band  2 (+19.5 ps)
fast             shift  SRAM input  north band  2 (+19.5 ps)
===============  =====  ==========  ==========  ============

Both ends are inputs of the coefficient SRAM (``u_bcoef``), ``A_DIN[50]``
and ``A_DIN[47]``, which faces north into the band from the top of the east
stack. With the ECO's 60 ps the same two ends miss by 0.5 ps. No end in a
channel, no SRAM output to a register and no scan path comes within 25 ps at
any corner; the worst hold slack is +151 ps at the slow corner and +76 ps at
the typical one. The finding expected the ECO's buffers in the 80 um
channels. On this layout that does not hold: the base flow's hold repair,
with its 0.1 ns margin, left every channel end above 25 ps, and the two ends
that need buffers sit in the north band, where cells cost no channel room.

Nets whose transition lies between 0.8 and 1.2 ns at the slow corner: two,
both driven by ``sg13g2_a22oi_1`` gates in the canyon (``_049755_`` at
0.884 ns and ``_015186_`` at 0.824 ns). The worst transition of any core net
is 0.884 ns slow, 0.514 ns typical and 0.297 ns fast, so the ECO's 0.8 ns
limit needs two driver fixes.

Clock insertion delay and the chip's grid
-----------------------------------------

The integration notes now give each clock's insertion delay at the registers
and at the SRAM clock pins for the three corners (Ponokai-UBR integration,
Clocks), and the chip's TopMetal2 straps that the grid's feed points assume
(100 um a net, at least 4 um wide, the kit's TM2.bR spacing) as requirements
(Ponokai-UBR integration, Power).

The same lists showed that the specification misstated the SRAM clock lead.
It said 0.3 to 0.5 ns; the tree clocks each SRAM 0.005 to 0.24 ns ahead of
its bank's registers at the slow corner (pair 0: 0.024, pair 1: 0.238,
pair 2: 0.059, pair 3: 0.005, scratch 0.229, coefficients 0.174 ns). The read
paths meet setup with that lead (+0.347 ns worst), so the layout stays and
the specification states what the tree does. ``make clock-lead-check`` holds
each lead to between 0 and 0.5 ns and fails on a doctored lead of 0.75 ns.

Update latency as a worst case
------------------------------

The workload run takes ``update_cycles`` over 37 bursts that include each
condition that could lengthen it, and fails if one was never met:

=============================================  ======  =======
condition                                      bursts  largest
=============================================  ======  =======
back-to-back bursts                                31      279
HOLD write for the node during its pass             2      279
COMMIT write for the node during its pass           2      279
VALID write for the node during its pass            2      279
window read of the node during its pass             8      279
window write to the node during its pass            3      279
first burst after VALID was cleared                 4      279
first burst after an rx reset                       2      279
source gap inside probe B                           3      279
source gap before probe B's last beat               3      279
source gap before the first payload beat            3      279
sink not ready at the first payload beat            1      279
=============================================  ======  =======

Every burst measures 279 cycles, against at most 280, because no step of the
pass depends on the traffic. The budget table of the specification adds up
to 278 and leaves one cycle unaccounted. The count was seen to fail on a
scratch copy of the RTL that resumes the input two cycles later (281
cycles). The power window of the run is unchanged (222,170 to 481,998 ns).

Surviving mutants
-----------------

The mutants check passes (26 of 30, 17 of 20 control), with seven
survivors. Each was applied by hand to a scratch copy of the RTL, and a
bench that logs every port each cycle saw no difference in any run:

- 10, 100 and 110 keep the update or lane clock gates open longer. Nothing
  behind a gate reaches a port except through valid-qualified paths, so only
  power shows them, and the bench cannot see inside the block.
- 107 samples ``commit`` in every cycle of the pass. The node's COMMIT bit
  cannot change during the pass, because writes to it wait for the pass end.
- 29 and 30 change the slope unit's path for an R result that comes after S.
  R is issued about 6 cycles after probe B's last beat and S 12 to 14, so
  that order never happens (the coverage report leaves those two lines
  unreached).
- 36 issues an R request on every probe-B beat. The last one is the right
  value and still comes before S, so results and timing are unchanged.

These stay listed as weaknesses of the bench: no test that sees only the
ports can catch them.
