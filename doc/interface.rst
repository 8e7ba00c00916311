Ponokai-UBR interface
=====================

The receiver has a stream input from the FFT front end on the west edge, a
stream output to the demapper on the east edge, a timing-offset word back to
the FFT front end, and an AHB-Lite slave on the north edge. Everything here
is what a testbench or a driver can see. Arithmetic and the burst sequence are
in the specification (Ponokai-UBR specification, Function).

Ports
-----

=====================  ====  =====  ======  ===============================================
port                   dir   width  clock   function
=====================  ====  =====  ======  ===============================================
rx_clk                 in    1              stream clock, 117.5 MHz
rx_rst_n               in    1              rx_clk domain reset, active low, asynchronous
s_axis_tvalid          in    1      rx_clk  input beat valid
s_axis_tready          out   1      rx_clk  input beat accepted when both are high
s_axis_tdata           in    48     rx_clk  two subcarriers, 12-bit I and Q each
s_axis_tuser           in    8      rx_clk  node, symbol type, last symbol
s_axis_tlast           in    1      rx_clk  last beat of a symbol
toff_valid             out   1      rx_clk  timing offset valid, one cycle a burst
toff_data              out   16     rx_clk  timing offset, 1/128 sample
m_axis_tvalid          out   1      rx_clk  output beat valid
m_axis_tready          in    1      rx_clk  output beat accepted when both are high
m_axis_tdata           out   64     rx_clk  two equalized subcarriers with loading
m_axis_tuser           out   8      rx_clk  node, first and last symbol, cut short
m_axis_tlast           out   1      rx_clk  last beat of a symbol
hclk                   in    1              register clock, 50 MHz
hresetn                in    1              hclk domain reset, active low, asynchronous
ahb_hsel               in    1      hclk    AHB-Lite slave select
ahb_haddr              in    16     hclk    byte address
ahb_htrans             in    2      hclk    transfer type
ahb_hwrite             in    1      hclk    write
ahb_hsize              in    3      hclk    transfer size
ahb_hburst             in    3      hclk    burst type (not used)
ahb_hprot              in    4      hclk    protection (not used)
ahb_hwdata             in    32     hclk    write data
ahb_hready             in    1      hclk    previous transfer complete
ahb_hreadyout          out   1      hclk    this slave's transfer complete
ahb_hrdata             out   32     hclk    read data
ahb_hresp              out   1      hclk    1 for ERROR
irq                    out   1      hclk    interrupt, active high, level
scan_en                in    1      test    scan shift enable
test_mode              in    1      test    test mode, resets from the ports
scan_in                in    8      test    scan chain inputs
scan_out               out   8      test    scan chain outputs
=====================  ====  =====  ======  ===============================================

Streams
-------

Input beats follow the burst format of the specification (Ponokai-UBR
specification, Burst format). ``s_axis_tready`` is low while the receiver is
in reset, for up to 16 cycles after the last beat of probe A, from the last
beat of probe B until the update pass has written its last coefficient, and
whenever the output buffer could not take the payload beats already in
flight. Dropped beats of a malformed burst are accepted at full rate.

Each output beat carries two subcarriers of a payload symbol, lane 0 in bits
31:0 and lane 1 in bits 63:32.

=========  =====================================================
bits       content of one 32-bit half
=========  =====================================================
13:0       equalized I, a probe-amplitude point at 1024
27:14      equalized Q
31:28      current loading as stored, 0 to 15 (11 to 15 are sliced as 10)
=========  =====================================================

=========  =====================================================
bit        ``m_axis_tuser``
=========  =====================================================
3:0        node
4          first payload symbol of the burst
5          last symbol of the burst (``s_axis_tuser[6]`` of that symbol)
6          symbol cut short by an input error (with ``m_axis_tlast``)
7          0
=========  =====================================================

``m_axis_tlast`` is high on beat 239 of every payload symbol, and on the beat
that ends a symbol cut short. On that cut beat, bits 3:0 and 5 of
``m_axis_tuser`` are those of the symbol's first beat. Output beats keep the
input order. With a sink that keeps ``m_axis_tready`` high, a payload beat
is offered 18 rx_clk cycles after its input handshake. The output holds
``m_axis_tvalid`` and its data until ``m_axis_tready`` is high.

``toff_data`` is the timing offset of the burst in units of 1/128 sample,
positive when the FFT window starts late. ``toff_valid`` is high for one
cycle once probe A of a burst has been checked and measured, 14 rx_clk
cycles after the handshake of probe A's last beat. The offset belongs
to the node of the burst whose probe A it measured, and the FFT front end
applies it from that node's next burst, moving its window by the offset
rounded to whole samples.

AHB-Lite slave
--------------

Transfers are taken when ``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]``
are high. Every read returns the whole 32-bit word at ``haddr[15:2]``
whatever its size. Every write must be 32 bits wide (``hsize = 2``). A
narrower write gets an ERROR response and changes nothing. An ERROR response
takes two cycles, as AHB-Lite defines it. For a narrower write and for
window words 240 to 255 it comes at once, with no wait state before its two
cycles. ``ahb_hburst`` and ``ahb_hprot`` are not used.

Registers on the hclk side answer with no wait state. Accesses marked rx in
the table pass through the command channel to the rx_clk side and answer with
wait states. At the rated clocks a register access takes 4 to 7 of them and a
window access 5 to 11. The longest of these is a window access that directly
follows another rx access, so that it first waits for that access's
acknowledge to fall, and then waits up to four rx_clk cycles for a bank cycle
that the update pass or the probe-B reads leave free. A write that meets an
update pass waits for it, as the table below says, and the rx_clk side gives
such a write at most 640 rx_clk cycles from the cycle in which it sees the
command. A write that is still waiting then ends with ERROR and changes
nothing, and software issues it again. With a source that does not pause
within probe B, probe B and the 279-cycle pass take 519 rx_clk cycles, so
these writes complete with OKAY, after about 225 hclk cycles at most.

Every access ends after at most 281 wait states at the rated clocks, the
most being a waiting window write that is let through in the last cycle of
its limit. For other periods ``T_rx`` of rx_clk and ``T_h`` of hclk the bound is
``5 + 650 T_rx / T_h``, rounded down.

While the rx_clk domain is in reset (``STATUS.RXRST`` is 1), every rx access
gets an ERROR response at once and changes nothing. Unmapped register
addresses read 0 and ignore writes.

Register map
^^^^^^^^^^^^

=================  ===============  ======  ====  ============  ===========================================
offset             name             access  side  reset         content
=================  ===============  ======  ====  ============  ===========================================
0x0000             ID               RO      hclk  see below     block identifier, by revision
0x0004             CTRL             WO      rx                  bit 0 APPLY: hand ALPHA and THRESH to rx_clk, reads 0
0x0008             STATUS           R/W1C   hclk  0             bit 0 BURST, bit 1 FORMAT, bit 2 LOST, bit 3 RXRST (RO)
0x000C             IRQ_ENABLE       RW      hclk  0             bits 2:0 enable STATUS bits 2:0 onto irq
0x0010             ALPHA            RW      hclk  64            smoothing weight, 9 bits, in 1/256
0x0014             COMMIT           R/W1S   rx    0             loading commit, a bit for each node
0x0018             HOLD             RW      rx    0             proposal hold, a bit for each node
0x001C             VALID            R/W1C   rx    0             stored channel valid, a bit for each node
0x0020             LAST_BURST       RO      rx    0             bits 3:0 node of the last update, 31:16 update count
0x0024             LAST_TOFF        RO      rx    0             bits 15:0 ``toff_data`` of the last burst
0x0028             LAST_SIGMA2      RO      rx    0             bits 23:0 ``sigma2`` of the last update
0x002C             FORMAT_COUNT     RO/WC   rx    0             bits 15:0 malformed symbols, saturating
0x0040 to 0x0064   THRESH1..10      RW      hclk  see below     bits 15:0 SNR threshold for loading b, in 1/4
0x8000 to 0xFFFC   node table       RW      rx                  node ``haddr[14:11]``, word ``haddr[10:3]``, half ``haddr[2]``
=================  ===============  ======  ====  ============  ===========================================

Bits outside the fields in the table read 0 and ignore writes.

The revisions differ in two registers. ``FORMAT_COUNT`` ignores writes in
the base and the ECO revision, and a write of any value clears it in the
metal revisions (Ponokai-UBR specification, Revision 1.3).

=====================  ============  ==========================
revision               ID            FORMAT_COUNT write
=====================  ============  ==========================
base, ECO              0x55425201    ignored
metal base, metal ECO  0x55425202    clears the count
=====================  ============  ==========================

THRESH(b) is at ``0x40 + 4 (b - 1)``. Its reset values are 45, 90, 179, 357,
711, 1419, 2832, 5650, 11274 and 22494 (about 7.5 dB plus 3 dB a bit).

- ``STATUS.BURST`` is set when an update pass completes and
  ``STATUS.FORMAT`` when a malformed symbol is seen. Either is set at most
  240 ns (7 rx_clk and 9 hclk cycles) after the rx_clk edge that ends the
  pass's last write request or takes the malformed beat, because an event
  may have to wait for the one ahead of it to cross to hclk.
- ``STATUS.RXRST`` is 1 while the rx_clk domain is in reset. Its synchronizer
  on hclk has no reset, so it reads 0 after ``hresetn`` alone. ``STATUS.LOST``
  (the node table is lost) is set in every hclk cycle in which
  ``STATUS.RXRST`` is 1, and once more when the rx_clk domain leaves its
  reset. It is therefore set after every ``rx_rst_n`` and after power-up,
  whatever ``hresetn`` did meanwhile, and never by ``hresetn`` alone.
- ``irq`` is high when any of ``STATUS[2:0]`` is set with its ``IRQ_ENABLE``
  bit. It comes from a register and changes in the hclk edge that changes
  those bits.
- ALPHA and THRESH are a shadow set on the hclk side. Writing CTRL.APPLY
  copies the whole set to the rx_clk side, and the next probe A to start
  takes it, so a burst never uses half a set. ALPHA values above 256 act as
  256.
- A node-table window half holds ``G.I`` (11:0), ``G.Q`` (23:12), the current
  loading (27:24) and the proposed loading (31:28) of subcarrier
  ``16 + 2 word + half``. A window write writes all 32 bits. Words 240 to 255
  get ERROR and change nothing.

Requests that meet
------------------

Where two requests can meet on one address or resource, the outcome is as
follows.

=====================================================  ==============================================================
case                                                   outcome
=====================================================  ==============================================================
window write to the node of the burst in progress      waits from the burst's first probe-B beat until the pass has
                                                       written its last word (or the burst is aborted), then writes,
                                                       or ends with ERROR and writes nothing at the wait limit
                                                       (AHB-Lite slave above)
window read of the node under update                   runs at once in a free bank cycle and returns either the old
                                                       or the new word of that subcarrier (the order is free)
window access to another node during an update         runs at once in a free bank cycle
COMMIT, HOLD or VALID write, bit of the burst's node   waits, as a window write does, then takes effect, or ends
                                                       with ERROR and changes nothing at the same limit
COMMIT bit set before an update of that node starts    that update takes it whole: all 240 words use and store the
                                                       proposed loading as current, and the bit clears at its end
COMMIT bit set while an update of that node runs       the write waits for the pass to end, so the next update takes
                                                       it, or gets ERROR at the limit and sets nothing
HOLD bit of a node set when its update starts          the pass writes no proposed loading for any word of that node
APPLY during a burst                                   the set is taken by the next probe A, never within a burst
threshold or ALPHA write between APPLYs                only the shadow changes, the rx_clk side is unchanged
``rx_rst_n`` during a window access                    the access ends with ERROR, the word may or may not be written
STATUS write 1 to clear in the cycle of a new event    the bit stays set (the event wins)
APPLY in the cycle of a probe A's first beat           that probe A takes the older set, the next one the new set
COMMIT or HOLD write just before a pass starts         the pass sees the new value, because it samples in its first
                                                       cycle and such writes wait from probe B on
``hresetn`` during an rx access                        the access may or may not be performed
FORMAT_COUNT clear in the cycle of a malformed symbol  the clear wins where the symbol is counted in the rx_clk cycle
                                                       that executes the write (metal revisions), so the count reads
                                                       0 without that symbol, and ``STATUS.FORMAT`` is set for it
FORMAT_COUNT read right after a clearing write         returns the symbols counted since the clear, 0 when none came
                                                       (metal revisions)
FORMAT_COUNT write during an rx_clk domain reset       ERROR at once and nothing changes, in every revision
``rx_rst_n`` during a FORMAT_COUNT write               ERROR unless the write completes within the two hclk cycles
                                                       that the hclk side takes to see the reset, and the count is
                                                       0 after the reset either way
update of a node and a burst of another node           never overlap, because bursts are processed one at a time
=====================================================  ==============================================================

Software protocol for a loading change: set the node's HOLD bit, read the
proposed loadings through the window, tell the modem, set the node's COMMIT
bit, and clear HOLD. A HOLD write that gets ERROR is issued again. A HOLD
write that completes with OKAY completes only after any running update of
the node has ended, so the proposals read after it are final. The first
burst of the node whose probe B starts after the COMMIT write has completed
is equalized with the committed loading on every subcarrier, and the modem
must switch from that burst on. A burst of the node that reaches probe B
while the write is in flight and before the rx_clk side has executed it
makes the write wait for its pass and is equalized with the old loading.
The rx_clk side executes the write at most 4 hclk cycles before it
completes, and a burst whose probe B starts within that time already takes
the committed loading.

After ``STATUS.LOST``, software waits for ``STATUS.RXRST`` to read 0 and
writes the current loadings of every node that will send again, as whole
window halves. The G fields (bits 23:0) may take any value then, because
``VALID`` is clear for every node after an rx_clk reset. Software then clears
``STATUS.LOST`` and writes CTRL.APPLY again if its set differs from the reset
values, because the rx_clk side has returned to the reset values of ALPHA and
THRESH.