Sign-off run 5
==============

The fifth whole sign-off ran on the layout of commit 570225c: the planned
80 um channels, screened by hard blockage rows, and the flow's 1.0 ns repair
target. It recorded its figures in ``signoff.csv``.

All 28 checks that judged the design passed, DRC (main, front-end, back-end
and well decks), LVS, routing, antenna, electrical, slack in both modes at
every corner, crossings, rtl, equiv, gatesim, power, ir, mutants and coverage
among them. Electrical failed only because the pending list still held the
row for run 4's two slow pins, under which nothing failed any more; the row
is removed. The size miss stays open.

::

  setup_slack_func_slow_1p08V_125C_ns   0.347
  hold_slack_func_fast_1p32V_m40C_ns    0.019
  setup_slack_shift_slow_1p08V_125C_ns  2.923
  clock_skew_ns 0.477   port_skew_ns 0.150   clock_latency_ns 3.02   clock_slew_ps 55
  power_mw 102.6   ir_drop_pct 0.05   router_violations 0
  logic_cells 114,717   cell_area_um2 1,935,959 (56.4% of the core less macros)

Against run 4 (140 um channels) the net that ran round the west stack is
gone, because the narrower stack leaves the pair registers closer to the
canyon, and setup gained 42 ps. Hold at the fast corner is 19 ps above the
40 ps uncertainty, less than run 4's 58 ps.

===================  =========  =========
figure               run 4      run 5
===================  =========  =========
setup, func slow     +0.305     +0.347
hold, func fast      +0.058     +0.019
transition misses    2          0
static drop          0.09%      0.05%
===================  =========  =========
