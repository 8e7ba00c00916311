Sign-off run 2
==============

The second whole sign-off ran on the layout of commit 398227d (core 2776 x
1735 um, chains ending on reset flops, SRAM clock buffers) with the
configuration of commit d139858: the crossings listed, the slope unit as
retimed, the chip's TopMetal2 crossings as the feed points of the static
drop, and the kit's extra DRC rules left out.

It passed 26 checks, among them slack in both modes at every corner,
crossings, rtl, equiv, gatesim, mutants, coverage, power and ir.

::

  setup_slack_func_slow_1p08V_125C_ns   0.143
  hold_slack_func_fast_1p32V_m40C_ns    0.054
  setup_slack_shift_slow_1p08V_125C_ns  1.797
  clock_skew_ns 0.382   port_skew_ns 0.193   clock_latency_ns 3.52
  power_mw 102.4 (workload, 222 to 482 us of the run)
  ir_drop_pct 0.10 (VDD at 504 points, VSS at 476 points of the chip's straps)
  router_violations 0   logic_cells 114,717   cell_area_um2 1,946,149

Misses
------

- drc and lvs: the GDS was older than the database. The feed-point target
  had rebuilt the layout without the GDS, because it depends on the DEF
  only; the GDS was streamed again afterwards, and ``make signoff`` builds
  both. The decks were therefore not judged in this run.
- electrical: two pins at 1.235 and 1.208 ns against the 1.2 ns limit after
  extraction (u_lss.rdata[27] D and a slew buffer). Repair now aims 20%
  under the slew and load limits (commit 4558a54).
- size: 114,717 logic cells against 96,000 (pending).
- record: no runs/signoff.csv yet; run 3 records it.
