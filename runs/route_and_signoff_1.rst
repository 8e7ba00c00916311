First route and sign-off run 1
==============================

The flow took the placed design through the clock tree, repair at the slow
and fast corners (hold margin 0.1 ns), global and detailed routing on Metal2
to Metal5, fill and the GDS merge in about three minutes on eight threads.
The router reported no DRC marker and no antenna violation.

Clock tree
----------

The SRAM clock pins are parked off the tree while it is built, then joined
two buffer levels above the leaf net of the registers that take their read
data. After the tree setup was +0.66 ns and hold +0.10 ns (with the margin).
Hold repair placed 703 delay cells (504 dlygate4sd3, 140 dlygate4sd2, 59
dlygate4sd1), close to the plan's estimate of one for each SRAM input.

Sign-off run 1
--------------

A whole sign-off of that layout (commit 7d7fdb6 with the configuration of the
working tree) passed lock, design, bench, coverage, placement, antenna, grid,
equiv, parasitics, corners, macros, exceptions, clocks, sdc, gatesim, power,
routing, ir, lvs and mutants, and met setup and hold in mode func at the
slow, typical and fast corners. The DRC main, front-end, back-end and well
decks found no marker; the first of the kit's extra rule sets had run for an
hour on one core when the run was stopped, so those rules were not judged.

::

  FAIL  size         fail cells: 1.1524e+05 cells (at most 96000), buffers and ties aside
  FAIL  structure    fail unread_input: ahb_haddr[0], ahb_haddr[1], ahb_htrans[0]
  FAIL  electrical   fail slew/func/slow_1p08V_125C: worst u_bcoef.u_bank.u_macro/A_CLK 0.6557 ns (at most 0.5952)
  FAIL  slack        fail setup/shift/slow_1p08V_125C: -19.846 ns, rx_rst_n to u_rst.u_rx_in_reset_sync.sync_stage1_q/D
  FAIL  constrained  fail crossings/shift: rx_clk to hclk: no bound on the paths to u_rst.u_rx_in_reset_sync.sync_stage1_q/D
  FAIL  crossings    fail unlisted/func: 9497 crossings with no [[crossing]] entry
  FAIL  rtl          fail registers: 286 of 12013 registers' next states differ from the RTL: u_slope.cos_early[0] ...

Causes and fixes
----------------

- The SRAM clock pin on the upper tree net slewed past the macro's limit.
  Each SRAM clock pin now gets a buffer of its own after it is joined.
- In shift mode the reset bypass carried the rx_rst_n port straight into the
  hclk-side synchronizer of the rx reset state. Its input is now gated by
  test_mode (RTL change in commit a03104c), which the specification states.
- The crossings were listed: the four handshake levels as synchronizers, the
  held command and response words as qualified data, the rx reset state as a
  synchronizer gated by test_mode.
- The rtl check found the slope unit's result registers different from the
  RTL. Synthesis forms them from states that are reachable after reset (the
  shared CORDIC's request kinds never meet). The equivalence checker, run on
  that unit alone from a reset of four cycles, found it equal to the RTL
  (verdict EQUIVALENT, exit 0), so the unit is listed as retimed.
- The undecoded AHB bits were listed with their reason.
- The size miss stays open (Trial synthesis and LANES record).

The project's own four-state run then showed scan_out unknown after reset,
because five chains ended on flops without reset. Stitching now ends every
chain on a flop that the reset clears.
