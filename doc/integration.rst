Ponokai-UBR integration
=======================

The upstream burst receiver ``ubr`` is delivered as one flat hard block in
IHP SG13G2, with its ten SRAM macros inside. On the upstream path it sits
between the FFT front end and the demapper, and the control fabric reaches
its registers over AHB-Lite. These notes give what the chip needs to place,
connect, clock, reset, test and power the block. Its function is in the
specification (Ponokai-UBR specification, Function), its ports and registers
in the interface notes (Ponokai-UBR interface, Ports and Register map), and
the outline, grid and clock tree are derived in the physical notes
(Ponokai-UBR physical design).

Neighbours and pins
-------------------

The block has pins on three edges. The west and east pins share the part of
their edge above the two macro stacks, and the north pins are spread over the
whole top edge. No pin lies on the south edge.

=====  ===========================  ======================================================  ======  ======
edge   neighbour                    ports                                                   clock   layer
=====  ===========================  ======================================================  ======  ======
west   FFT front end                ``rx_clk``, ``rx_rst_n``, ``s_axis_*``, ``toff_*``      rx_clk  Metal3
east   demapper                     ``m_axis_*``                                            rx_clk  Metal3
north  control fabric               ``hclk``, ``hresetn``, ``ahb_*``, ``irq``               hclk    Metal2
north  test access                  ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``   test    Metal2
=====  ===========================  ======================================================  ======  ======

The pin-order file that comes with the views lists every port in its place,
west and east from south to north and north from west to east. On the north
edge ``scan_in`` sits at the west end and ``scan_out`` at the east end, with
``scan_en``, ``test_mode``, ``hresetn`` and ``hclk`` next to ``scan_in``.

Signals inside the block are routed on Metal2 to Metal5, and TopMetal1
carries only the supply grid. The block leaves TopMetal2 to the chip.

Clocks
------

==========  ===================  ==============  ==================  =================  ================
clock       frequency            source          drives              setup uncertainty  hold uncertainty
==========  ===================  ==============  ==================  =================  ================
``rx_clk``  117.5 MHz (8.51 ns)  FFT domain      datapath, SRAMs     0.25 ns            0.04 ns
``hclk``    50 MHz (20 ns)       control fabric  AHB slave, ``irq``  0.6 ns             0.04 ns
==========  ===================  ==============  ==================  =================  ================

The block was timed with the clock uncertainties in the table, and the jitter
of the chip's clocks must fit inside them. The two clocks are asynchronous
and need no phase relation. Every path between them runs through one of the
block's crossings, which the block's own constraints bound and exempt from
hold, so at chip level the two clocks are declared asynchronous and no
further exception is needed inside the block.

The clock insertion delays at the block's clock ports, to the registers and to the
SRAMs' clock pins in functional mode, are below (ns, propagated with the sign-off
parasitics, half-way between the early and late arrival, from the base of run
release-1.3.1c). The ECO revision and both metal revisions have the same tree; timed on the
metal revisions' rewired layouts its mean reads up to 0.005 ns later at the slow corner. Release
1.3.1's tree is 0.078 ns later than release 1.3's (1.910 ns mean at the slow corner),
because the repaired RTL moved the placement under the update pipes' gate, so the chip's
tree must be balanced again for release 1.3.1. The physical notes derive the targets of
2.0 ns and of 0.17 ns from the mean (Ponokai-UBR physical design, Clock tree).

==========  =======  =====================  =====================  =====
clock       corner   registers              SRAM clock pins        skew
                     min / mean / max       min / mean / max
==========  =======  =====================  =====================  =====
``rx_clk``  slow     1.840 / 1.988 / 2.092  1.725 / 1.786 / 1.867  0.252
``rx_clk``  typical  1.205 / 1.311 / 1.383  1.112 / 1.174 / 1.237  0.178
``rx_clk``  fast     0.841 / 0.922 / 0.986  0.774 / 0.825 / 0.873  0.145
``hclk``    slow     0.902 / 0.909 / 0.916  none                   0.014
``hclk``    typical  0.602 / 0.606 / 0.612  none                   0.010
``hclk``    fast     0.428 / 0.433 / 0.439  none                   0.011
==========  =======  =====================  =====================  =====

The skew column is the spread of the registers' arrivals. The rx_clk tree
has 11,058 register sinks (136 of them spare flops), most of them behind its
39 clock gates, and the ten SRAM clock pins, the hclk tree 470 register sinks
(2 spare flops). ``make timing-lists`` writes these figures for a sign-off run
(``clock_summary.tsv``).

Each clock must run while its reset is released, because the release passes
through a synchronizer clocked by it.

Resets
------

Both resets are active low and asynchronous, and each acts on its own domain
only. A reset is asserted at once and released through the block's own
two-flop synchronizer, so the chip can release it at any time with respect to
the clock and needs no synchronizer of its own.

============  ======  ======================  ======================================  ===========================================
reset         domain  minimum low             reset ends                              first beat or transfer taken
============  ======  ======================  ======================================  ===========================================
``rx_rst_n``  rx_clk  4 hclk periods (80 ns)  two rx_clk cycles after the port rises  at the fourth rising edge of rx_clk after
                                                                                      the port rises, the second in test mode
``hresetn``   hclk    4 hclk periods (80 ns)  two hclk cycles after the port rises    at the third rising edge of hclk after the
                                                                                      port rises
============  ======  ======================  ======================================  ===========================================

Until its reset ends, a domain accepts nothing. ``s_axis_tready`` stays low,
and the AHB interconnect must not start a transfer to the block before the
edge in the table. A transfer from that edge on is served normally. The
counts hold where the port rises at least a flop's recovery time before the
next edge of its clock, as a release from a register on that clock does, and
a release closer to the edge can add one cycle. After a reset of both
domains, rx accesses get ERROR until ``STATUS.RXRST`` reads 0, which at
power-up with both ports released together is the fourth or fifth rising
edge of hclk.

Either domain can be reset without the other. After ``hresetn`` alone the
stream carries on with the settings that the rx_clk side applied, but the
shadow ALPHA and THRESH on the hclk side are back at their reset values, so
software writes its set and CTRL.APPLY again. ``STATUS.RXRST`` reads 0 and
``STATUS.LOST`` stays clear, because the synchronizer that carries the rx
reset state into hclk has no reset and keeps sampling through an hclk reset.

After ``rx_rst_n`` alone the hclk registers keep their values, but the node
table, which has no reset, is lost. The hclk side sets ``STATUS.LOST`` (and
``irq`` if it is enabled) while the rx_clk domain is in reset, and once more
when that domain leaves its reset, because the reset leaves a lost-table
event pending on the rx side. ``STATUS.LOST`` is therefore set after every
``rx_rst_n`` and after power-up, whatever ``hresetn`` did meanwhile, and
software then restores the node table before the nodes' next bursts (see
Software).

Port timing
-----------

The block was closed to the budgets below. An input budget is the latest
arrival at the pin after the mean clock edge. An output budget is the time
that the neighbour needs from the pin to its capturing edge. Every minimum
delay is 0, so an input may change right at the edge.

=================  ================================================  ===============  ================  ================
group              ports                                             clock            input budget      output budget
=================  ================================================  ===============  ================  ================
stream in          ``s_axis_*``, ``rx_rst_n``                        rx_clk           3.4 ns            3.4 ns
timing offset      ``toff_valid``, ``toff_data``                     rx_clk                             3.4 ns
stream out         ``m_axis_*``                                      rx_clk           3.8 ns            3.8 ns
AHB                ``ahb_*``, ``irq``, ``hresetn``                   hclk             11 ns             11 ns
test controls      ``scan_en``, ``test_mode``                        rx_clk           40% of period
scan data          ``scan_in[i]``, ``scan_out[i]``                   chain's clock    40% of period     40% of period
=================  ================================================  ===============  ================  ================

Every input was assumed to be driven by a sg13g2_buf_2, every output to see a
load of 20 fF, and no net to exceed a transition of 1.2 ns. The chip's
drivers and loads at the block's pins must be no worse. The ECO revision
(see Revisions) was closed to a transition limit of 0.8 ns and with 60 ps of
hold margin, and the chip must meet its tighter limit at the pins as well.

The reset ports carry the budgets of their groups. In functional mode only
the synchronizers see them, and in test mode they reach every flop straight
from the ports.

FFT front end
-------------

Beyond AXI4-Stream, the block needs two things of the FFT front end.

- It must tolerate ``s_axis_tready`` low for up to 16 cycles after the last
  beat of probe A, before probe B is taken, while the block forms the slope
  that probe B is derotated with. The front end's symbol period leaves idle
  time after each symbol's 240 beats, so this stall only delays probe B
  within that time.
- It must apply ``toff_data`` from the next burst of the node whose probe A
  it measured, not the current one, and move its window by the offset
  rounded to whole samples. The offset is in units of 1/128 sample, and a
  positive value means that the window started late and must move earlier.
  ``toff_valid`` is high for a single cycle and has no handshake, so the
  front end must take the word in that cycle.

``s_axis_tready`` is also low from the last beat of probe B until the update
has written its last coefficient, and while the output buffer is full because
the demapper holds ``m_axis_tready`` low.

Test mode
---------

The block has full scan with eight chains. Chains 0 to 6 are clocked by
rx_clk (1,652 or 1,653 flops each) and chain 7 by hclk (468 flops), and no
chain mixes clocks. The chain order
follows placement and is given by the final netlist, and the run records give
the chain lengths. The SRAMs are not in the chains, and their BIST inputs are
tied off inside the block.

=============  ===========  ===========  ==========================================
mode           test_mode    scan_en      clocks
=============  ===========  ===========  ==========================================
functional     0            0            rx_clk and hclk at their nominal rates
shift          1            1            both from the tester at 20 MHz (50 ns)
capture        1            0            both from the tester
=============  ===========  ===========  ==========================================

- In functional use the chip must hold ``test_mode`` and ``scan_en`` low.
- With ``test_mode`` high each reset comes straight from its port and
  bypasses its synchronizer, so the tester controls both resets directly.
- ``scan_en`` also drives the test enable (SCE) of every clock gate, so the
  gated clocks run during shift whatever the gates' functional enables are.
- In test mode the hclk side reads the rx_clk side as held in reset
  (STATUS.RXRST is 1) and answers every rx access with ERROR.
- In shift mode every port has a budget of 40% of the 50 ns period. Capture
  runs the functional paths at the tester's clock, so the functional timing
  covers it.

Power
-----

The block has one supply pair, VDD and VSS, and no ring. Its supply pins are
the TopMetal1 straps of its grid, which run across the whole block and whose
positions are in the LEF. The SRAMs take their supplies from Metal5 stripes
that meet these straps. The chip's TopMetal2 straps cross the block's
straps and feed the grid through vias where equal nets cross. The block's
drop is measured with the chip's straps running east to west, one for each
net every 100 um, VDD 25 um above the block's origin and VSS 50 um above VDD
(Ponokai-UBR specification, Floorplan and clocking), and one feed point at
each crossing of equal nets. These are requirements on the chip's grid:

- TopMetal2 straps over the block run east to west, at most 100 um apart for
  each net, with VDD and VSS alternating.
- Each strap is at least 4 um wide, the width of the block's TopMetal1
  straps, so that every crossing holds a full 4 x 4 um TopVia2 array.
- Straps wider than 5 um keep 5 um from each other where they run side by
  side for more than 50 um (the kit's rule TM2.bR).

A chip grid that is sparser than that must be checked again against the
block's limit.

The block draws nothing on TopMetal2, so the whole of that layer over the
block belongs to the chip, for the straps above and for its own signals. No
pin lies on the south edge, and no signal leaves the block there, so the
chip may abut another block or route along that edge. Below TopMetal2 the
whole block is obstructed in the LEF.

The static IR drop limit is 3% for each rail at the block level. In a
hierarchy the drop limit is shared between the levels because their drops
add. The drop of the chip's grid down to the block's straps and the block's
own drop must together stay within the chip's limit for the rail. The run
records give the block's measured drop and its power.

Hand-off views
--------------

Each revision of the block is handed over as one folder of views, which
``make views VARIANT=base`` (or ``VARIANT=eco``) writes from that revision's
final layout. The target reads the flow's results of the revision and never
runs the flow, so the layout must be built first. A step reruns only when the
contents of its inputs change, and every file is also a make target of its
own. With the default build folder the base revision's views are:

====================  ===========================  =================================================
view                  file                         make target
====================  ===========================  =================================================
GDS                   ``ubr.gds``                  ``build/flow/views/base/ubr.gds``
routed layout (DEF)   ``ubr.def``                  ``build/flow/views/base/ubr.def``
LEF abstract          ``ubr.lef``                  ``build/flow/views/base/ubr.lef``
netlist               ``ubr.v``                    ``build/flow/views/base/ubr.v``
netlist, supply pins  ``ubr_pg.v``                 ``build/flow/views/base/ubr_pg.v``
Liberty, slow         ``ubr_slow_1p08V_125C.lib``  ``build/flow/views/base/ubr_slow_1p08V_125C.lib``
Liberty, typical      ``ubr_typ_1p20V_25C.lib``    ``build/flow/views/base/ubr_typ_1p20V_25C.lib``
Liberty, fast         ``ubr_fast_1p32V_m40C.lib``  ``build/flow/views/base/ubr_fast_1p32V_m40C.lib``
SPEF, each corner     ``ubr_<corner>.spef``        ``build/flow/views/base/ubr_<corner>.spef``
SDC, mode and corner  ``ubr_<mode>_<corner>.sdc``  ``build/flow/views/base/ubr_<mode>_<corner>.sdc``
pin order             ``ubr.pinorder``             ``build/flow/views/base/ubr.pinorder``
====================  ===========================  =================================================

The whole set takes about 13 minutes on four threads, most of it in the twelve
timing sessions behind the SDC views (65 to 95 s to write each view, 40 to 55 s
to read it back) and 46 s in extraction.
Session logs and run times go to ``build/flow/views_logs/<revision>/``.

The views are written as follows.

- The LEF has the outline, the signal pins on Metal3 (west and east) and
  Metal2 (north) with their antenna data, the VDD and VSS straps on
  TopMetal1, and an obstruction over the whole block on every layer from
  Metal1 to TopMetal1. TopMetal2 stays free for the chip.
- Both netlists leave out fill, decap and antenna cells, as the flow's final
  netlist does.
- Each Liberty model is written in a session of its own, with only that
  corner's cell and SRAM libraries and that corner's SPEF loaded. With
  several corners loaded, the fast model would take the slow corner's
  clock-to-output, which hides hold misses at the chip. The SRAMs' fast
  views are characterized at -55 C, so the fast model uses them.
- The models come from the func mode with the driving cells taken off. The
  committed SDC drives every input with a sg13g2_buf_2, and OpenSTA's
  ``write_timing_model`` counts that cell into every arc of its port (52 ps
  on this block's clock-to-output arcs, up to 0.36 ns on its setup and hold
  arcs). The session ignores ``set_driving_cell`` while it reads the SDC and
  stops unless every input then has a zero slew. The committed constraint
  files are not changed.
- The setup and hold arcs include the block's 5% derates. The
  clock-to-output and clock-tree arcs do not, so the chip's cell derates
  apply to them. Clock uncertainty is left to the chip, except in the
  minimum period.
- The SPEFs are extracted by OpenROAD from the final DEF with the
  platform's rules, as the flow's final report step does. The platform has
  a single rule set, which gives the typical SPEF. The slow and fast SPEFs
  are copies with every capacitance scaled by 1.12 and 0.88 through
  ``C_UNIT``, resistance unchanged, the ratios that sign-off's own corner
  SPEFs show. For the base layout of sign-off run 5 all three equal
  sign-off's parasitics. The place-and-route tool's own extraction is not used,
  because it leaves out the resistance of the via cuts and made the fast
  model's clock-to-output arcs 34 to 119 ps early.
- Each mode has one SDC view for each corner, and every view is a single
  file that needs nothing beyond SDC and plain Tcl. It holds the files that
  the revision's sign-off configuration lists for the mode, in that order and
  with their comments (for the ECO revision the mode's SDC followed by
  ``constraints/eco/ubr_eco.sdc``). Where the port constraints ask the
  sign-off command's helper for the mean clock arrival, the view names the
  register clock pin that the helper returned on the final layout at that
  corner, followed by ``set_propagated_clock [all_clocks]``, which the helper
  applied once the clock tree was built. The pins come from an OpenROAD
  session for each mode and corner that reads the layout and the constraint
  files with the helper, as sign-off does. The register nearest the mean
  differs between corners, so one view cannot serve all three. Each Liberty
  model is written with the func view of its corner.

  The reference pins of the base layout of release 1.2 (rec-1.2) are the
  same in both modes:

  ===============  ==================================================  ==============================================
  corner           ``rx_clk`` reference pin                            ``hclk`` reference pin
  ===============  ==================================================  ==============================================
  slow_1p08V_125C  ``u_ahb.u_rx.applied_thresh[39]$_DFF_PP1_/CLK``     ``u_ahb.u_h.thresh_q[18]$_DFFE_PP0P_/CLK``
  typ_1p20V_25C    ``g_lane[0].u_lane.d_q_s14[7]$_DFF_P_/CLK``         ``u_ahb.u_h.cmd_set[10]$_DFFE_PP_/CLK``
  fast_1p32V_m40C  ``u_egress.g_entry[21].beat_q[4]$_DFF_P_/CLK``      ``u_ahb.u_h.ahb_hrdata[6]$_DFFE_PP_/CLK``
  ===============  ==================================================  ==============================================

  On the ECO layout, whose rerouted nets change the extraction a little, the
  helper can pick other registers; the ECO's views name the pins that its own
  sessions find.

The target ends with ``make views-check``. It fails if a view is missing or
empty, if a session log holds an error or an SDC query that matched nothing,
or if any of the following does not hold.

- The netlists, the LEF, the Liberty models and the pin-order file have the
  same 271 port bits with the same directions. Each signal pin lies on its
  edge of the pin-order file and on that edge's layer.
- Every Liberty model has ``rx_clk`` and ``hclk`` as clocks, its corner's
  voltage and temperature, and the same arcs as the others. Each
  clock-to-output, clock-tree and setup arc grows from fast to typical to
  slow, read at a slew of 0.1 ns and a load of 20 fF. A setup arc counts
  from the clock pin, so the clock's insertion delay is added back before
  the comparison.
- Each SPEF carries its corner's ``C_UNIT``, and all three hold the same
  nets.
- Each SDC view was written from the sign-off configuration's files for its
  mode and holds the reference pins that the helper returned. It sources no
  file, calls nothing outside SDC and plain Tcl, and names neither
  ``/opt/signoff`` nor any of the helper's procedures. No other SDC or Tcl
  file lies in the views folder.
- Each SDC view is read on its own at its corner, in a session that logs
  every file it reads and refuses any outside the views folder, so the helper
  cannot come in. The session must have read the view alone and left the
  helper's procedures undefined. Its worst setup and hold slack at every port
  must match, within 1 ps, those of the session that read the constraint
  files with the helper. Both tables are kept in the logs folder
  (``ports_<mode>_<corner>_constraints.tsv`` and ``ports_<mode>_<corner>_view.tsv``).
  A port that is unused, held by case analysis or a clock source is written
  as ``none`` in both. On the base layout of sign-off run 5 all 1626 port
  rows (271 ports, two modes, three corners) match exactly, and 257 ports are
  timed in each mode and corner.
- The GDS has the single top cell ``ubr`` with its ten SRAMs.

``make views-selftest`` damages copies of the views (an empty GDS, a LEF
without a pin, the slow and fast models swapped, an error in a log, the
typical SPEF in place of the slow one) and must see the check fail on each.
The SDC views are damaged too: the helper sourced again, a reference pin moved
to another register, a call of the helper's ``at_mean_arrival``, a call of an
undefined procedure, a view of the earlier form left in the folder, a missing
port slack table, a table with a line it cannot read and a table with one
slack 2 ps off. The first two are read again at the typical corner, and the
moved pin must show in the port slacks. The target also gives the model
session a clock input with a slew and must see it stop.

Revisions
---------

The base revision is for the indoor grade and the ECO revision for the
outdoor stepping. The ECO revision meets the tighter transition limit and
hold margin given under Port timing. It has the same outline, pins, macros,
clock tree, supply grid, flops and logic function as the base, so the chip
can take either without changing its floorplan, its connections or its grid.
Chip timing has to be run again with the views of the revision that is used.

======================  ===========================  ====================================================
item                    base                         ECO
======================  ===========================  ====================================================
hold uncertainty        40 ps                        60 ps
transition limit        1.2 ns                       0.8 ns
sign-off configuration  ``signoff/ubr.toml``         ``signoff/ubr_eco.toml``
SDC of each mode        the mode's SDC               the mode's SDC, then ``constraints/eco/ubr_eco.sdc``
layout                  ``make gds``                 ``make eco-gds``
views                   ``make views VARIANT=base``  ``make views VARIANT=eco``
cells                   as built from the RTL        the base's, with hold cells added and a few resized
======================  ===========================  ====================================================

The LEF, the pin order, the supply pins and the clock insertion delays are
the same for both, and the Liberty models differ only in the arcs of the
paths that the ECO padded.

Each stepping also has a metal revision of release 1.3, built from that
stepping's routed database with the same script (``make metal`` on the base,
``make eco-metal`` on the ECO). The metal revision carries specification
Revision 1.3: a write to FORMAT_COUNT clears it, and ID reads 0x55425202. Its
ports, pins, outline, cells and their places, fill, clock tree and supply
grid are those of its stepping, and Metal5, TopVia1 and TopMetal1 are
unchanged, so the chip takes it without any change of floorplan, grid or
connections, and only the metal and via masks below Metal5 are made again.
Spare cells that the base already holds are rewired to make the change.

======================  ===============================  ====================================
item                    metal revision of the base       metal revision of the ECO
======================  ===============================  ====================================
starts from             the base's routed database       the ECO's routed database
limits                  the base's                       the ECO's (60 ps, 0.8 ns)
sign-off configuration  ``signoff/ubr_metal.toml``       ``signoff/ubr_eco_metal.toml``
layout                  ``make metal-gds``               ``make eco-metal-gds``
views                   ``make views VARIANT=metal``     ``make views VARIANT=eco_metal``
======================  ===============================  ====================================

At the ports nothing differs but the read data of those two registers. The
registers that change are ``u_ctl.format_count[15:0]``, whose next state is 0
in the rx_clk cycle that executes the write, and ``u_ahb.u_h.ahb_hrdata[1:0]``
for a read of ID. The new logic adds a few gates to the D inputs of those
registers and to no other path, so the views of the metal revision differ
from its stepping's in those arcs and in the parasitics of the rerouted
nets. Chip timing is run again with the metal revision's views.

Software
--------

A change of a node's bit loading follows the protocol in the interface notes
(Ponokai-UBR interface, Requests that meet). Software sets the node's HOLD
bit, reads the proposed loadings through the node-table window, tells the
modem, sets the node's COMMIT bit and clears HOLD again. A HOLD or COMMIT
write that gets ERROR, because the source paused inside probe B and kept the
node's update running past the write's wait limit, has changed nothing and
is issued again. The first burst of the node whose probe B starts after the
COMMIT write has completed is equalized with the committed loading on every
subcarrier, and the modem must switch from that burst on.

After ``STATUS.LOST``, software waits for ``STATUS.RXRST`` to read 0 and
writes the current loadings of every node that will send again as whole window
halves. The G fields (bits 23:0) may take any value then, because ``VALID`` is
clear for every node after an rx_clk reset. Software then clears
``STATUS.LOST`` and writes CTRL.APPLY again if its set differs from the reset
values.