Design review
=============

The plan was reviewed before design work by readers who had only the
requirements and the plan, and a second review read the plan against the
requirements later. Each row below is a failing case that a review showed,
its severity, the fix that the specification now carries, and the test or run
that covers it. Runs are the testbench's runs (``+test=NAME``) unless another
stage is named.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 30 8 34 28

   * - failing case
     - severity
     - fix
     - test or run
   * - A loading commit is torn by an update of the same node, so the node is
       left with a loading that no modem uses
     - blocking
     - a commit bit for each node, taken whole by that node's next update;
       field enables in the node-table word; a proposal hold bit
     - ``ahb``: commit set before, during and after an update of the same
       node; the bench asserts that a burst's 240 loadings come from one set
   * - The payload is equalized with the smoothed channel, which gives a gain
       of 4 on the first burst after the channel is cleared and wrong
       decisions after a carrier phase change
     - blocking
     - the smoothed channel is formed in the stored channel's phase frame,
       the first burst after invalidation stores the estimate unsmoothed, and
       the lanes restore this burst's phase (see also the second review, case 6)
     - ``phase``: carrier phase changed between bursts of one node, first
       bursts after VALID is cleared, exact decisions checked
   * - Either reset alone leaves the crossing handshakes unequal, so a
       transfer is repeated or a phantom one is seen
     - blocking
     - four-phase command and event channels, each flop reset by its own
       domain only, rx-side accesses answered with ERROR while the rx_clk
       domain is in reset
     - ``reset_rx``, ``reset_h``: each reset alone in each cycle of a
       transfer, at its minimum length, and an access in the first cycle
       after it
   * - A channel cannot carry two banks' full buses
     - blocking
     - the banks of a pair share address, data, mask and enables, with their
       read select in the channel
     - global route after placement with no overflow in the channels, and
       the congestion picture in the run records
   * - Hold into the SRAM inputs fails at the slow corner
     - serious
     - one delay cell for each SRAM input at its register row, repaired in
       the base revision with 60 ps of margin
     - hold at slow, typical and fast after the clock tree and after routing,
       with the delay-cell count in the run records
   * - AHB window and register writes are split by an update
     - serious
     - window writes to the node under update wait for the pass to end;
       thresholds and ALPHA form one shadow set, applied at probe A
     - ``ahb``: window writes and register writes during an update, with the
       specified outcome
   * - The noise variance counts the common-phase step between the probes
     - serious
     - noise from ``PA + PB - 2 |R|``
     - ``phase``: probes with a common-phase step, ``sigma2`` checked exactly
       through LAST_SIGMA2
   * - Window words 240 to 255 alias the next node, and narrow writes corrupt
       a half
     - serious
     - ERROR response for both, with no effect
     - ``ahb``: those accesses get ERROR and change nothing
   * - The stored channel overflows after derotation
     - minor
     - the stored channel is kept at half the estimate's scale and saturates
     - ``phase``: full-scale probes with a large timing offset
   * - ``symbol_cycles`` misses gaps between symbols
     - minor
     - the figure runs from one symbol's first beat to the next one's
     - ``workload`` figure, and ``gap``, where a deliberate gap is seen to
       raise the measure

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 30 8 34 28

   * - failing case
     - severity
     - fix
     - test or run
   * - The coefficients lose the whole phase ramp while the payload still
       carries it, so a half-sample offset turns the band edges by 84 degrees
     - blocking
     - the FFT front end applies the offset from its next burst in whole
       samples, so the payload carries this burst's full ramp; the stored
       channel is fully derotated and the lanes rotate each subcarrier by the
       burst's slope
     - ``phase``: payload with a fractional timing offset, exact decisions
   * - The first two payload symbols get no phase correction
     - serious
     - the tracker is seeded from the angle of ``R`` (the step between the
       probes), 1.5 symbols ahead of the probes' midpoint
     - ``phase``: a common-phase advance of several degrees a symbol, bursts
       of one and two payload symbols
   * - A commit can install a loading that the modem was never told
     - blocking
     - hold and commit are sampled at the start of a pass; HOLD, COMMIT and
       VALID writes that name the node under update complete only after the
       pass
     - ``ahb``: HOLD set while the node's pass runs, proposal read after the
       write completes, commit taken whole
   * - ``hresetn`` alone sends asynchronous changes into running rx_clk logic
     - blocking
     - no reset crosses a domain; the rx side sees only the request level
       through a synchronizer, and the held command flops have no reset
     - ``reset_h``: hresetn in each cycle of a window write; the rx side's
       stream output is unchanged
   * - ``rx_rst_n`` during an update silently corrupts the node table
     - serious
     - the table is declared lost at every rx_clk reset (VALID cleared,
       STATUS.LOST, irq); the SRAM address and data registers have no reset
     - ``reset_rx``: STATUS.LOST and VALID after an rx reset in mid-update,
       and recovery after the table is rewritten
   * - The equalizer coefficients bypass the smoothing
     - serious
     - ``W`` is formed from the smoothed channel, and the lanes restore this
       burst's common phase and ramp
     - ``phase`` and ``workload``: the model forms ``W`` from the smoothed
       channel and the bench compares every output exactly

Review of the specification
---------------------------

The specification changed the plan's architecture in places (the slope from
probe A with probe B derotated as it arrives, four-phase channels with no
reset crossing a domain, an output buffer with credits), so it was reviewed
again in the same way before the units were integrated.

.. list-table::
   :header-rows: 1
   :widths: 30 8 34 28

   * - failing case
     - severity
     - fix
     - test or run
   * - After hresetn alone, a command that the rx side still holds is
       executed late and its acknowledge ends a new access
     - blocking
     - the rx side drops a command that it has not executed when the request
       falls, and the hclk side starts a command only with the old
       acknowledge low
     - ``reset_h``: hresetn while a window write waits for an update
   * - The first AHB transfer after hresetn is taken while the slave is
       still in reset
     - blocking
     - the reset ends two hclk cycles after the port rises, the interconnect
       must not address the block before then, and the integration notes say
       so
     - ``reset_h``: an access in the first cycle after the reset ends
   * - The drop rule after an early tlast throws away the next good burst
     - serious
     - only the rest of the erroneous symbol is dropped
     - ``malformed``: early tlast followed at once by a good burst
   * - The average of the probes shrinks by cos(delta/2)
     - serious
     - the step between the probes is specified up to 15 degrees a symbol
       (loss under 0.9%); no fix in the datapath
     - ``phase``: a step of 15 degrees, exact decisions at loading 10
   * - The sign of the timing offset was reversed
     - serious
     - DFT convention stated, ``toff_data`` positive for a late window
     - ``phase``: a known late window gives a positive ``toff_data``
   * - The 280-cycle budget relies on a stall between the probes
     - serious
     - the stall is an interface requirement on the FFT front end, whose
       symbol period leaves idle time after each symbol; it is stated in the
       interface notes and does not count in ``update_cycles``
     - ``workload`` figure
   * - A 16-bit slope leaves up to one degree of ramp at the band edges once
       bursts are smoothed together
     - serious
     - the slope is carried as a 20-bit angle and each subcarrier's ramp is
       rounded to 16 bits
     - ``phase``: fractional timing offsets that change between bursts
   * - Floorplan, grid and clock tree were not in the specification
     - serious
     - the physical notes (Ponokai-UBR physical design) derive them
     - flow runs in the run records
   * - An event acknowledged just before hresetn is lost, contrary to the text
     - minor
     - the text now says so
     - ``reset_h``
   * - Requests that meet without a stated outcome (STATUS clear against an
       event, APPLY against probe A, COMMIT or HOLD just before a pass, a
       window write between the probe-B read and the update)
     - minor
     - outcomes stated; window, COMMIT, HOLD and VALID writes for the burst's
       node wait from its first probe-B beat
     - ``ahb``
   * - Burst order after a probe A without probe B, or after a last symbol,
       is ambiguous
     - minor
     - both defined as malformed (FORMAT set)
     - ``malformed``
   * - Loadings 11 to 15 written through the window reach the slicer
     - minor
     - sliced as 10
     - ``nodes``
   * - STATUS.LOST is missed when both resets are released together
     - minor
     - LOST is set while RXRST is 1, and once more by a lost-table event
       that the rx_clk reset leaves pending (see Release 1.3.1 below)
     - ``reset_rx``: both resets together
   * - Wording (irq, gate timing, output scale), and a subcarrier with m = 0
       getting loading 10 when sigma2 is 0
     - minor
     - text corrected; the loading compare is strict, so m = 0 gives 0
     - ``nodes``

Status after the first full pass
--------------------------------

- Every testbench run named above exists and passes on the RTL and, in
  sign-off's gate-level simulation, on the synthesized and routed netlists
  (runs ``workload``, ``nodes``, ``backpressure``, ``malformed``, ``ahb``,
  ``reset_rx``, ``reset_h``, ``phase`` and ``gap``).
- The channel finding is covered by the global route after placement: 5
  overflowing gcells, none in the channels, with the planned 80 um channels
  screened by blockage rows (run records, Macro channels at placement, and
  sign-off run 5).
- SRAM input hold is repaired in the base with 0.1 ns of margin: 703 delay
  cells, and hold met at the slow, typical and fast corners in sign-off
  runs 2 to 5 (+19 ps at the fast corner in run 5).
- The slope's precision, the offset's sign and the tracker seed are held to
  the model bit for bit by the ``phase`` run; the interface requirement on
  the stall between the probes is in the integration notes.

Review of the landed design
---------------------------

The design that passed sign-off run 5 was read again before the base was
closed and the ECO was scripted.

.. list-table::
   :header-rows: 1
   :widths: 30 8 34 28

   * - failing case
     - severity
     - fix
     - test or run
   * - The retimed list names the whole slope unit (2,072 registers), so a
       later difference in any of them rests on random runs
     - serious
     - the list names the 22 register groups that the rtl check found
       different, with the unreachable CORDIC state that synthesis used
     - rtl and equiv on run 5's layout, and release-1.0
   * - The ECO's 20 ps of extra hold could land buffers in the 80 um
       channels, where each costs setup
     - serious
     - the hold and transition lists by kind and region planned the ECO;
       the two ends under 25 ps lie in the north band, and the ECO put 40
       of its 685 cells in the channels
     - ``make timing-lists`` on run 5; ECO record, eco-1
   * - The ECO's 0.8 ns limit was not sized
     - minor
     - two canyon nets lie between 0.8 and 1.2 ns; the ECO buffers them
       with a 15% margin over the round's typical extraction
     - ECO record, eco-1
   * - The chip cannot build its clock tree or grid from the notes: no
       insertion delays, no TopMetal2 strap width
     - serious
     - insertion delays per clock and corner, and the strap pitch, width
       and spacing, stated in the integration notes
     - ``make timing-lists`` (clock summary), release-1.0
   * - The update latency of 279 against 280 may not be the worst case
     - serious
     - the workload takes the figure over back-to-back bursts, AHB traffic
       on the node during its pass, invalidated tables and source and sink
       stalls, and fails if a condition is never met
     - ``workload``: 279 in all 37 bursts
   * - The specification states an SRAM clock lead of 0.3 to 0.5 ns that
       the tree does not build (0.005 to 0.24 ns)
     - minor
     - the specification states the tree's lead, and the read paths meet
       setup with it
     - ``make clock-lead-check``

Revision 1.1: area recovery
---------------------------

The area recovery changes the architecture, so the revised sections of the
specification and the physical notes went to a reviewer who had only the
requirements and those sections. The plan's own review of the revision came
first, with the findings below (11 to 15 of the architecture review).

.. list-table::
   :header-rows: 1
   :widths: 30 8 34 28

   * - failing case
     - severity
     - fix
     - test or run
   * - 11: the plan's unit table formed ``C`` over probe B, so its products
       could not serve ``R`` there
     - serious (plan text)
     - the specification forms ``C`` over probe A from ``HA`` since release
       1.0; ``C`` in probe A and ``R`` in probe B now share one set of
       products and one sum in u_probe
     - every run of the top-level testbench (``toff_data``, ``phi`` and the
       payload exact); unit bench ``+wrong_select`` fails as it must
   * - 12: iterated CORDIC rows lengthen the latency path
     - serious
     - the shared vectoring CORDIC keeps its rows; only the tracker's own
       CORDIC iterates, with 201 cycles to spare
     - ``workload``: update_cycles 279, symbol_cycles 240; unit bench:
       ``phi_valid`` 12 cycles after the last probe-A estimate
   * - 13: a sharing stage in the update pipe breaks the latency and the
       bank schedule
     - serious
     - no select entered the update pipe; ``UPD_DEPTH`` stays 14 (6 modulo 8)
     - the RTL's ``depth_in_range`` assertion; ``workload``
   * - 14: the update pipes and the lanes overlap under sink back-pressure
     - moderate
     - not shared. The revision's review found the premise does not hold
       here (the lanes drain into the output buffer), so the reason given is
       the select that sharing would put into the update pipe
     - ``backpressure`` run
   * - 15: the die target had no room for the site grid at 56%
     - minor
     - the goal counts the Liberty macro areas, the 3.25 um margin and one
       row; the cell-area goal is 1,820,000 um2
     - sign-off goals ``cell_area_um2`` and ``die_area_um2``;
       ``make utilization-check`` (55% to 57%)

The reviewer of the revised sections worked probe A behind a cut probe B in
each cycle, back-to-back bursts, cut payload symbols, the tracker's deadline,
the latency table cycle by cycle, the ramp over a missing estimate, the
outline arithmetic and the clock-tree derivation. The latency budget, the
tracker's 201-cycle margin, the ramp accumulation, the select rule for
probe A two cycles behind probe B, the die and the stack figures were
recomputed and hold.

.. list-table::
   :header-rows: 1
   :widths: 30 8 34 28

   * - failing case
     - severity
     - fix
     - test or run
   * - Probe A one cycle behind a forwarded probe-B beat would sum a stale
       ``R`` product into ``C``
     - moderate
     - cannot occur: the beat that cuts a probe B is never forwarded (Burst
       format, Malformed input), so probe A comes at least two cycles later;
       the RTL asserts it
     - ``probe_a_spacing`` assertion, which ``tb/unit/ubr_probe_spacing_tb.sv``
       drives into failure
   * - The savings table added to 179,518 um2 against a drop of 165,000 um2
     - minor
     - each change measured on top of the ones before it; the lines add to
       164,916 um2
     - synthesis of each step (Revision 1.1 record)
   * - Outline figures taken before rounding: core 4.477 mm2, utilization
       55.98%
     - minor
     - recomputed from the rounded core (4,486,695 um2, 55.82%)
     - ``make utilization-check``
   * - The reason for not sharing the lanes with the update pipes was false
     - minor
     - restated (see finding 14)
     - ``backpressure`` run
   * - "R and S lie on the latency path" against "R is not on the path"
     - minor
     - ``S`` is on the path and ``R`` leads it by eight cycles
     - latency table
   * - The clock-tree spread target of 0.25 ns lets a port register lie a
       whole spread from the mean, outside sign-off's 0.17 ns window
     - moderate
     - the target holds every register within 2% of the period (0.17 ns)
       of the mean, and the check reads the register furthest from it
     - ``make clock-tree-check`` and sign-off's clocks check

Release 1.1.1: the mutants that survived release 1.1
----------------------------------------------------

Release 1.1's sign-off runs left eight drawn mutants that no top-level run
caught: five of the 30 drawn over all modules (25 caught, 26 needed) and three
of the 20 in control logic (17 caught). Each was read against the
specification. One breaks a specified result and now has a top-level test;
three change only when a gated clock runs, which no port shows, and a check of
the gated clocks now holds them; four change nothing that a port, a register
read or a required behavior can show, for the reasons below. The sign-off run
of commit c43c4a0 (m111) catches 26 of 30 and 17 of 20, as do both
revisions in release-1.1.1.

.. list-table::
   :header-rows: 1
   :widths: 26 30 44

   * - mutant
     - what it breaks
     - test, or why nothing shows it
   * - 15 (all): the test for shift 8 inverted in the normalizing shift of
       the tracker's iterated vectoring CORDIC
     - the error angle (Tracking): where shift 8 is right the angle loses a
       bit, and where the Q part needs shift 9 or more while the I part fits
       at 8 the 24-bit working registers wrap
     - run ``track``: bursts of six to eight payload symbols at full and low
       level, loadings 1 to 10, few loaded subcarriers, phase steps up to 86
       degrees and a level step under ALPHA = 1; every output beat against
       the model, and the run fails unless the error sums of used symbols
       take every shift from 0 to 12 (seen to fail with the few-loaded bursts
       left out)
   * - 9 (all): the update gate's tail never counts down, so the update
       clock runs on after the first pass
     - the update gate's window (Sequencer, u_ctl); power only. Between
       passes the update unit sees only idle inputs, and each of its loads
       waits for a probe-B beat, ``hp_valid``, ``post_valid`` or
       ``upd_start``, so every output is unchanged
     - ``make gate-window-check``: "update clock ran outside its window"
   * - 100 (control): the lane gates never close
     - the lane gates' window (the requirements' clock gating between
       bursts); power only, because the lanes see no payload beat outside
       their window and their valid flags have flushed to 0
     - ``make gate-window-check``: "lane clock ran outside its window"
   * - 109 (control): a payload beat never ends the payload, so the lanes
       run until the next probe A
     - the lane gates' window; power only, as for 100
     - ``make gate-window-check``: "lane clock ran outside its window"
   * - 7 (all): ``est_type_b`` of the probe unit loses its reset
     - nothing that can be seen. The flag differs only while the rx_clk
       reset is asserted and in the first cycle after it. Each reader ANDs
       it with ``est_valid``, which is 0 then, or uses it to choose the
       operands of product registers that are summed only under beat flags
       that the reset clears
     - none possible; every run passes with it, ``reset_rx`` with resets in
       mid-burst among them
   * - 29 (all): the R kind of the shared vectoring CORDIC's second row
       stuck at 1, so every result counts as an R result
     - nothing that can be seen. ``C``'s result then also loads the early
       R registers, but ``R``'s own result always follows and overwrites
       them before a final result reads them, and at the final ``S``
       result the ``S`` branch takes priority
     - none possible. ``ps_valid`` comes 6 cycles after probe B's last beat
       and ``ss_valid`` 14 cycles after it, and the CORDIC returns results
       in issue order, so a burst's results are always ``C``, ``R``, then
       ``S`` as the final one
   * - 30 (all): the condition of the final-R branch inverted in the logic
       of ``theta_g``
     - nothing that can be seen. ``theta_g`` then takes the early S
       register in cycles without a final result, but the tracker reads it
       only in the cycle of ``post_valid``, when it holds the right value,
       and a final R result never comes (see 29)
     - none possible
   * - 107 (control): ``commit`` of the update unit sampled in every cycle
       of the update clock rather than at ``upd_start``
     - nothing that can be seen. ``commit`` is read only during the pass
       (field enables, the update pipes' write data, ``commit_taken`` at
       the last write). During the pass the COMMIT bit of the burst's node
       cannot change, because such writes wait from the first probe-B beat
       to the pass's end (interface, Requests that meet), and ``bt_node``
       cannot change, because the ingress takes nothing from probe B's last
       beat until the resume after the update
     - none possible; the ``ahb`` run writes COMMIT at a range of offsets
       before and after probe B and passes with it

The gate window check first showed that the specification left four edges
open: the update gate's close after an abort and after a new probe A that ends
a burst before its update, and the lane gates' close after an abort without a
cut and after a new probe A. The specification now gives each to the cycle
(16 cycles of drain for the update gate, ``LAT_LANE + 4`` for the lanes), the
monitor holds every edge exactly, and the ``malformed`` run adds the one
burst shape that no run had sent, a payload ended by a new probe A. The
check's self-test sees five sequencer mutants fail, the three above and two
more (a drain of 15 cycles, and a new probe A that no longer ends the lane
window).

Release 1.1's README and pending list named survivor 36, which that run
caught, and left out 7; the list above is the run's own.

Revision 1.2: power recovery
----------------------------

Revision 1.2 gates clocks to take the workload's power from 93.5 mW to at
most 75 mW on release 1.1's outline. The plan's review of the revision
named the cases below (16 to 21 of the architecture review; 19 concerns the
chip's floorplan and has no row here).

.. list-table::
   :header-rows: 1
   :widths: 30 8 34 28

   * - failing case
     - severity
     - fix
     - test or run
   * - 16: window accesses before the first burst and during payload meet a
       gated node-table port, and wait for ever
     - blocking
     - the port's arbiter, request and read registers are never gated. Each
       bank pair's write data row has a gate of its own, opened by that
       pair's write request in the cycle of the request, whether the write
       comes from the update or from the window
     - the ``ahb`` and ``nodes`` runs against the model; the gate window
       check holds each pair's write row to its write requests in every
       cycle of the ten runs, window writes among them
   * - 17: the mutant draw moves under the RTL change while the bench is
       locked
     - serious
     - nothing in the design or the draw is changed for a mutant. The
       release's survivors are listed in the pending list with what each
       changes, and read against the specification below
     - the mutants check of both revisions in the release run; the gate
       window self-test, whose 17 mutants each fail it
   * - 18: a gate that follows the sequencer's phase freezes the last ``H``,
       the noise terms or an aborted probe's beats, which come out when it
       opens again
     - blocking
     - the phase gates follow the units' own inputs, not the phase. Each
       opens with an input and closes a fixed tail after the last one, long
       enough for every result of the unit to leave it and for its pulses to
       fall (Ponokai-UBR specification, Revision 1.2). An abort stops the
       inputs and the same tail drains the unit
     - the ``workload``, ``malformed`` and ``reset_rx`` runs against the
       model; the gate window check finds both units empty at every close
       (553 probe and 797 slope closes over the ten runs), and its mutants
       that close a cycle early or leave a pulse set fail it
   * - 20: the clock tree's share exists only from the clock-tree stage
     - moderate
     - the sign-off power check extracts parasitics from routed wires and
       stops on the clock-tree stage's layout ("extraction found no routed
       net", run power-cts-1.1.1). The flow routes this block in under a
       minute, so each candidate was routed and judged by the power check
       on its routed layout
     - runs r12-route-1 to r12-route-5 in the run table, each with its power
       and clock-tree figures
   * - 21: the band of 55% to 57% on the frozen outline
     - moderate
     - the gates take out the enable multiplexers of 2,017 registers (the
       output buffer's entries and the parameter sets), and the cell area
       falls with them; the outline stays release 1.1's
     - ``make utilization-check`` on both revisions; the area breakdown of
       the release

The release's draw of mutants moved with the RTL (finding 17). The locked
testbench catches 26 of the 30 over all modules and 16 of the 20 in control
logic, with four and two more proved equivalent and one set aside by the
sign-off command, so both figures pass (86.7% against 85%, 80% against 70%).
The survivors were read against the specification:

.. list-table::
   :header-rows: 1
   :widths: 30 42 28

   * - survivor
     - what it changes
     - test or check
   * - 7: ``est_type_b`` of u_probe is never reset
     - release 1.1.1's survivor 7: every reader of the estimate stream takes
       it with ``est_valid``, which is reset
     - none possible
   * - 9: the update gate's tail count never runs
     - the update clock stops right after ``upd_done`` or the drain's start;
       only the gated clock's window changes
     - the gate window check (its mutant ``update_tail`` is this change)
   * - 28: the early angle is taken into ``theta_g`` in every cycle but a
       final R result
     - release 1.1.1's survivor 30: the final S result still sets
       ``theta_g`` in its cycle, the tracker reads it only with
       ``post_valid``, and a final R result never comes
     - none possible
   * - 34: ``last_q[3]`` of u_probe stuck at 1
     - ``ps_valid`` pulses with every probe-B beat, not only the last, and
       ``R`` goes to the vectoring CORDIC with each partial sum. The last
       request is the true one, its result is the one kept, and the slope
       gates are open through probe B in any case, so only the CORDIC's
       activity changes
     - none possible at a port; a weakness of the bench, which does not
       count ``ps_valid`` pulses
   * - 100 (control): the lane gates' tail is never seen to end
     - the lane clocks never stop
     - the gate window check (its mutant ``lane_gate``)
   * - 106 (control): the slope enable is low while the rx_clk reset is
       asserted
     - the slope gates stay closed in reset; the unit's flops reset
       asynchronously, so only the clock's window changes
     - the gate window check (its mutant ``slope_reset``, added for this
       survivor)
   * - 109 (control): ``commit`` of the update unit sampled in every cycle
       of the update clock
     - release 1.1.1's survivor 107: the node's COMMIT bit and ``bt_node``
       cannot change while the pass reads ``commit``
     - none possible
   * - 111 (control): a payload beat is never seen to end the payload
     - the lanes' window runs on until the next burst
     - the gate window check (its mutant ``payload_end``)

Release 1.3: spare cells and a metal revision
---------------------------------------------

Release 1.3 places spare cells in the base and proves them with a metal
revision of each stepping (Ponokai-UBR specification, Revision 1.3; physical
notes, Spare cells and Metal revision). The plan's review of the release
named the cases below (22 to 26 of the architecture review).

.. list-table::
   :header-rows: 1
   :widths: 30 8 34 28

   * - failing case
     - severity
     - fix
     - test or run
   * - 22: a read right after the FORMAT_COUNT write could see the old
       count, and an ``hresetn`` alone could lose the clear
     - checked: does not fail as planned
     - FORMAT_COUNT is an rx register, so the write completes on AHB only
       after the rx_clk side has executed it and the clear; the
       specification says so
     - the patched bench's ``format_clear`` run (write then read back to
       back) and ``format_reset`` run (each reset alone in each hclk cycle
       of the write, an access in the first cycle after each reset); make
       metal-bench-selftest sees both runs fail on ten wrong variants
   * - 23: spare flops outside the chains break full scan
     - serious
     - the spare flops are scan flops of their cluster's clock, stitched
       into that clock's chains and kept off the ends, with D and reset
       tied and scan in and enable live
     - check-floorplan's spare checks (in CI) and their self-test; the
       scan shift check through every chain of each revision's netlist
   * - 24: no spares near the bank registers in the channels
     - serious
     - a group of NAND2, NOR2, inverters, a buffer and two delay cells
       every 200 um along each channel
     - make spare-distance: every register within 150 um of a spare gate,
       buffer and delay cell (worst 142 um), channel registers within
       900 um of a spare flop
   * - 25: legalization moving spares; rewiring a dont_touch spare
     - serious
     - spares are FIRM from their placement on and the ECO also sets them
       dont_touch; the metal script lifts dont_touch only on the spares and
       tie nets that it uses
     - make eco-figures (no spare moved, removed or resized, at most 2% of
       the base's cells moved; its self-test shifts one spare by a site);
       the metal revisions' frozen placement and base layers
   * - 26: a patch that adds a gate or changes a gate enable
     - checked: does not apply
     - the counter is in the sequencer on the free-running rx_clk, and the
       patch adds no gate and changes no enable; the patched RTL is
       synthesized, as the base, with no gate inference
     - frozen clock tree of both metal revisions; equivalence against the
       resynthesized patched RTL

The work itself found three faults of the first metal script, each fixed in
the script and not by moving a spare after the change was known:

- Rerouting a base net that only gains loads dropped its Metal5 wires, which
  the frozen layers fail (Via4 gone on 24 nets). Such a net now keeps every
  wire and gains a branch from a tap on its own wire.
- Nets that reach Metal5 lie over some spares' pins, so those spares cannot
  be reached without moving such a net. The script leaves them out (44 to
  53 of the spares in the first build of the release, 66 in the second,
  depending on the routing).
- Drive-1 gates on nets between clusters (250 to 400 um) missed the ECO's
  0.8 ns transition limit. The spare plan moved to drive-2 gates and two
  buffers a cluster, and the script buffers long nets.

The first release run of 1.3 (release-1.3) found two more, each fixed in the
flow or the script and judged again on all four revisions:

- Two node-table SRAMs joined the clock tree one level above their read
  registers' leaf behind a buffer of their own, because their partner bank
  had taken the last place two levels up, and so were clocked with their
  registers (lead -0.004 and -0.002 ns against 0 to 0.5 ns). Such a pin now
  joins one level up without its own buffer and stays one buffer ahead (runs
  r13g-cts-a and r13g-cts-b).
- The ECO's metal revision left a drive-1 command register at 0.853 ns on its
  tapped net, because drive-2 registers around it had taken the spare buffers
  in reach. Nets now take repeaters in order of span over drive, two spare
  inverters of a group stand in where no buffer is in reach, and the reach
  falls from 250 to 200 um (runs r13g-metal-a and r13g-metal-b).

Release 1.3.1: the register side's resets and waits
---------------------------------------------------

Two defects of release 1.3 were found in the register side after its
release, each with a failing case, and both were mended in the RTL of every
revision. The revised sections (the reset state seen from hclk, and the wait
of writes that meet a pass) then went to a reviewer who had only the
requirements and those sections, and who worked every reset alone and
together at each phase of an access and an event, and the wait bound
cycle by cycle. That review found no fault in the design and three in the
documents, all mended in the text.

.. list-table::
   :header-rows: 1
   :widths: 30 8 34 28

   * - failing case
     - severity
     - fix
     - test or run
   * - ``hresetn`` alone: the synchronizer that gives ``STATUS.RXRST`` restarts
       at "in reset", so rx accesses in the first two cycles get ERROR and
       ``STATUS.LOST`` is set with the node table intact. Software that
       restores the table against G = 0 while ``VALID`` is set then decides
       149 to 215 of the next burst's 480 subcarriers wrongly
     - serious
     - the synchronizer has no reset and keeps sampling through an hclk
       reset; the rx reset leaves a lost-table event pending in the event
       channel, which sets ``STATUS.LOST`` once the rx_clk domain runs
     - ``reset_h`` (a HOLD read and a window write in the first cycle after
       the shortest ``hresetn`` alone, STATUS after every reset);
       ``reset_rx``; unit benches of ``ubr_rst`` and ``ubr_ahb``
   * - A write that meets the pass of its node holds ``ahb_hreadyout`` low
       for as long as the stream source pauses inside probe B (10,171 hclk
       cycles for 200 us), which stalls every master and slave of the bus
     - serious
     - the rx_clk side gives such a write 640 rx_clk cycles (probe B and the
       pass take 519) and then answers with an error flag beside the
       acknowledge; the write ends with ERROR and changes nothing, and every
       access ends within 281 wait states at the rated clocks
     - ``tests/ubr_wait_tb.sv`` (a 100 to 120 us pause, each waiting write
       ends with ERROR after 272 to 281 wait states, a transfer behind it is
       served at once, the writes issued again take effect); ``workload``
       and ``ahb`` hold the waits with a source that does not pause
   * - Both resets released together: the hclk side sees the rx_clk domain
       leave reset two hclk edges after it does, so an rx access at the
       third hclk edge gets ERROR, and a table restore started on
       ``STATUS.LOST`` alone can be refused
     - minor
     - the specification and the integration notes say that rx accesses get
       ERROR until ``STATUS.RXRST`` reads 0 (fourth or fifth edge at
       power-up), and software restores the table only then
     - reviewer's bench of ``ubr_rst`` and ``ubr_ahb``; ``reset_rx`` (both
       resets together)
   * - A reset port that rises within a flop's recovery time of an edge can
       end its reset one edge later, so a transfer at the third hclk edge
       can meet the hclk side still in reset
     - minor
     - the counts are stated for a release that meets the recovery time (a
       release from a register on that clock), with one cycle more
       otherwise
     - none: the simulations have no timing checks, so this rests on the
       synchronizer's structure
   * - An event acknowledged less than an rx_clk cycle before ``hresetn``
       falls is reported again, the lost-table event included
     - minor
     - the specification says so, next to the events that ``hresetn`` loses
     - reviewer's bench of ``ubr_ahb``

The wait limit is exercised only by ``tests/ubr_wait_tb.sv`` and the unit
bench of ``ubr_ahb``. The locked top-level testbench never pauses its source
that long, and an extra bench does not count for mutants at a release, so a
mutant inside the limit's counter could survive there. The draw of release
1.3.1 placed none in it (the survivors are release 1.3's). A source that
idles for more than about 120 cycles in all inside probe B also makes such
writes end with ERROR, which software must issue again.

The release runs of 1.3.1 found three more, each worked from the layout:

- The first release run's base passed sign-off, but its rx_clk tree reached the
  registers at 2.037 ns on average against the 2.0 ns target. The update pipes'
  gate sets the tree's depth, and the tree builder had left drive-8 inverters
  on the first trunk nets. Tree cells that drive more than 200 um of trunk now
  take drive 16 (1.988 ns, runs release-1.3.1a and tree-1.3.1-b).
- The ECO's metal revision taps AHB address bits whose drive-2
  input buffers already drive several hundred um in the ECO and leave little of
  the 0.8 ns limit. The patch's extra load took them to 0.99 ns. Ranking the
  repeaters by the base net's own span as well lowered that to 0.865 ns but did
  not meet the limit (run metal-1.3.1-a), and was not kept.
- In both metal revisions two new Metal3 branches of AHB address bits reached
  base buffer gates with antenna ratios of 291 to 368 against 200. The router's
  jumper repair in the scratch layout saw the branches alone, not the base
  Metal3 that they joined.
- Both had one cause. The address bits' input buffers rise through a short via
  stack to trunks on Metal5, so the only long piece of their wire below Metal5
  lay at the trunk's far end, and the taps sat there: the branches to the ID
  decode, beside the drivers, ran 300 to 500 um back below the trunks on Metal3.
  Where the new loads lie nearer to the driver than to any long piece, the
  metal script now cuts the driver's own stack out and takes the branch from
  the driver's pin (five nets in each metal revision). Both metal revisions then
  pass antennas and their transition limits, with setup and hold unchanged (run
  metal-1.3.1-b).
