Ponokai-UBR specification
=========================

The upstream burst receiver ``ubr`` takes one upstream burst at a time from the
FFT front end, estimates the node's channel from two BPSK probe symbols,
updates the node's stored channel and bit loading, and equalizes the burst's
payload for the demapper. It runs on ``rx_clk`` at 117.5 MHz with an AHB-Lite
slave on ``hclk`` at 50 MHz, and holds ten SRAM macros. This page is the plan
of record with every number that the RTL, the reference model and the
testbench need. Ports, registers and the outcome of colliding requests are in
the interface notes (Ponokai-UBR interface, all sections).

Block and sizing
----------------

- One level, top module ``ubr``, laid out flat.
- Cells from sg13g2_stdcell. The node table uses eight
  RM_IHPSG13_1P_512x64_c2_bm_bist macros, the LS scratch (``u_lss``) and the
  burst coefficients (``u_bcoef``) one RM_IHPSG13_1P_256x64_c2_bm_bist each.
- The sizing parameter is ``LANES``, the number of equalizer lanes. Every
  memory port moves one 64-bit word of two subcarriers a cycle, and the input
  carries two subcarriers a beat, so a lane beyond two would have no data to
  work on with this memory plan. ``LANES`` is therefore 2, the only value
  that the RTL supports. The cell count at ``LANES = 2`` is recorded in the
  run records (runs, trial synthesis).

Numeric conventions
-------------------

All values are two's complement unless called unsigned. A complex value has
an in-phase part I and a quadrature part Q of the same width.

- ``rshift(x, s)`` is the arithmetic shift right by ``s`` (floor).
- ``rnd(x, s)`` is ``rshift(x + 2^(s-1), s)`` for ``s >= 1`` and ``x`` for
  ``s = 0`` (round half up).
- ``sat(x, n)`` clamps ``x`` to ``[-2^(n-1), 2^(n-1) - 1]``.
- An angle is a 16-bit binary angle: the full circle is 65536, and the value
  is read as signed (``-32768`` is minus pi). Angle arithmetic wraps modulo
  65536.
- Subcarrier ``k`` runs over the used subcarriers 16 to 495. Beat ``w`` (0 to
  239) of a symbol carries subcarriers ``16 + 2w`` (lane 0, bits 23:0) and
  ``17 + 2w`` (lane 1, bits 47:24). Within 24 bits, I is bits 11:0 and Q bits
  23:12. The same 48-bit layout (I then Q, even subcarrier first) is used for
  every stored word that holds two 12-bit complex values.

Burst format
------------

A burst is probe A, probe B and one or more payload symbols, all of one node.
Each symbol is 240 beats with ``s_axis_tlast`` on beat 239 (the 240th).
``s_axis_tuser`` holds the node in bits 3:0, the symbol type in bits 5:4
(1 probe A, 2 probe B, 0 payload, 3 reserved), the burst's last symbol in bit
6 (meaningful on payload symbols), and 0 in bit 7. TUSER must be the same on
every beat of a symbol.

The probe symbols carry a BPSK pattern. ``pA(k)`` and ``pB(k)`` are taken from
the 9-bit LFSR with polynomial x^9 + x^5 + 1: the register ``r[8:0]`` starts at
``9'h1FF`` for probe A and at ``9'h0B5`` for probe B; for each subcarrier in
order from 16, the output bit is ``b = r[8] ^ r[4]``, the pattern is ``+1``
when ``b = 0`` and ``-1`` when ``b = 1``, and the register then shifts left
with ``b`` entering at ``r[0]``. The modem sends ``p(k)`` times the probe
amplitude, which is 1.0 in the units below.

Malformed input
^^^^^^^^^^^^^^^

The ingress checks every symbol and every burst. A symbol is malformed when
``s_axis_tlast`` comes before beat 239 or is missing on beat 239, when TUSER
changes within the symbol, when TUSER bit 7 is set, when its type is
reserved, or when it breaks the burst's order (probe B not right after probe
A, payload not after probe B or payload) or the burst's node. On a malformed
symbol the burst is aborted:

- If the error is in a probe symbol, no update runs and the node table is
  not changed.
- An error on beat 0 forwards nothing of the symbol. An error on beat ``j``
  of a payload symbol (``j >= 1``) forwards beat ``j`` with
  ``m_axis_tlast`` and ``m_axis_tuser[6]`` set, and no later beat of it, so
  every forwarded symbol ends with ``m_axis_tlast``.
- The ingress then drops the rest of the symbol: the beats after the
  erroneous one, up to and including the first with ``s_axis_tlast``. There
  is no such rest when the erroneous beat itself carried ``s_axis_tlast`` or
  was beat 239. It then drops whole symbols (each up to ``s_axis_tlast``)
  until a symbol starts whose first beat is probe A. Dropped symbols are
  neither checked nor counted, and their beats are accepted at full rate.
- ``STATUS.FORMAT`` is set and ``FORMAT_COUNT`` increments.

A probe A symbol at any symbol start begins a new burst. If the old burst was
still waiting for probe B or a payload symbol, ``STATUS.FORMAT`` is set and
counted, and the old burst ends without a last-symbol mark. After a payload
symbol marked last, the burst has ended, so a payload or probe-B symbol
there is out of order.

Function
--------

Probe A
^^^^^^^

For each subcarrier of probe A, ``HA(k) = pA(k) * Y(k)``, where a negation
saturates to 12 bits (``-(-2048)`` gives 2047). The unit accumulates

- ``PA = sum |HA(k)|^2`` (unsigned, 33 bits), and
- ``C = sum_{k=16}^{494} HA(k+1) conj(HA(k))`` (34-bit signed parts:
  ``C.I += I1*I0 + Q1*Q0``, ``C.Q += Q1*I0 - I1*Q0``).

``HA`` is written to ``u_bcoef`` word ``w`` for beat ``w``. After the last
beat, the vectoring CORDIC gives the slope ``phi``, the phase step from one
subcarrier to the next, as its 20-bit angle ``z`` (full circle ``2^20``),
because a 16-bit slope leaves up to one degree of ramp at the band edges
once bursts with different rounding are smoothed together. The ramp of
subcarrier ``k`` is the 16-bit angle
``ramp(k) = rshift(phi * (k - 256) + 8, 4)`` modulo 65536.

With the forward DFT ``X(k) = sum x(n) e^(-j 2 pi k n / 512)``, a window
that starts ``t`` samples late gives ``Y(k) = e^(+j 2 pi k t / 512) X(k)``,
so ``phi = 2048 t`` in 20-bit units. ``toff_data = rshift(phi + 8, 4)``
(16 bits) is the timing offset in units of 1/128 sample: positive means that
the window is late and must move earlier. ``toff_valid`` is high for one
cycle with it, once for each burst whose probe A is well formed. The FFT
front end applies it from the next burst of that node, in whole samples, so
the payload of the same burst still carries the full phase ramp, and the
lanes remove it.

The ingress holds ``s_axis_tready`` low after the last beat of probe A until
``phi`` is known (at most 16 cycles), because probe B is derotated as it
arrives.

Probe B
^^^^^^^

For each subcarrier of probe B, ``HB(k) = pB(k) * Y(k)`` (saturating as for
A), and ``HA(k)`` is read back from ``u_bcoef``. The unit accumulates

- ``PB = sum |HB(k)|^2`` (unsigned, 33 bits), and
- ``R = sum HB(k) conj(HA(k))`` (34-bit signed parts:
  ``R.I += IB*IA + QB*QA``, ``R.Q += QB*IA - IB*QA``).

The average is ``H(k) = rshift(HA(k) + HB(k) + 1, 1)`` on each part (12
bits). It is derotated by the phase ramp with the rotating CORDIC:
``H1(k) = rot(H(k), -ramp(k))``, with 12-bit output, and ``H1`` is written
to ``u_lss`` word ``w``.

The average is taken without removing the phase step ``delta`` between the
probes, so its magnitude is ``|H| cos(delta / 2)``. The receiver is
specified for ``|delta|`` up to 15 degrees a symbol, where the loss is under
0.9% (8 of the 32 units of margin of the outer level at loading 10). In the same pass the node's stored channel
``G(k)`` is read from the node table, and

- ``S = sum H1(k) conj(G(k))`` (34-bit signed parts, as for ``R``).

After the last beat the vectoring CORDIC gives, in any order:

- ``|R|`` and ``delta``, the 16-bit angle of ``R``, the phase step from
  probe A to probe B,
- ``thetaG``, the 16-bit angle of ``S``, the phase of this burst's estimate
  against the stored channel, with the follower output ``(cG, sG)``, which is
  ``2^14 (cos thetaG, -sin thetaG)`` to within the CORDIC's precision.

The noise is ``N = max(0, PA + PB - 2 |R|)``, which is the energy of
``HB - e^(j delta) HA`` and so ignores a common-phase step between the
probes. The noise of one received subcarrier is
``sigma2 = min(rshift(N * 1092, 20), 2^24 - 1)`` (that is ``N / 960``).

Update pass
^^^^^^^^^^^

The update pass reads ``u_lss`` and the node table word by word, one word
(two subcarriers) a cycle, and runs two identical pipes, one for each
subcarrier of the word. For each subcarrier:

1. ``H2 = H1 * (cG + j sG)``:
   ``H2.I = rnd(H1.I*cG - H1.Q*sG, 14)``,
   ``H2.Q = rnd(H1.I*sG + H1.Q*cG, 14)``, each saturated to 13 bits.
   ``H2`` is the estimate in the stored channel's phase frame.
2. Smoothing, at half the estimate's scale:
   ``d = H2 - 2 G`` (15 bits), ``G1 = sat(G + rnd(a * d, 9), 12)`` on each
   part, with ``a = min(ALPHA, 256)`` (weight ``a / 256``) when the node's
   ``VALID`` bit is set and ``a = 256`` when it is clear, so that the first
   burst after a node is invalidated stores ``G1 = rshift(H2 + 1, 1)``.
3. ``m = G1.I^2 + G1.Q^2`` (unsigned, 24 bits).
4. Proposed loading ``L``: the largest ``b`` in 1 to 10 with
   ``m > TP(b)``, else 0 (so ``m = 0`` always gives 0), where ``TP(b) = min(rshift(THRESH(b) * sigma2, 4),
   2^24 - 1)`` and ``THRESH(b)`` is the 16-bit SNR threshold in units of 1/4
   (``|G|^2`` is a quarter of ``|H|^2``, hence the shift of 4). The ten
   products are formed once a burst, before the first compare.
5. Coefficient ``W = 2^20 / H2``, formed from ``G1``: if ``m = 0``,
   ``W = 0``. Otherwise ``e`` is the position of the leading one of ``m``
   (0 to 23), ``i`` the eight bits below it (``rshift(m * 2^(23-e), 15)``
   modulo 256), ``q = RECIP(i) = rshift(2^24 / (256 + i) + 1, 1)`` (integer
   division first; 16 bits, 16416 to 32768), and

   - ``vI = G1.I * q``, ``vQ = -(G1.Q * q)``,
   - ``W.I = sat(rnd(vI, e - 4), 14)`` and ``W.Q = sat(rnd(vQ, e - 4), 14)``
     when ``e >= 4``, else ``sat(vI * 2^(4-e), 14)`` and likewise for Q.

   ``W`` saturates for ``|G1|`` below about 64, where the loading is 0 in any
   sensible threshold set.
6. Current loading: ``C1 = P`` (the stored proposed loading) when the update
   takes a commit for this node, else ``C1`` is the stored current loading.

The pass writes, for word ``w``:

- ``u_bcoef`` word ``w``: for each subcarrier 32 bits, ``W.I`` in bits 13:0,
  ``W.Q`` in 27:14, ``C1`` in 31:28 (even subcarrier in 31:0).
- node table word ``w``: ``G1`` always, ``C1`` only when a commit is taken,
  ``L`` into the proposed field unless the node's proposal is held. Held,
  committed and ``VALID`` are sampled once, in the first cycle of the pass.

At the end of the pass the node's ``VALID`` bit is set, and a taken commit
bit is cleared.

Lanes
^^^^^

Each lane takes one subcarrier of every payload beat, so lane ``j`` handles
``k = 16 + 2w + j``. For payload symbol ``n`` (0 for the first of the burst):

1. ``W`` and ``C1`` are read from ``u_bcoef`` word ``w``.
2. ``Z0 = W * Y``: ``Z0.I = sat(rnd(W.I*Y.I - W.Q*Y.Q, 10), 16)``,
   ``Z0.Q = sat(rnd(W.I*Y.Q + W.Q*Y.I, 10), 16)``.
3. ``Z = rot(Z0, -(theta(n) + ramp(k)))``, 16-bit output, then each part
   saturated to 14 bits. A probe-amplitude point (1.0) comes out at 1024,
   and the outer constellation level is ``1024 - step/2``.
4. Output: ``Z.I`` in bits 13:0, ``Z.Q`` in 27:14, ``C1`` in 31:28 (lane 0 in
   bits 31:0 of ``m_axis_tdata``).
5. Slicer and phase error: with ``b = C1``, the I axis carries
   ``mI = (b + 1) / 2`` bits and the Q axis ``mQ = b / 2`` (integer
   division). On an axis with ``m >= 1`` bits, the step is ``2048 / 2^m``,
   ``idx = min(max(rshift(z + 1024, 11 - m), 0), 2^m - 1)`` and the decision
   is ``D = -1024 + step/2 + idx * step``. On an axis with no bits ``D = 0``.
   For ``b >= 1`` the lane adds ``Z * conj(D)`` to the symbol's error sum
   ``E`` (``E.I += Z.I*D.I + Z.Q*D.Q``, ``E.Q += Z.Q*D.I - Z.I*D.Q``, 34-bit
   parts, over both lanes and all 240 beats). Subcarriers with ``b = 0`` add
   nothing. A loading of 11 to 15, which only a window write can store, is
   sliced as 10 and passed to the output as stored.

The constellations are peak-normalized square or rectangular QAM, with level
spacing ``step`` on each axis. Loading 1 is BPSK on I, loading 2 QPSK, and
loading 10 is 32 by 32 levels.

Phase tracking
^^^^^^^^^^^^^^

The phase applied to payload symbol ``n`` is ``theta(n)``. The estimate is
referred to the middle of the two probes, and payload symbol ``n`` lies
``n + 1.5`` symbol periods after that point on the air interface (the
FFT's 2.4 us processing gap is not air time). So, seeded from the probes,

- ``theta(0) = thetaG + delta + rshift(delta, 1)`` and ``omega(0) = delta``,

and for ``n >= 0``, with ``err(n)`` the error of symbol ``n``:

- ``theta(n+1) = theta(n) + omega(n) + c(n)``,
- ``omega(n+1) = omega(n) + f(n)``,
- ``c(0) = f(0) = 0``, and for ``n >= 1`` ``c(n) = rshift(err(n-1), 2)``
  and ``f(n) = rshift(err(n-1), 4)``,

all as 16-bit angles. ``err(n)`` is the 16-bit angle of ``E(n)`` from the
vectoring CORDIC, and 0 when both parts of ``E(n)`` are 0. An estimate from symbol ``n`` therefore
applies from symbol ``n + 2``, so the tracker never holds the stream between
symbols.

The tracker has a vectoring CORDIC of its own for ``err(n)``. It runs the 18
iterations one a cycle, after a cycle for the shift and one for the sign
fold, with the normalization, working widths and table of the CORDIC section
below, so its angle equals that of the pipelined CORDIC exactly. It takes
one request a symbol, two cycles after the symbol's last error term leaves
the lanes, and gives the angle 20 cycles later. ``err(n)`` is therefore held
from 39 cycles after the last beat of symbol ``n`` reaches ``bt``. The last
beat of symbol ``n + 1`` comes at least 240 cycles after that beat, which
leaves a margin of 201 cycles. A cut symbol can end while the angle of the
symbol ahead of it is still being formed. Its request is then dropped,
because the burst ends with the cut and neither angle is used.

CORDIC
^^^^^^

The rotating CORDIC uses the 16-bit arctangent table
``ATAN = 8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1, 0``
for iterations 0 to 15, and the vectoring CORDIC the 20-bit table
``ATAN20 = 131072, 77376, 40884, 20753, 10417, 5213, 2607, 1304, 652, 326,
163, 81, 41, 20, 10, 5, 3, 1`` for iterations 0 to 17 (each is
``round(atan(2^-i) * 2^N / (2 pi))``).

Vectoring, ``vec(X, Y)`` with 34-bit ``X`` and ``Y``:

1. ``s`` is the smallest shift in 0 to 12 for which ``rshift(X, s)`` and
   ``rshift(Y, s)`` both lie in ``[-2^21, 2^21 - 1]``. ``x = rshift(X, s)``,
   ``y = rshift(Y, s)`` (24-bit working width), follower ``(u, v) =
   (9949, 0)`` (16-bit working width), ``z = 0`` (20 bits, modulo ``2^20``).
2. If ``x < 0``: ``x = -x``, ``y = -y``, ``u = -u``, ``v = -v``,
   ``z = 524288``.
3. For ``i = 0`` to 17: if ``y >= 0``, ``x, y = x + rshift(y, i),
   y - rshift(x, i)``, ``u, v = u + rshift(v, i), v - rshift(u, i)`` and
   ``z = z + ATAN20(i)``; else ``x, y = x - rshift(y, i), y + rshift(x, i)``,
   ``u, v = u - rshift(v, i), v + rshift(u, i)`` and ``z = z - ATAN20(i)``
   (the right-hand sides use the values before the step).
4. Outputs: the 20-bit angle ``z``, the 16-bit angle
   ``rshift(z + 8, 4)`` modulo 65536, the magnitude
   ``rshift(x * 39797, 16) * 2^s`` (34 bits unsigned), and the follower
   ``(u, v)``.

Rotating, ``rot(V, A)`` with input width ``n`` (12 or 16) and angle ``A``:

1. ``x = V.I * 4``, ``y = V.Q * 4`` (two guard bits; working width ``n + 4``),
   ``z = A``. If the top two bits of ``A`` are ``01`` or ``10``: ``x = -x``,
   ``y = -y``, ``z = A - 32768``.
2. For ``i = 0`` to 13: if ``z >= 0`` (signed), ``x, y = x - rshift(y, i),
   y + rshift(x, i)`` and ``z = z - ATAN(i)``; else ``x, y = x + rshift(y,
   i), y - rshift(x, i)`` and ``z = z + ATAN(i)``.
3. Output ``sat(rnd(x * 39797, 18), n)`` and likewise for ``y``.

The rotating CORDIC runs 14 iterations, the vectoring CORDIC 18, three
of them a cycle. The tracker's vectoring CORDIC runs one a cycle.

Node table
----------

A node-table word holds two subcarriers. Each 32-bit half holds ``G.I``
(bits 11:0), ``G.Q`` (23:12), the current loading (27:24) and the proposed
loading (31:28), the even subcarrier in bits 31:0. Word ``w`` (0 to 239) of
node ``n`` (0 to 15) sits in bank ``w mod 8`` at address ``30 n + w / 8``.

- The macros' bit masks have one enable for each field of each subcarrier.
  The update never writes the current loading except when it takes a commit.
- The banks pair as (0, 1), (2, 3), (4, 5) and (6, 7). A pair shares address,
  write data, mask and read and write enables, each bank has its own MEN, and
  the pair's read select sits in its channel.
- The update reads word ``w`` while it writes word ``w - D``, where ``D`` is
  the pipeline's depth from the read request to the write request. ``D mod 8``
  lies in 2 to 6, so no bank pair is used twice in one cycle. The RTL asserts
  it.
- A read request in cycle ``t`` returns data in cycle ``t + 4``. A write
  request in cycle ``t`` is written at the end of cycle ``t + 1``.
- AHB window accesses use bank cycles that neither the probe-B read nor the
  update needs (both banks of the pair idle), so an update never waits.
- The table is not reset. ``rx_rst_n`` declares it lost: every ``VALID`` bit
  clears and ``STATUS.LOST`` is set, and software must write the nodes' current
  loadings again before their next bursts (the stored channels are relearned
  because ``VALID`` is clear).

``u_lss`` and ``u_bcoef``
^^^^^^^^^^^^^^^^^^^^^^^^^

Both are one 256x64 macro with an input register row and an output register
row, so a read request in cycle ``t`` returns data in cycle ``t + 3``.

- ``u_bcoef`` holds ``HA`` from probe A to the end of probe B, then ``W`` and
  the current loading from the update to the burst's last payload beat.
  Probe A of the next burst writes it only after the previous burst's last
  payload beat has read it, which the ingress order gives.
- ``u_lss`` holds ``H1`` from probe B to the end of the update pass.
- No macro is read and written in one cycle.

Every macro's output goes straight into a flop row at its pins, because the
read takes 6.4 to 6.6 ns at the slow corner. A_DLY is tied to 1 and the BIST
inputs are tied off. Each SRAM clock pin joins the clock tree up to two
buffer levels above the leaf net of the registers that take its read data,
on the highest net there that stays within the fan-out limit of 8, through a
buffer of its own, so that the SRAM is clocked ahead of those registers and
the read gains that time. At the slow corner the lead is 0.002 to 0.301 ns
in revision 1.1 (release-1.1; 0.005 to 0.24 ns in release 1.0), and the read
paths meet setup with it. The project's clock
lead check holds every SRAM to between 0 and 0.5 ns ahead of its registers,
so that no read loses time and hold into the SRAM's inputs stays within what
the repair was sized for.

Latency and throughput
----------------------

The update latency is the receiver's own time from probe B to the payload. It
is counted in rx_clk cycles from the handshake of probe B's last beat to the
handshake of the first payload beat, for a source that offers that beat from
the next cycle on, and it must be at most 280 cycles. The bench figure
``update_cycles`` is the largest count over every burst of the workload run.

Idle cycles that the source inserts are not part of it. Gaps within probe B
come before the count starts. When the source offers the first payload beat
later than the cycle after probe B, the count ends at the first cycle after
probe B in which ``s_axis_tready`` is high, because the receiver would have
taken the beat there. The count also assumes room in the output buffer, which
holds once the sink has taken the previous burst's payload. A sink that still
holds the buffer full stalls the input as the interface notes describe
(Ponokai-UBR interface, Streams).

The budget at ``LANES = 2`` counts each cycle once, from the handshake of probe B's
last beat in cycle 0. The last column gives the cycle in which each step ends.

====================================================================  ======  =====
step                                                                  cycles  cycle
====================================================================  ======  =====
``bt`` of the last probe-B beat in ``u_ingress``                           1      1
``HA`` read (3) and average (1) in ``u_probe``, ``LAT_PROBE_B``            4      5
ramp rotator in ``u_slope`` to ``hp``, ``LAT_SLOPE_ROT``                   8     13
last ``S`` product and sum in ``u_coef`` to ``ss_valid``                   2     15
CORDIC for ``S`` (10), ``post_valid`` (1), less ``CS_LEAD`` (4)            7     22
``upd_start``, registered in ``u_ctl`` from ``post_early``                 1     23
update pass, 240 read requests from the cycle after ``upd_start``        240    263
update pipe, ``UPD_DEPTH``, to the last write and ``upd_done``            14    277
``resume``, registered in ``u_ctl`` from ``upd_done``                      1    278
``s_axis_tready`` high in ``u_ingress``, the first payload handshake       1    279
total, against 280                                                       279
====================================================================  ======  =====

``ss_valid`` issues ``S`` to the vectoring CORDIC in its own cycle, and ``post_early``
comes ``CS_LEAD`` cycles before ``post_valid``. ``R`` is not on the path, because
``ps_valid`` issues it in cycle 7, eight cycles ahead of ``S``. The sequencer starts the
pass from ``post_early``, so the first read request comes two cycles before ``cos_g`` and
``sin_g`` are valid, and the phase-frame products that use them run five cycles after the
read request.

The workload run measures 279 cycles in every burst. The bench takes cycle 0 from the
handshake of probe B's last beat on ``s_axis`` and ends the count at the first later cycle
with ``s_axis_tready`` high, which is the first payload beat's handshake when the beat is
offered at once. The rows of ``u_probe`` and ``u_slope`` (the average, the rotator and the
CORDIC) move with those units' timing, as does the path if ``ps_valid`` comes as late as
``ss_valid``. A change to either unit must measure the figure again.

No step of the budget depends on the traffic. Window accesses take only the
bank cycles that the probe-B reads and the pass leave free, and every write
that meets the pass waits for it or ends with ERROR (Node table above, and
Ponokai-UBR interface, Requests that meet). The figure is still taken as a
worst case, over bursts with each of the following conditions, and the
workload run fails when one of them was never met:

- back-to-back bursts, with probe A offered in the cycle after the previous
  burst's last payload beat,
- AHB traffic on the burst's node issued while its pass runs (window reads
  and writes, and HOLD, COMMIT and VALID writes with the node's bit set),
- the first burst of a node after software cleared its ``VALID`` bit, and the
  first after an ``rx_rst_n`` reset declared the table lost,
- source gaps in the middle of probe B, before its last beat, and before the
  first payload beat, shorter and longer than the pass,
- a sink that is not ready when the first payload beat is accepted.

The symbol rate is two subcarriers a cycle: the bench figure
``symbol_cycles``, from one payload symbol's first beat to the next one's, is
at most 240 cycles when the source is always valid and the sink always ready.
Between probe A and probe B the receiver stalls the stream for up to 16
cycles while ``phi`` is formed. This is an interface requirement on the FFT
front end: its symbol period (at least 5.12 us, over 600 rx_clk cycles, for
512 samples at 100 MHz) leaves idle time after each symbol's 240 beats, so
the stall only delays probe B within it. The stall does not count in
``update_cycles``.

Clocks, resets and modes
------------------------

============  ==========================  ========================================
clock         period                      drives
============  ==========================  ========================================
``rx_clk``    8.51 ns (117.5 MHz)         datapath, sequencer, all SRAMs
``hclk``      20 ns (50 MHz)              AHB-Lite slave, its registers, ``irq``
============  ==========================  ========================================

The clocks are asynchronous. Three crossings exist, each through a listed
scheme:

- the command channel from hclk to rx_clk (four-phase request and
  acknowledge, two-flop synchronizers, held command and held response),
- the event channel from rx_clk to hclk (four-phase, held event bits),
- level status into hclk (two-flop synchronizers), among them the rx_clk
  domain's reset state.

Every flop is reset by its own domain's reset only, and no reset is taken
into the other domain. Each reset is asserted asynchronously and released
through a two-flop synchronizer in its own domain. In test mode the reset
comes straight from the port.

- ``rx_rst_n`` alone: the rx_clk domain stops at once, every burst in
  progress is dropped, ``s_axis_tready`` and ``m_axis_tvalid`` are low, and
  the node table is lost. The hclk side sees the reset within two hclk
  cycles. A command in flight then ends with an ERROR response, and every
  access that needs the rx_clk side (node-table window, rx-side registers,
  COMMIT, HOLD, VALID, APPLY) gets ERROR at once while the reset lasts.
  Registers on the hclk side keep their values. An event (BURST, FORMAT)
  that the hclk side has not yet taken when ``rx_rst_n`` falls may be lost.
- ``hresetn`` alone: the hclk side returns to its reset values and ``irq``
  is low. The shadow ALPHA and THRESH are then back at their reset values,
  while the rx_clk side carries on undisturbed with the set it applied, so
  software writes its set and CTRL.APPLY again. The synchronizer that
  carries the rx_clk domain's reset state into hclk has no reset and keeps
  sampling through the hclk reset, so the hclk side leaves its reset with
  the rx_clk domain's true state. ``STATUS.RXRST`` then reads 0,
  ``STATUS.LOST`` is not set, and an rx access in the first cycle after the
  reset ends is served normally. A command in flight may or may not be
  performed. The rx side drops a command that it has not yet executed when
  it sees the request fall, and after the reset the hclk side starts a new
  command only once it sees the old acknowledge low (the access waits). An
  event that the rx side offered and the hclk side had not yet acknowledged
  is reported after the reset, and one acknowledged before the reset is lost
  with STATUS. An event acknowledged less than an rx_clk cycle before
  ``hresetn`` falls has not yet been seen acknowledged on the rx side, so it
  may be reported again after the reset. This holds for the lost-table event
  too, so ``STATUS.LOST`` can be set after an ``hresetn`` that follows an
  ``rx_rst_n`` that closely.
- Minimum lengths: ``rx_rst_n`` 4 hclk periods (80 ns), ``hresetn`` 4 hclk
  periods (80 ns). Each reset ends two cycles of its own clock after its
  port is released (the synchronizer), and until then its port accepts
  nothing. ``s_axis_tready`` rises a cycle later, so the first beat is taken
  at the fourth rising edge of rx_clk after ``rx_rst_n`` rises, or at the
  second in test mode. The interconnect must not start an AHB transfer to
  the block before the third rising edge of hclk after ``hresetn`` rises. An
  access in that first cycle after the reset ends is served normally. These
  counts hold where the port rises at least the synchronizer flop's recovery
  time before the next edge of its clock, as a release from a register on
  that clock does. A release closer to that edge can end the reset one edge
  later.
- After a reset of both domains, the hclk side sees the rx_clk domain leave
  its reset two hclk edges after that domain's own reset ends. Where
  ``rx_rst_n`` rises less than about two rx_clk periods before ``hresetn``,
  as at power-up with both released together, rx accesses in the first one
  or two hclk cycles after the hclk reset ends therefore still get ERROR,
  and ``STATUS.RXRST`` reads 1 until then.
- ``STATUS.LOST`` is set in every hclk cycle in which ``STATUS.RXRST`` is 1,
  and once more when the rx_clk domain leaves its reset. The rx side's reset
  leaves a lost-table event pending, which the event channel carries to the
  hclk side once the rx_clk domain runs. ``STATUS.LOST`` is therefore set
  after every ``rx_rst_n`` and after a power-up with both resets released
  together, whatever the hclk reset did meanwhile.
- In test mode that synchronizer is held at "in reset", because the rx_clk
  reset then comes straight from its port and must not reach the hclk side
  across the clocks. ``STATUS.RXRST`` reads 1 and every rx access gets ERROR
  while ``test_mode`` is 1.

Mode ``func`` has ``test_mode = 0`` and ``scan_en = 0``. Mode ``shift`` has
``test_mode = 1`` and ``scan_en = 1``, with both clocks at 50 ns from the
tester. Capture runs the functional paths at the tester's clock, so func
timing covers it. Clock gates are sg13g2_slgcp_1 behind a wrapper, with the
scan enable on SCE. Each lane has its own gate, open from the end of the
update until its last output has left. The update pipes have one gate, open
from the end of probe A until two cycles after the update's last write, or
until the reads in flight have drained where the burst ends without an update
(Sequencer, u_ctl). Revision 1.2 adds phase gates for the probe and slope
units and register gates for the output buffer, the SRAM write rows and the
parameter sets (Revision 1.2).

The block is one level, so there is no hierarchy to time flat.

Size
----

The requirements estimate the block at about 32,000 cell instances, an
estimate that stands until trial synthesis. Trial synthesis of the full RTL
at ``LANES = 2``, the smallest value accepted, counted 118,058 cells, 12,266
of them registers (Ponokai-UBR run records, Trial synthesis and LANES). The
specification's size limit follows that count: 236,000 cells, twice the
trial count. The estimate and the count differ by a factor of 3.7 for two
reasons:

- The kit has no full-adder cell, so the 12 x 16 multipliers of the
  coefficient unit and the lanes, the rotating and vectoring CORDICs and the
  34-bit sums of the slope and probe units are built of simple gates.
- The datapath moves two subcarriers a cycle at 117.5 MHz, so the update
  pipe, the ramp rotators and the lanes are built twice, once for each
  subcarrier of a beat, each with its pipeline registers.

No function was cut to reach a size, and no logic was added to reach one.

Revision 1.1: area recovery
---------------------------

The die is priced on core area, and the core follows the standard-cell area at
56% utilization. Release 1.0 routed 1,935,959 um2 of cells. Revision 1.1 holds
the function, the register map and every cycle of the unit interfaces as
release 1.0 has them, and takes the cell area to at most 1,820,000 um2 and the
die to at most 4,680,000 um2. Release 1.0's routed cells were broken down by unit
and by kind (Ponokai-UBR run records, Cell area of release 1.0 by unit and
kind): flops 39.6%, CORDIC rows 20.2%, multipliers and squares 19.7%, muxes
and read selects 5.5%, adders 4.5%, repair buffers 5.0%, clock tree 2.6%, tie
cells 1.2% and hold cells 0.9%. Each change below cites its line of that
breakdown. The saving is the synthesized area that the change removed.

The savings below are measured, each change synthesized on top of the ones
above it, so they add up to the whole drop of the synthesized area (3,003,913
to 2,838,998 um2 with the macros). The split of the shared products, the one
sum and the ramp comes from synthesizing the probe and slope units alone, and
each line is net of the selects and registers that the change added.

==========================================  ===========================  ========  ==========
change                                      breakdown line               um2       saved um2
==========================================  ===========================  ========  ==========
synthesis at high effort                    logic                        982,900   26,061
tracker's vectoring CORDIC iterated, one    ``u_track.u_vec``            113,643   71,970
iteration a cycle (Phase tracking)
one set of conjugate products for ``C`` in  products of ``C`` and ``R``  111,210   about 51,600
probe A and ``R`` in probe B
one running sum for ``C`` and ``R``         sums of ``C`` and ``R``      --        about 8,500
ramp angle by accumulation in u_slope       ramp multiplier, u_slope     --        about 6,070
the last three together                                                            66,885
total                                                                              164,916
==========================================  ===========================  ========  ==========

The clock tree is planned anew for the smaller outline (Ponokai-UBR physical
design, Clock tree), which also takes tree cells and hold cells out. Items
looked at and left as they are:

- ``PA`` and ``PB`` already share one set of four squares and one sum.
- The update pipes and the lanes are not shared. Apart from their
  multipliers they do different arithmetic, and a shared multiplier would put
  a select into the update pipe, where none may go: the pipe's depth must stay
  between 2 and 6 modulo 8 for the bank pairs, and the latency has one cycle
  left. The lanes drain into the output buffer 16 cycles after the last
  payload beat, so back-pressure from the east sink is not what keeps them
  apart.
- The shared vectoring CORDIC of u_slope keeps its six rows of three
  iterations. ``S`` lies on the latency path, ``R`` leads it by eight cycles
  and ``C`` shares the same rows, so an iterated row would lengthen the update
  latency by three cycles or more against the one cycle that is left.
- The output buffer keeps its 24 beats (146,805 um2 with its read selects),
  because the credit loop and the lanes' 16 cycles keep about 20 beats in
  flight at full rate. A smaller buffer would stall the input with an idle
  sink.
- The four copies of the thresholds in the AHB slave (written on hclk, held
  for the crossing, applied and in use on rx_clk) carry the register map's
  one-apply rule across the two clocks.
- Repair buffers mostly come from the kit's fan-out limit of 8 on every net.

No sharing mux enters the update pipe, and the update latency stays at 279
cycles (Latency and throughput).

Revision 1.2: power recovery
----------------------------

Release 1.1.1 draws 93.5 mW in the workload run at the typical corner, and
most of it in registers that take every clock edge while their unit has no
work: a burst runs in phases (probe A, probe B, the update pass, the
payload), and each unit works in only some of them. Revision 1.2 keeps the
function, the register map, every cycle at the ports and the outline,
pins, macros and grid of release 1.1, and takes the workload's power to at
most 75 mW by gating clocks. Each gate is an sg13g2_slgcp_1 behind the
clock-gate wrapper with ``scan_en`` on its test enable, so that every gate
is open in shift. Every gate is instantiated in the RTL, and synthesis infers
none, so the sign-off's equivalence and RTL checks see the same gates in the
RTL and in the netlist. A gate is open in cycle ``t`` when it passes the rx_clk
edge that ends that cycle. Its enable settles within the cycle and the
cell's latch holds it through the clock's high phase. The phase gates' enables
come from registers. The output-buffer entries' enables also depend on
``m_axis_tready``, so the east port budget covers the path from that port to
the gates, and timing checks it as a clock-gating setup.

Phase gates
^^^^^^^^^^^

A phase gate opens with the first input of its unit and closes a fixed tail
after the last one, which lets every beat and result in the unit's pipelines
leave it. Between bursts its flops hold their last values, and no reader
takes them there without a valid.

==========  =======================  ==================================================
gate        clocks                   open in cycle ``t`` when, in one of the cycles
                                     ``t - N`` to ``t``, the unit has an input
==========  =======================  ==================================================
probe       ``u_probe``              ``N = 6``: a probe-A or probe-B beat in ``bt``
slope       ``u_slope``              ``N = LAT_VEC + 3 = 13``: ``est_valid`` with a
                                     probe-B estimate or probe A's beat 0,
                                     ``c_done``, ``ps_valid`` or ``ss_valid``
==========  =======================  ==================================================

Both enables are also high while the rx_clk reset is asserted, as the lane
and update enables are (Sequencer, u_ctl). The probe enable drives one gate.
The slope enable drives four, one each for the vectoring CORDIC, the two ramp
rotators and the rest of the unit, so that each gate sits beside its
registers and takes the place of a stage of the clock tree; with one gate
for all 1,997 registers the tree came out 80 ps later than its target (Ponokai-UBR
physical design, Clock tree). The tails follow from the unit interfaces:

- The probe unit's beat flags run five stages, and ``ps_valid`` comes from
  the last in the sixth cycle after the beat's ``bt`` and must fall again in
  the next edge. ``H`` leaves as an estimate in the fourth cycle, ``C`` with
  ``c_done`` in the second.
- The slope unit issues a request to its vectoring CORDIC at most two cycles
  after the input that brings it (a clash with ``c_done`` and then with
  ``R``), the result comes ``LAT_VEC`` cycles later, and ``phi_valid`` or
  ``post_valid`` pulses in the cycle after that and must fall again. The
  ramp rotator's output leaves ``LAT_SLOPE_ROT`` cycles after its estimate,
  well inside the same tail. Probe A's other estimates carry nothing for
  the unit: beat 0 clears the request flags, and ``c_done`` brings ``C``.
- An abort stops the inputs, and the same tails drain what is in flight. A
  cut probe never reaches ``ps_valid``.

Both gates are closed for the whole payload and between bursts. The probe
gate is open for the probe beats and six cycles after each probe, the slope
gate for probe B and about 30 cycles around it.

Register gates
^^^^^^^^^^^^^^

A register gate clocks a group of registers that loads under one enable, and
takes the enable's multiplexers out of the group.

=======================================  ============================================  ===========
group                                    open in cycle ``t`` when                      registers
=======================================  ============================================  ===========
each of the 23 output-buffer entries     ``t`` writes the entry (the sink stalls)      73 each
the write data row of ``u_lss``          ``t`` has a write request                     64
the write data row of ``u_bcoef``        ``t`` has a write request                     64
the write data and field enables of      ``t`` has a write request to the pair         70 each
each node-table bank pair
the applied parameter set (``u_ahb``)    a CTRL write with APPLY is executed, or the   169
                                         rx_clk reset is asserted
the parameter set in use (``u_ahb``)     ``take_set``, or the rx_clk reset is          169
                                         asserted
=======================================  ============================================  ===========

The SRAM rows' address registers stay on the free clock, and so do the
node-table port's arbiter and request registers, which serve window accesses
in every phase. Every SRAM is enabled only in a cycle that reads or writes
it (``A_MEN`` is the registered request), so a closed write row costs the
macro nothing.

Power budget
^^^^^^^^^^^^

The budget starts from release 1.1.1's power by unit and kind (Ponokai-UBR
run records, Power of release 1.1.1 by unit and kind). Each gate's saving
was expected from the power of the registers that it clocks and the share of
cycles in which the gate check finds it open over the workload run: the slope
gates 11%, the probe gate 19%, each output-buffer entry under 0.1%, the
write rows 3% to 18%, the parameter sets under 0.1%. The clock tree was
expected to lose the leaf levels above the 5,029 registers that the new gates
take, and other logic the toggles behind the probe and slope registers that
the gates hold. The last column is the release's measured figure (run
release-1.2).

=============================  ==========  ==========  ========  ========
line of the breakdown          1.1.1 (mW)  expected    budget    1.2 (mW)
                                           saving      (mW)
=============================  ==========  ==========  ========  ========
slope unit, flops              10.77       9.6         1.2       2.15
probe unit, flops              3.77        3.1         0.7       1.37
output buffer, flops           9.06        8.5         0.6       2.55
AHB and settings, flops        3.43        1.7         1.7       1.72
SRAM write rows, flops         2.31        2.1         0.2       0.33
other flops                    20.21       0           20.2      20.24
clock tree and gates           18.29       5.7         12.6      11.78
other logic                    18.63       6.8         11.8      13.69
SRAMs                          7.03        0.3         6.7       6.17
reserve                                                19.3
total                          93.50       37.8        75.0      60.00
=============================  ==========  ==========  ========  ========

The flops behind closed gates draw more than expected, 1.1 to 1.4 uW a
register, because their data inputs still toggle: the output buffer's
entries see every beat that passes, and the probe and slope registers the
estimate stream. The clock tree saves more than expected, other logic less.

Left as they are
^^^^^^^^^^^^^^^^

- The lanes and the update pipes already have their phase gates, and each
  works in most cycles of its phase.
- The ingress, the sequencer, the tracker and the output register work in
  every phase or in most payload cycles.
- The hclk side runs at 50 MHz and draws under 1 mW.
- Registers behind an SRAM's read data stay on the free clock, because the
  SRAM's clock pin joins the tree above their leaf net (Floorplan and
  clocking).
- Multipliers and CORDIC rows are not held still by operand isolation. Those
  of the probe and slope units sit between registers that the phase gates
  now hold, and those of the lanes and the update pipes work in most cycles
  of their phase. An isolating gate on each input would cost area in the
  band of utilization that the outline fixes, for a share of the 18.6 mW of
  other logic that the gates already take.

Revision 1.3: metal revision
----------------------------

Release 1.3 adds a metal revision of each stepping, one of the indoor base
and one of the outdoor ECO revision. Both carry the same change of function,
and the base and the ECO revision keep release 1.2's function unchanged. A
metal revision is built from the base's routed database, with its new logic
made of spare cells that the base already places, and differs from it in
metal and via masks only.

The metal revisions change two registers:

- A write of any value to ``FORMAT_COUNT`` clears the count.
- ``ID`` reads ``0x55425202`` (the base and the ECO revision read
  ``0x55425201``), so software can tell the revisions apart.

``FORMAT_COUNT`` is an rx register, so the write goes through the command
channel like any other rx access. The count is cleared in the rx_clk cycle in
which the rx side executes the command, and the AHB write completes only
after that. A read that follows the write therefore returns the malformed
symbols counted from the clear on, which is 0 when none came. A clear at
saturation (``0xFFFF``) starts the count again from 0.

Where a malformed symbol is counted in the same rx_clk cycle as the clear,
the clear wins, and the count reads 0 afterwards without that symbol. The
symbol still sets ``STATUS.FORMAT``, because the event channel is apart
from the counter. A symbol counted in the cycle after the clear is counted.

Resets act on the write as they do on every rx access (Clocks, resets and
modes), which is already the base's behaviour:

- While the rx_clk domain is in reset (``STATUS.RXRST`` is 1), the write
  gets ERROR at once and changes nothing. An ``rx_rst_n`` that comes while
  the write is in flight ends it with ERROR unless it completes within the
  two hclk cycles that the hclk side takes to see the reset, and the count is
  0 after the reset either way.
- An ``hresetn`` alone during the write leaves it performed or not. The rx
  side clears the count only if it executed the command before it saw the
  request fall.

In the RTL the clear is a strobe decoded in the rx side of the AHB slave
(``u_ahb.u_rx``) from the command it executes, combinationally and in the
same way as the COMMIT and VALID writes. It leaves as ``format_clear`` through
``u_ahb`` and the top level to the sequencer (``u_ctl``), whose counter stays
on the free-running rx_clk. The counter's next value is 0 when the strobe is
high and otherwise as in the base. The ID constant on the hclk side changes
in ``ahb_hrdata[1:0]`` only. The change adds no register, no clock gate and
no gate enable.

The RTL, the reference model and the testbench of the base stay as release
1.2 has them. The change is held as patches in ``eco/`` to the RTL, the model
and the testbench, which make applies to a copy of all three in the build
area (target ``metal-sources``). The metal revisions' design description
points into that copy, and its bench runs the base's runs and those that the
change adds.

Floorplan and clocking
----------------------

The physical design notes (Ponokai-UBR physical design) derive the outline,
the channels, the grid and the pins. In short:

- The core is 2679.36 x 1674.54 um (1.60:1) in revision 1.1 (2776 x 1735 um
  in release 1.0), sized from the synthesized area so that the placed cells
  fill 56% of the core less the macros.
- Two macro stacks stand flush with the south edge and with the west and
  east edges. From the south, each holds a bank pair facing an 80 um channel,
  the next pair standing back to back with it and facing the next channel,
  and the scratch (west) or coefficient (east) SRAM facing north. The channels
  hold each pair's register rows at the macro pins, at about 40% density.
- The canyon between the stacks holds the update pipes, the slope and the
  sequencer; the band above them holds the ingress, the probe, the AHB slave,
  the lanes, the tracker and the output buffer.
- Pins: stream in, timing offset, rx_clk and rx_rst_n on the west edge beside
  the band; stream out on the east edge; AHB, irq, hclk, hresetn and the scan
  ports on the north edge; none on the south edge. The pin-order file is a
  hand-off view.
- Signals use Metal2 to Metal5 (Metal1 carries cell pins and rails). The grid
  has Metal1 rails and TopMetal1 straps, 4 um wide, a pair every 100 um,
  which are the block's supply pins; Metal5 stripes cross the SRAMs' Metal4
  supply pins. Nothing is drawn on TopMetal2. The chip feeds the grid where
  its TopMetal2 straps cross the block's, one strap for each net every 100 um,
  running east to west, VDD at 25 um above the block's origin and VSS 50 um
  above VDD.
- The clock trees are built with clusters of at most 8 sinks within 60 um,
  and a trunk on Metal4 and Metal5. The SRAM clock pins join the rx_clk tree
  up to two buffer levels above the leaf net of the registers that take their
  read data, each through a buffer of its own, on the highest net that stays
  within the fan-out limit of 8.

RTL freeze
----------

Release 1.0's RTL was frozen at commit a03104c. Revision 1.1's RTL is frozen
at commit 8698ee8, after the area recovery (Revision 1.1) and the probe
unit's spacing assertion that its review asked for. Trial synthesis of that
RTL counts 104,257 cells, 11,370 of them registers, against 118,209 and
12,033 for release 1.0 (Ponokai-UBR run records, Release 1.1). The layout
built from it has a core of 2679.36 x 1674.54 um and a die of 2684.16 x
1682.10 um. Revision 1.2's RTL is frozen at commit 0c2f4f1, after the power
recovery (Revision 1.2). Its synthesis counts 99,188 cells, 11,377 of them
registers and 39 of them clock gates (36 new); the enable multiplexers that the gates
replaced account for most of the 5,069 cells fewer. Its layout keeps release
1.1's core. Revision 1.3 leaves that RTL as it is, and the metal revisions
take their change as a patch to a copy (Revision 1.3). A later RTL change
needs a reason from a report, a review or a failing test.

Test
----

Full scan. Every flop is a scan flop, the chains are stitched by placement
after a first global placement, 8 chains, none mixing clocks, lengths within
10% for each clock, none ending on a synchronizer's first stage. The SRAMs
are outside the chains. The scan ports stand in the RTL with ``scan_out``
tied low until stitching.

Units
-----

============  ==============================================================
instance      job
============  ==============================================================
u_rst         reset synchronizers, the test-mode bypass, rx reset state into hclk
u_ingress     AXI4-Stream slave, symbol and burst framing, checks, ``s_axis_tready``
u_ctl         burst sequencer, stalls, clock-gate enables, events and counters
u_probe       LS estimates, ``PA``, ``PB``, ``C`` and ``R`` on shared products, the probe average, ``u_bcoef`` use in the probes
u_slope       the vectoring CORDIC (``phi``, ``R``, ``S``), ``toff``, the ramp rotator
u_coef        ``S``, noise and threshold products, the update pipes, ``u_lss`` use
u_ntab        eight node-table banks in four pairs, bank registers, the arbiter
u_lss         LS scratch bank
u_bcoef       coefficient bank with its three users
u_lane        equalize, rotate, output format, slicer and phase error, one a lane
u_track       error sums, error angle, ``theta(n)`` and ``omega(n)``
u_egress      output buffer, credits, AXI4-Stream master
u_ahb         AHB-Lite slave, registers, command and event channels, rx-side registers
============  ==============================================================

Unit interfaces
^^^^^^^^^^^^^^^

The signals between units are declared in the top level. Every unit output
below is driven from a register unless it is called combinational. Cycle
counts are in rx_clk cycles, and "cycle ``t``" is the cycle in which a
signal is high.

Ingress beats (``bt_*``), from u_ingress:

- A forwarded beat is ``bt_valid`` for one cycle, one cycle after its
  handshake, with ``bt_type``, ``bt_idx`` (0 to 239), ``bt_data``,
  ``bt_node`` (the burst's node), ``bt_first_sym`` and ``bt_last_sym`` (payload
  beats of the burst's first and last symbol), ``bt_last`` (the beat that ends
  a forwarded symbol) and ``bt_cut`` (with ``bt_last``, the payload symbol was
  cut short). Probe beats are forwarded only while their symbol is well
  formed, so ``bt_last`` on a probe beat means a good probe.
- ``ev_abort`` is a one-cycle pulse when a burst is aborted, ``ev_format`` a
  one-cycle pulse for every malformed symbol.
- After the good last beat of probe A and of probe B the ingress holds
  ``s_axis_tready`` low until a ``resume`` pulse from u_ctl. It takes the
  resume in the cycle after the pulse (``s_axis_tready`` may be high in that
  cycle).
- While a payload symbol may come, ``s_axis_tready`` also needs
  ``credit_ok`` (registered in u_egress), which the ingress registers into
  ``s_axis_tready``. ``credit_ok`` is high while at most ``EGRESS_DEPTH - 3``
  beats are counted, because up to three more can be accepted before a change
  of the count reaches the handshake.

Sequencer, u_ctl:

- ``resume`` after probe A: in the cycle after ``phi_valid``.
- ``upd_start``: one cycle, in the cycle after ``post_early``. ``resume``
  after probe B: in the cycle after ``upd_done``.
- ``take_set``: a pulse with the first beat of probe A (u_ahb moves the
  applied set into use).
- ``probe_clk_en`` and ``slope_clk_en``: the phase gates' enables, each high
  in the window of its table (Revision 1.2, Phase gates).
- ``upd_clk_en``: high from the cycle after the last beat of probe A until
  two cycles after ``upd_done``. Where the burst ends before its update (an
  abort, or the first beat of a new probe A), it stays high until 16 cycles
  after that cycle instead, so that the probe-B reads and the ``S`` products
  in flight drain (``LAT_PROBE_B + LAT_SLOPE_ROT + 4``). A gate that closed on
  a node-table read in flight would hold that read's request, and a window
  access would then never be served.
- ``lane_clk_en``: high from the resume after the update until
  ``LAT_LANE + 4`` cycles after the cycle that ends the burst's payload: the
  last symbol's ``bt_last``, a cut, an abort, or the first beat of a new
  probe A where the last symbol was never marked.
- Both enables are high while the rx_clk reset is asserted, so that the gated
  flops take their reset values at a clock edge.
- ``ev_burst`` pulses in the cycle after ``upd_done``. ``burst_count`` counts updates,
  ``last_node`` is the node of the last update, ``format_count`` counts
  ``ev_format`` and saturates.
- An abort during probe A or probe B cancels any wait for ``phi_valid`` and
  leaves no update. An abort cannot come between probe B's good last beat and
  the update, because the ingress accepts nothing in that time.

Probe, u_probe:

- Probe A beat ``w`` (``bt``): ``pr_req``, ``pr_we`` and ``pr_addr = w``,
  ``pr_wdata = HA`` word, combinational in the ``bt`` cycle. The estimate
  stream carries ``HA`` for the beat ``LAT_PROBE_A`` cycles after ``bt``
  (``est_type_b = 0``).
- Probe B beat ``w``: a read request in the ``bt`` cycle (combinational);
  ``bc_rdata`` holds ``HA`` three cycles later. The estimate stream carries
  the average ``H`` ``LAT_PROBE_B`` cycles after ``bt`` (``est_type_b = 1``).
- ``c_done`` is high for one cycle, ``LAT_PROBE_A + 1`` cycles after the
  ``bt`` of probe A's last beat, with ``C`` on ``c_i`` and ``c_q``. All three
  are combinational, from the last add of the sum.
- ``ps_valid`` pulses once the sums over probe B are final, with ``r_i``,
  ``r_q`` and ``p_sum = PA + PB`` held until the next probe B ends. Sums
  restart at beat 0 of each probe.

``C`` and ``R`` are formed in u_probe on one set of products: two complex
products a beat (eight real 12 x 12 products), registered, and one pair of
34-bit sums. In the cycle after a probe-A beat the products take ``C``'s pairs
from the estimate stream (``HA(k+1)`` with ``HA(k)`` within the beat and
across the previous beat). In every other cycle they take ``R``'s pairs,
``HB`` with ``HA`` read from ``u_bcoef``. ``PA`` and ``PB`` already share one
set of four squares and one running sum in the same way.

The products of a probe-A beat are summed ``LAT_PROBE_A + 1`` cycles after its
``bt`` and those of a probe-B beat four cycles after, so both uses can meet
only where a probe-A beat comes two cycles after a probe-B beat. Probe B never
comes that soon after probe A, because the ingress holds it until ``phi`` is
known. Probe A comes that soon after probe B only when probe B is cut and the
next burst's probe A starts right after the erroneous beat. Probe A then takes
the products, and the cut probe B, which never reaches ``ps_valid``, loses
them. A good probe B is followed by no probe A until its update has ended, so
its ``R`` is copied to ``r_i`` and ``r_q`` before the sum is used again. The
RTL asserts both.

Slope, u_slope:

- ``phi`` is held from ``phi_valid`` (a pulse at most 12 cycles after the
  last probe-A estimate) until the next burst's ``phi_valid``.
  ``toff_valid`` pulses with ``toff_data = rshift(phi + 8, 4)``.
- ``c_done`` from u_probe issues ``C`` to the vectoring CORDIC in the same
  cycle.
- The derotated stream ``hp_*`` carries ``H1`` exactly ``LAT_SLOPE_ROT``
  cycles after the probe-B estimate of the same beat. The ramp is a running
  value, loaded at ``phi_valid`` and stepped by ``2 phi`` with each probe-B
  estimate. The estimate stream gives a cycle that a probe-A and a probe-B
  estimate both want to probe A, which happens only at the end of a cut probe
  B, so one probe-B beat can be missing there. The ramp then steps twice, as
  the parity of ``est_idx`` shows.
- After both ``ps_valid`` and ``ss_valid``: ``post_valid`` pulses when
  ``r_mag``, ``delta``, ``theta_g``, ``cos_g`` and ``sin_g`` are all valid,
  and ``post_early`` pulses exactly ``CS_LEAD`` cycles before it. All hold
  until the next burst's ``post_valid``.

Update, u_coef (on the gated update clock):

- During probe B it issues a node-table read of word ``w`` of ``bt_node`` so
  that the data meets ``hp`` of beat ``w``, writes ``H1`` to ``u_lss`` word
  ``w``, and accumulates ``S``. ``ss_valid`` pulses at most 2 cycles after
  the last ``hp`` beat, with ``s_i`` and ``s_q`` held.
- ``upd_start``: the pass issues read requests for words 0 to 239 in 240
  consecutive cycles, the first in the cycle after ``upd_start``. It must not
  use ``cos_g`` and ``sin_g`` earlier than ``CS_LEAD`` cycles after its first
  read request, and must have formed the threshold products before its first
  compare (``sigma2`` from ``p_sum`` and ``r_mag``, valid with
  ``post_valid``).
- Writes: ``nt_wr_*`` for node ``upd_node``, with field enables
  ``nt_wr_fen = {prop_odd, cur_odd, g_odd, prop_even, cur_even, g_even}``,
  and ``cf_*`` for ``u_bcoef``, word ``w`` in the same cycle for both.
- ``upd_done`` pulses in the cycle of the last write request.
  ``upd_busy`` is high from the first probe-B beat of a burst until
  ``upd_done`` (or until the burst is aborted), with ``upd_node``, so that a
  window write to the burst's node cannot fall between the probe-B read of
  ``G`` and the update. Held, committed and ``VALID`` are sampled in the
  first cycle of the pass.
  ``commit_taken`` and ``valid_set`` pulse with ``upd_done`` (for
  ``upd_node``). ``sigma2`` holds the last update's value.

Node table, u_ntab:

- ``rd_req`` with ``rd_node`` and ``rd_word`` in cycle ``t`` gives
  ``rd_data`` in cycle ``t + 4`` (held until the next read returns).
- ``wr_req`` with its fields in cycle ``t`` writes at the end of ``t + 1``.
- The window port holds ``win_req`` and its fields until ``win_ack`` (a
  one-cycle pulse, with ``win_rdata`` for a read). The arbiter serves it in
  a cycle where neither ``rd_req`` nor ``wr_req`` uses the target's bank pair.

Banks, u_lss and u_bcoef:

- A request in cycle ``t`` (``req``/``we``) reads with data in ``t + 3``, or
  writes at the end of ``t + 1``. u_bcoef takes ``cf_*`` (write only),
  ``pr_*`` (read or write) and ``pl_*`` (read only, payload beat ``w``), which
  never meet.

Lanes, u_lane (lane ``j`` on its gated clock):

- Payload beat ``w`` arrives as ``bt_valid`` with ``bt_y`` (the lane's
  subcarrier), ``bt_tag`` (``{tlast, tuser[7:0]}`` for the output beat) and
  ``theta`` and ``phi`` of the symbol. ``bc_rdata`` holds its ``W`` and
  ``C1`` three cycles later.
- ``z_valid`` with ``z_data`` and ``z_tag`` comes out exactly ``LAT_LANE``
  cycles after ``bt_valid``; the lanes are identical, so their outputs are
  aligned.
- ``pe_valid`` with ``pe_i``, ``pe_q`` carries the beat's ``Z conj(D)`` (0
  for loading 0), and ``pe_last`` marks the last beat of a symbol.

Tracking, u_track:

- ``theta`` is ``theta(n)`` for the payload symbol whose beats are in
  ``bt``. It is seeded at ``post_valid`` and moves to ``theta(n+1)`` in the
  cycle after the ``bt_last`` beat of symbol ``n``. ``err(n)`` must be ready
  before the last beat of symbol ``n + 1`` reaches ``bt``.

Egress, u_egress:

- Takes ``z_*`` into a buffer of ``EGRESS_DEPTH`` beats and drives
  ``m_axis_*`` from registers. It counts a payload beat from its ``bt_valid``
  until the beat leaves, and keeps ``credit_ok`` for the ingress.

AHB, u_ahb:

- The hclk side, the command channel (four-phase ``req``/``ack`` with held
  command and response), the event channel (``ev_burst``, ``ev_format`` and
  the lost table, which the rx_clk reset leaves pending) and
  the rx-side registers: ``alpha`` and ``thresh`` in use (taken from the
  applied set at ``take_set``), ``node_hold``, ``node_commit`` (cleared by
  ``commit_taken`` for ``upd_node``), ``node_valid`` (set by ``valid_set`` for
  ``upd_node``). Window accesses go to u_ntab through ``win_*``. A write to
  the node under update (a window write, or a COMMIT, HOLD or VALID write
  with its bit) waits for ``upd_busy`` to fall, for at most 640 cycles from
  the cycle in which the command is seen. A command still waiting after
  that is acknowledged with an error response and not executed.
