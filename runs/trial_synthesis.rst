Trial synthesis and LANES
=========================

Synthesis of the full RTL at ``LANES = 2`` (commit 5114fa9, slow corner
Liberty, registers kept, area build) gave 118,058 cells, 12,266 of them
registers, and 1.622 mm2 of standard cells beside the ten macros
(1.387 mm2). Buffers and ties aside that is about 115,000 cells, well above
the 32,000 that the plan estimated and above the 96,000 that sign-off's size
check allows (1.5 times the planned 64,000).

Each unit synthesized alone (area build, no timing) shows where the cells
are:

==========  =======  =========
unit        cells    registers
==========  =======  =========
u_slope     26,426   2,072
u_coef      24,810   1,997
u_lane      11,277   1,158  (each of two)
u_probe     8,481    582
u_egress    7,544    1,774
u_track     7,248    765
u_ahb       3,636    942
u_ntab      2,782    965
==========  =======  =========

The library has no full-adder cell, so the 12 x 16 multipliers, the
rotating and vectoring CORDICs and the 34-bit sums are built of simple
gates. ``LANES`` stays at 2: the input brings two subcarriers a beat and
every memory port moves one word of two subcarriers a cycle, so a third lane
would have no data. No function was cut to reach a size, and the size
miss stands in the pending list with this count.
