Release 1.2 (release-1.2)
=========================

Release 1.2 recovers power on the outline of release 1.1 without a change of
function (Ponokai-UBR specification, Revision 1.2). Commit b1fbea9 was cloned
into an empty folder and built with one command, ``make -k signoff
SIGNOFF_FLAGS=--release``, with an empty home folder. The command
synthesized the RTL, built the base layout to GDS, ran the project's own
checks and the sign-off command on it under the release bars, then its clock
lists and views, and did the same for the ECO revision built from the base's
routed database. It ended with exit 0 after 77 minutes (4,615 s) on 8 threads: SIGNOFF PASS for both
revisions with nothing open, and every list, own check and view passed.

The layouts are those of the recorded runs rec-1.2 and eco-rec-1.2: the
final DEF files have the same checksums (base ``ce811116``, ECO
``46241791``). The GDS files have the md5 sums ``5d0def72`` (base) and
``46300a52`` (ECO).

=========================  ======  ==================================================================================================
step                       time    result
=========================  ======  ==================================================================================================
synthesis to route         86 s    99,178 cells synthesized (39 clock gates), 114,368 placed; core 2679.36 x 1674.54 um, frozen
own checks, base                   floorplan and scan targets, scan shift through 8 chains with the gates, four-state run, gate
                                   window check (10 runs, 8 s), each with its self-test (the gate window check's sees 18 mutants fail)
sign-off, base             23 min  SIGNOFF PASS ubr: 30 passed (mutants 26 of 30 and 16 of 20, record 19 of 19)
lists and views, base              clock tree 1.809 ns and 0.154 ns, SRAM leads +0.125 to +0.219 ns, utilization 55.41%, views check
ECO round                  10 s    372 cells added (363 hold cells), 7 resized by transition repair, none of the base moved
own checks, ECO                    hold cells 0.90%, moved 0 of 114,378, utilization 55.49%, scan shift, four-state run, self-tests
sign-off, ECO              22 min  SIGNOFF PASS ubr_eco: 31 passed (mutants 26 of 30 and 16 of 20, record 19 of 19)
lists and views, ECO               clock tree, SRAM leads, utilization, views check
=========================  ======  ==================================================================================================

The report's last lines
-----------------------

::

  PASS  gatesim      20 of 20 items passed, 877 s
  PASS  drc          3 of 3 items passed, 891 s
  PASS  mutants      2 of 2 items passed, 1067 s
  PASS  rtl          7 of 7 items passed, 1364 s
  PASS  goals        5 of 5 items passed, 0 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS ubr: 30 passed; not applicable: lock, frozen, levels, faults

  PASS  gatesim      20 of 20 items passed, 498 s
  PASS  drc          3 of 3 items passed, 1007 s
  PASS  mutants      2 of 2 items passed, 1111 s
  PASS  rtl          7 of 7 items passed, 1347 s
  PASS  goals        5 of 5 items passed, 0 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS ubr_eco: 31 passed; not applicable: lock, levels, faults

The figures: power 60.001 and 60.017 mW against the 75 mW goal, cell area
1,717,319 and 1,719,982 um2, setup +0.955 and +0.954 ns, hold +0.038 ns (40
ps) and +0.064 ns (60 ps) at the fast corner, worst transition 1.083 and
0.754 ns, IR drop 0.042%, update latency 279 cycles, symbol 240 cycles.

Power before and after
----------------------

Both columns are the sign-off power check's own (workload run, typical
corner, traffic window from 222,170 to 481,998 ns), broken down with ``make
power-breakdown``: release 1.1.1's run as in its record (Ponokai-UBR run
records, Power of release 1.1.1 by unit and kind), release 1.2's base run.
The ECO draws 60.02 mW with the same split within 0.02 mW.

========================  ===========  =========
kind                      1.1.1 (mW)   1.2 (mW)
========================  ===========  =========
flops                     49.548       28.359
clock gates               0.012        0.085
clock tree                18.280       11.698
other logic               18.630       13.692
SRAMs                     7.034        6.165
total                     93.505       60.001
========================  ===========  =========

By unit, in mW (flops, clock tree with gates, other logic by fan-out, SRAMs):

==================  ===========  ===========  ===========  ===========  ===========  ===========  ===========  ===========  ===========  ===========
unit                flops 1.1.1  flops 1.2    tree 1.1.1   tree 1.2     logic 1.1.1  logic 1.2    SRAMs 1.1.1  SRAMs 1.2    total 1.1.1  total 1.2
==================  ===========  ===========  ===========  ===========  ===========  ===========  ===========  ===========  ===========  ===========
u_slope             10.77        2.14         4.19         0.88         4.33         1.15         0.00         0.00         19.29        4.17
u_egress            9.06         2.55         3.32         0.58         0.56         0.35         0.00         0.00         12.94        3.48
g_lane[0].u_lane    5.29         5.28         1.59         1.50         3.71         3.66         0.00         0.00         10.58        10.44
g_lane[1].u_lane    4.79         4.81         1.33         1.22         3.59         3.59         0.00         0.00         9.71         9.62
u_probe             3.77         1.37         1.24         0.41         3.31         2.15         0.00         0.00         8.33         3.93
u_ntab              4.49         3.12         2.36         2.70         0.48         0.42         0.81         0.52         8.14         6.76
u_bcoef             0.88         0.60         0.30         0.37         0.49         0.43         5.39         5.10         7.07         6.51
u_coef              3.88         3.87         1.27         1.23         1.67         1.60         0.00         0.00         6.82         6.70
u_ahb               3.43         1.72         1.34         0.97         0.00         0.00         0.00         0.00         4.77         2.70
u_track             1.58         1.58         0.73         1.02         0.15         0.15         0.00         0.00         2.46         2.75
u_lss               0.65         0.31         0.28         0.30         0.12         0.02         0.83         0.55         1.88         1.18
u_ingress           0.64         0.63         0.21         0.38         0.17         0.12         0.00         0.00         1.01         1.13
u_ctl               0.31         0.34         0.13         0.21         0.00         0.00         0.00         0.00         0.44         0.55
u_rst               0.02         0.02         0.01         0.01         0.00         0.00         0.00         0.00         0.03         0.03
output ports        0.00         0.00         0.00         0.00         0.05         0.05         0.00         0.00         0.05         0.05
total               49.55        28.36        18.29        11.78        18.63        13.69        7.03         6.17         93.50        60.00
==================  ===========  ===========  ===========  ===========  ===========  ===========  ===========  ===========  ===========  ===========

The probe and slope units fall from 27.6 to 8.1 mW and the output buffer
from 12.9 to 3.5 mW, as the budget expected. The lanes, the update pipes and
the tracker are as they were. u_ntab's tree share rises because the flops that
stay on the free clock carry more of the shared tree above the gates, while
its flops fall by the write rows' 1.4 mW.

The clock tree
--------------

=========================================  ===========  =========
figure                                     1.1.1        1.2
=========================================  ===========  =========
gates on rx_clk                            3            39
registers behind a gate                    4,326        9,355
tree cells, rx_clk and hclk                2,672        3,839
tree power (gates' branches, mW)           4.07         5.00
tree power above the gates (mW)            13.80        6.18
mean arrival, slow corner                  1.973 ns     1.809 ns
furthest register from the mean            0.085 ns     0.154 ns
arrival spread                             0.158 ns     0.210 ns
SRAM clock leads over bank registers       +0.002 to    +0.125 to
                                           +0.301 ns    +0.219 ns
=========================================  ===========  =========

The tree below each gate draws what its gate lets through: under 0.01 mW
for each of the 23 output-buffer entries and the parameter sets, 0.38 mW for
the probe gate, 0.74 mW for the slope unit's four, against 1.2 to 1.5 mW
for the lanes and the update pipes, which run in most cycles of their phase.
The ungated tree above the gates now clocks 1,554 registers and the ten
SRAMs, and draws 6.18 mW against 13.80 mW.

Candidates
----------

The sign-off power check refuses a layout without routed wires (run
power-cts-1.1.1), so each candidate was routed and judged there; the flow
routes this block in under a minute. The run table has each one:

=============  ===========================================  ========  =====================================
run            change                                       power     clock tree (mean, furthest)
=============  ===========================================  ========  =====================================
r12-route-1    all gates, one for the slope unit            59.6 mW   2.055 ns, 0.118 ns
r12-route-2    four slope gates                             59.2 mW   1.916 ns, 0.332 ns
r12-route-4    SRAM pins on nets within 300 um              59.1 mW   1.916 ns, 0.182 ns
r12-route-5    within 150 um                                          1.915 ns, 0.139 ns
r12-route-7    buffer beside the far net's driver                     1.809 ns, 0.154 ns
rec-1.2        output-buffer entries as registers, r12-7    60.0 mW   1.809 ns, 0.154 ns
=============  ===========================================  ========  =====================================

Mutants
-------

The RTL change moved the draw. Both revisions catch 26 of the 30 mutants over
all modules (86.7%, bar 85%) and 16 of the 20 in control logic (80%, bar 70%),
with four and two more proved equivalent and one set aside. The survivors are
7, 9, 28 and 34, and 100, 106, 109 and 111; the design review (Revision 1.2)
reads each against the specification. 9, 100, 106 and 111 change only when a
gated clock runs, and the gate window check's self-test holds a mutant of
each (18 in all). The figure over all modules stands at its bar.

The kit's extra DRC rules
-------------------------

``make drc-extra-base`` and ``make drc-extra-eco`` ran in the release's
clone on its GDS files (md5 ``5d0def72`` and ``46300a52``) after the release
run ended, side by side on four threads each. Both passed: 862 KLayout rules,
no marker, 2,965 and 2,963 s (runs drc-extra-base-1.2 and
drc-extra-eco-1.2).

::

  PASS  drc          3 of 3 items passed, 2961 s
  ran 862 KLayout rules; markers in .../signoff/drc_extra_base/drc
  PASS  drc          3 of 3 items passed, 2959 s
  ran 862 KLayout rules; markers in .../signoff/drc_extra_eco/drc

Not checked
-----------

- Power at the clock-tree stage, which the sign-off power check refuses.
- Glitch power, which the sign-off check leaves out.
- The gate window check's rule for ``scan_en``, which no run sets.
