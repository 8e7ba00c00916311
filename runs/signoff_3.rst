Sign-off run 3
==============

The third whole sign-off ran on the layout of commit 4558a54 (repair aiming
20% under the slew and load limits), with a GDS streamed from the same
database, and recorded its figures in ``signoff.csv``.

It passed 28 checks, among them drc (main, front-end, back-end and well
decks, no marker), lvs, routing, antenna, slack in both modes at every
corner, crossings, rtl, equiv, gatesim, mutants, coverage, power and ir. The
size miss stands open in the pending list.

::

  setup_slack_func_slow_1p08V_125C_ns   0.277
  hold_slack_func_fast_1p32V_m40C_ns    0.068
  setup_slack_shift_slow_1p08V_125C_ns  1.910
  clock_skew_ns 0.255   port_skew_ns 0.135   clock_latency_ns 3.40   clock_slew_ps 64
  power_mw 102.5   ir_drop_pct 0.14   router_violations 0
  logic_cells 114,717   cell_area_um2 1,946,145 (56.7% of the core less macros)

::

  FAIL  electrical   fail slew/func/slow_1p08V_125C: 3 pins over; worst
        u_slope.u_vec.z_q[8][13] SCD 1.288 ns (at most 1.2), u_slope.u_vec.z_q[8][5] D 1.287 ns

The margin on repair did not reach these three pins, whose nets were
repaired on global routes and then grew in detailed routing. The flow's own
SDC now asks 1.0 ns of every repair (commit dbdc701), and run 4 judges that
layout.
