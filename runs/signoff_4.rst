Sign-off run 4
==============

The fourth whole sign-off ran on the layout of commit dbdc701, whose flow
asks every repair for 1.0 ns of transition (the limit stays 1.2 ns in the
sign-off SDCs), and recorded its figures in ``signoff.csv``.

It passed 28 checks, with setup +0.305 ns (func, slow), hold +0.058 ns
(func, fast), 102.6 mW and a static drop of 0.09%. The three slope pins of
run 3 are now within the limit, but two other pins are over it:

::

  FAIL  electrical   fail slew/func/slow_1p08V_125C: 2 pins over; worst
        load_slew45062/A 1.326 ns (at most 1.2), load_slew32034/X 1.21 ns

Both lie on one net of 363 um from the west end of the upper west channel to
the west edge beside the pins. Over the macro stack only Metal5 (horizontal)
is free, so the detailed route goes round, and the repair, which saw the
estimated route, buffered it too little. The fix is the scripted repair on
the routed database that the closure plan calls for (extracted parasitics,
repair of the design rules, incremental routing); it is not written yet, and
the miss stands in the pending list. A tighter flow target would not reach
it, as run 3 against run 4 shows: the misses move to other long nets.
