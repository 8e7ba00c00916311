Cell area of release 1.0 by unit and kind
=========================================

The base layout of release 1.0 (commit f6f4815, release-1.0) is the
routed layout of sign-off run 5. Its 135,010 placed standard cells take
1,935,959 um2, the cell area that sign-off reported, with the fill cells and
the ten SRAM macros left out. This area was broken down by unit and by kind of
cell with

::

  make area-breakdown AREA_LAYOUT=build/run5/orfs/results/ihp-sg13g2/ubr/base AREA_EXPECT=1935959

which reads the layout's netlist and DEF, takes the cell sizes and pin
directions from the kit's LEF, and wrote its tables to ``build/area/run5-base``
in 14 s. The units, the kinds, the logic classes and the register groups each
add up to the total within 0.01 um2, and ``make area-breakdown-selftest``
failed each of its three doctored netlists as it must.

How the figures are made
------------------------

- The kind of a cell, the counts and areas by kind and the flops column are
  exact. They follow from the cell names, the masters and the LEF sizes.
- The logic column, the buffers column, the second level, the logic classes
  and the figures of the register groups are attributed by fan-out and are
  estimates. Each cell's area is shared among the register groups, SRAM
  inputs and output ports that it reaches, in proportion to its loads, so a
  cell used by two groups is split by load count and not by function. Reset,
  scan-enable and hold buffers are spread over the flops they feed.
- The logic classes come from a pattern table of register groups that was
  written from the RTL. The 200 groups left in other logic are mostly control
  (state machines, counters, node bits), with the reciprocal tables of the
  two update pipes as the largest item (7,065 um2).
- The clock tree row also holds the clock gates' enable path (44 um2). The
  unloaded row is eight tie-low cells whose outputs connect to nothing.

By unit
-------

=============  =======  =======  ===================  ===========  ======
unit           flops    logic    buffers, hold, ties  total (um2)  %
=============  =======  =======  ===================  ===========  ======
u_slope        140,941  273,088  18,817               432,846      22.36
u_coef         128,969  223,940  20,212               373,122      19.27
g_lane[0]      78,101   116,709  7,853                202,663      10.47
g_lane[1]      67,946   116,296  7,218                191,459      9.89
u_egress       112,692  45,854   14,031               172,578      8.91
u_track        51,288   88,892   5,966                146,146      7.55
u_probe        36,996   73,198   5,973                116,167      6.00
u_ntab         61,430   17,167   36,760               115,356      5.96
u_ahb          59,902   21,562   5,738                87,202       4.50
u_bcoef        8,863    1,740    6,195                16,798       0.87
u_lss          7,811    156      4,291                12,258       0.63
u_ingress      6,261    2,722    1,307                10,290       0.53
u_ctl          4,001    1,522    174                  5,697        0.29
u_rst          383      9        82                   474          0.02
ports          0        27       1,692                1,720        0.09
unloaded       0        0        58                   58           0.00
clock tree     0        18       50,820               50,838       2.63
antenna cells  0        0        288                  288          0.01
total          765,584  982,900  187,475              1,935,959    100.00
=============  =======  =======  ===================  ===========  ======

The second level of the three largest units:

==================  ======  =======  ===================  ===========  =====
part                flops   logic    buffers, hold, ties  total (um2)  %
==================  ======  =======  ===================  ===========  =====
u_coef.g_pipe[0]    45,286  82,702   8,244                136,232      7.04
u_coef.g_pipe[1]    45,291  82,804   7,207                135,302      6.99
u_coef.u_noise      25,732  43,452   3,874                73,058       3.77
u_coef rest         12,661  14,982   887                  28,530       1.47
u_slope.u_vec       60,804  126,130  8,212                195,146      10.08
u_slope.u_rot_even  19,267  41,231   1,790                62,288       3.22
u_slope.u_rot_odd   18,835  41,082   1,626                61,543       3.18
u_slope rest        42,034  64,646   7,189                113,869      5.88
u_track.u_vec       33,908  75,471   4,265                113,643      5.87
u_track rest        17,380  13,421   1,701                32,502       1.68
==================  ======  =======  ===================  ===========  =====

By kind
-------

==============  =======  ==========  ======
kind            cells    area (um2)  %
==============  =======  ==========  ======
flops           12,033   765,584     39.55
logic           100,476  982,900     50.77
clock tree      4,310    50,794      2.62
hold cells      1,428    17,422      0.90
repair buffers  13,533   95,913      4.95
tie cells       3,177    23,057      1.19
antenna cells   53       288         0.01
total           135,010  1,935,959   100.00
==============  =======  ==========  ======

The logic split by the register groups it feeds, attributed by fan-out:

=================================  =======  ==========  =====
logic class                        cells    area (um2)  %
=================================  =======  ==========  =====
multipliers and squares            39,280   382,104     19.74
CORDIC rows                        38,705   391,293     20.21
adders, compares and accumulators  8,945    86,702      4.48
muxes, shifts and read selects     11,588   105,636     5.46
other logic                        1,958    17,166      0.89
logic                              100,476  982,900     50.77
=================================  =======  ==========  =====

Register groups
---------------

The fifteen groups with the most attributed logic:

===========================  ==============================  =====  ===========  ===================
register group               class                           flops  logic (um2)  buffers, hold, ties
===========================  ==============================  =====  ===========  ===================
u_slope.u_vec.x_q            CORDIC rows                     168    33,620       1,847
u_egress.fifo_mem            muxes, shifts and read selects  1,679  29,718       10,454
u_track.u_vec.y_q            CORDIC rows                     144    29,123       1,471
u_slope.u_vec.y_q            CORDIC rows                     144    28,829       1,654
u_track.u_vec.x_q            CORDIC rows                     144    26,788       1,335
u_track.u_vec.z_q            CORDIC rows                     154    18,794       1,244
g_lane[1].u_lane.u_rot.x_q   CORDIC rows                     120    18,782       688
g_lane[0].u_lane.u_rot.x_q   CORDIC rows                     120    18,287       577
g_lane[0].u_lane.u_rot.y_q   CORDIC rows                     120    17,990       602
g_lane[1].u_lane.u_rot.y_q   CORDIC rows                     120    17,494       642
u_slope.u_vec.u_q            CORDIC rows                     128    17,485       898
u_slope.u_vec.v_q            CORDIC rows                     128    17,339       905
u_coef.u_noise.partial_high  multipliers and squares         56     16,363       1,195
u_coef.u_noise.partial_low   multipliers and squares         48     16,065       1,120
u_slope.u_vec.z_q            CORDIC rows                     160    15,835       1,266
===========================  ==============================  =====  ===========  ===================

Where the area is
-----------------

Logic is half of the cell area and flops are 40%, and the CORDIC rows and
the multipliers take a fifth each. The tracking CORDIC in u_track is a full
pipelined vectoring CORDIC of 113,643 um2 (5.9%) that works once a symbol,
while the one in u_slope serves only the three requests after the probes, so
the two could share one. The conjugate products of C (u_slope.c_inner and
c_outer, 56,390 um2) and of R (u_probe.r_even and r_odd, 54,820 um2) work in
different probes, and one set of four products could serve both for about
55,000 um2 less. The layout adds 95,913 um2 of repair buffers, 84,250 of it
in about 12,000 rebuffer cells of which five in six are already in the
placed netlist, and 23,057 um2 of tie cells with nearly one tie for each
tied pin (1,574 on the reset pins of flops without reset, 1,556 on the
macros' BIST and mask pins). Further candidates are the egress FIFO (146,805
um2 with its muxes), the four threshold copies in u_ahb (55,748 um2) and 108
flops with a tied D input (6,866 um2).

Not checked
-----------

The current flow has no routed layout at the time of this run, so only
release 1.0 was broken down. The attribution was not compared with a
synthesis of the units one by one.
