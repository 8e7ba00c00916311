Macro channels at placement
===========================

The plan's risk is the ten 64-bit buses that leave the bank pairs through the
channels between facing macros. The channels were judged at global route after
placement, at the slow corner with the locked uncertainty and 5% derates.

First run, 80 um channels
-------------------------

The flow kept the channels below the core's density with partial placement
blockages. The global route overflowed on 7,244 gcells, most of them at the
channel mouths, and placement setup was -0.31 ns. A count of the nets across
the mouth of channel 0 found none of the pair's registers inside the channel:
the placer takes a partial blockage as a full one, so all 64 data, 64 mask
and 128 read bits ran the length of the channel from registers in the
canyon.

::

  overflowing gcells: 7244
    channels     2662
    canyon       1058
    over_macros  3291

Fence, then no fence
--------------------

An exclusive region that held each pair's registers and the gates between
them in its channel (120 um) brought the overflow to 1,988 gcells, but the
placement's buffers for the reset, scan-enable and select nets could not
enter it: 371 nets crossed the mouth, 274 of them buffer outputs, and setup
fell to -1.60 ns on the select net of the read mux. The mask fan-out built
ahead of the register row accounted for 64 of the crossing nets.

Fix
---

- The pair registers its six field enables and spreads them to the 64 mask
  pins after the register (RTL change, commit c5644c2).
- Channels are 140 um, and neither fence nor blockage is used. The channels
  then settle at 40 to 42% cell density against 55% in the core (the
  floorplan check's figure), below the core's density as the plan asks.

==================  ==========  ===========  ===========
run                 overflow    setup (ns)   channels
==================  ==========  ===========  ===========
80 um, blockages    7,244       -0.31        empty
120 um, fence       1,988       -1.60        fenced
140 um, open        5           +0.46        40 to 42%
==================  ==========  ===========  ===========

The congestion map of the last run (ubr_congestion_140um.png beside this record)
shows five overflowing gcells: two in the channels, two in the canyon, one at a macro edge.

Back to 80 um
-------------

With the registered field enables in place, the channels were screened by
hard blockage rows (one row in four) instead of being left open. At the
smaller core of 56% the 140 um channels then placed at -3.98 ns, because the
placer pulled part of the tracking CORDIC into them, while the planned
80 um channels placed at +0.26 ns with 5 overflowing gcells, none of them in
a channel, and 38 to 39% channel density. The flow uses 80 um from commit
570225c on, and sign-off run 5 judged that layout.
