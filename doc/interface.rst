Interface
=========

This is what is seen at the ports and registers of ``rxmd_top`` and of the
lane partition ``rxmd_lane``. The behaviour behind them is in
:doc:`specification`.

Top ports
---------

Every output is driven by a register, except the scan outputs.

==================  =====  ======  =========  =================================================
port                dir    width   clock      meaning
==================  =====  ======  =========  =================================================
``core_clk``        in     1                  core clock, 1.0 GHz, north edge
``rst_n``           in     1       async      core reset, active low, at least 100 ns
``rclk0..7``        in     1                  recovered clock of lane k, south edge
``fe_sample0..7``   in     112     rclk k     four samples of four wires, 7 bits each
``ll_data``         out    96      core_clk   stream word, lane k in bits ``[12k +: 12]``
``ll_flag``         out    8       core_clk   invalid-codeword flag of lane k
``ll_valid``        out    1       core_clk   word is valid
``ll_ready``        in     1       core_clk   link layer takes the word
``pclk``            in     1                  APB clock, 100 MHz, east edge
``presetn``         in     1       async      APB reset, active low, at least 4 pclk cycles
``apb_paddr``       in     12      pclk       byte address, bits 1:0 ignored
``apb_psel``        in     1       pclk
``apb_penable``     in     1       pclk
``apb_pwrite``      in     1       pclk
``apb_pwdata``      in     32      pclk
``apb_prdata``      out    32      pclk
``apb_pready``      out    1       pclk
``apb_pslverr``     out    1       pclk       unmapped address
``scan_clk``        in     1                  shift clock, 100 MHz
``scan_en``         in     1                  shift enable
``test_mode``       in     1                  selects ``scan_clk`` for every flop
``scan_in``         in     16      scan_clk   chain inputs
``scan_out``        out    16      scan_clk   chain outputs
==================  =====  ======  =========  =================================================

Stream
~~~~~~

A word moves in each ``core_clk`` cycle in which ``ll_valid`` and ``ll_ready``
are both high. ``ll_valid`` stays high with the same word until it moves
or the core enters reset, which drops it.
The link layer may hold ``ll_ready`` low for any time. When the receive
buffer is full, new aligned words are dropped and counted in
``RBUF_DROPS``, and words already in the buffer keep their order. No word
leaves while the core is in reset, and none before the lanes are aligned.

APB
~~~

The slave follows AMBA APB with wait states. ``apb_pready`` is driven by a
register and goes high for one cycle to end each transfer. Every access
waits for the core side, so no transfer ends while the core is in reset:
a transfer that meets a core reset waits and is carried out after the
release. A write that had already reached the core before the reset is then
carried out a second time. An access to an address that is not in the table
below ends with ``apb_pslverr`` high, reads zero and writes nothing.

Each access crosses to the core side as a four-phase handshake. The bridge
raises its request with the address, direction and write data, and lowers it
once the acknowledge is seen. The core side raises the acknowledge when the
access is done and returns to idle only after it has seen the request fall.
``presetn`` lowers the request of a transfer in progress. The core side may
still carry that access out, whole, but never answers it. A transfer that
starts in the first pclk cycle after ``presetn`` rises waits until the core
side has finished the cut access, and is then carried out and answered on its
own.

Registers
---------

=======  ================  ======  ============  ===========================================================
offset   name              access  reset         fields
=======  ================  ======  ============  ===========================================================
0x000    ``ID``            RO      0x52584D44    identification
0x008    ``RETRAIN``       W1S     0             bit k starts a retrain of lane k; reads lanes still retraining
0x00C    ``STATUS``        RO      0             [7:0] lane up, [15:8] lane locked, [16] aligned, [17] store ready
0x010    ``MARKER_PERIOD`` RW      64            [15:0] words from one marker to the next, at least 16
0x014    ``OVERRUN``       W1C     0             [7:0] a write met a full elastic buffer in lane k
0x018    ``RBUF_DROPS``    RO/WC   0             aligned words dropped at a full receive buffer, 32 bits, saturating at 0xFFFFFFFF
0x01C    ``ALIGN_DROPS``   RO/WC   0             alignments dropped, 32 bits, saturating at 0xFFFFFFFF
0x020    ``SAVE``          W1S     0             bit k saves lane k's live set; reads saves still running
0x024    ``FROZEN``        RO      0             [7:0] adaptation of lane k is frozen (``adapt_frozen``)
0x028    ``EB_PEAK_LO``    RO/WC   0             [8k+4:8k] peak ``eb_level`` of lane k, k = 0 to 3
0x02C    ``EB_PEAK_HI``    RO/WC   0             [8k+4:8k] peak ``eb_level`` of lane k + 4, k = 0 to 3
0x040    ``INVALID0..7``   RO/WC   0             aligned words of lane k with the flag set, those dropped at a full receive
                                                  buffer included, 32 bits, saturating at 0xFFFFFFFF, at 0x040 + 4k
0x060    ``LANE_CFG0..7``  RW      0x0000007C    [7:0] ``adapt_cfg``, [10:8] load set, [14:12] save set, at 0x060 + 4k
0x080    ``COEF_ADDR``     RW      0             [7:0] coefficient store word ``{lane, set, word}``
0x084    ``COEF_DATA_LO``  RW      0             bits 31:0 of the word to write, or of the word read
0x088    ``COEF_DATA_HI``  RW      0             bits 63:32
0x08C    ``COEF_CMD``      W       0             1 writes ``COEF_DATA`` to the store, 2 reads the store into ``COEF_DATA``
=======  ================  ======  ============  ===========================================================

RO/WC registers clear on any write. A W1S bit that is written while its
request is running is ignored. Unused bits read zero.

``adapt_cfg`` has the fields:

====  ========  =====================================================
bits  name      meaning
====  ========  =====================================================
2:0   step      accumulator step ``vote << step``
3     matrix    adapt the decoupling terms
4     ffe       adapt the FFE taps
5     dfe       adapt the DFE taps
6     level     adapt the reference levels
7     freeze    stop all adaptation; acknowledged in ``FROZEN``
====  ========  =====================================================

Bits 6 to 0 may change only while the lane is up or frozen (``FROZEN`` bit
set). A change while it is up and not frozen takes effect at its next freeze
or retrain.

Requests that meet
~~~~~~~~~~~~~~~~~~

* A ``COEF_CMD`` write ends only when its access to the store is done. It
  waits for the default fill after a core reset, and for any load or save
  being served. A load or save of a set and an APB write to one of its words
  are therefore ordered as a whole, in the order in which the store serves
  them (loads, then saves, then APB).
* A retrain and a save of the same lane: see :doc:`specification`, section
  Resets. A saved set is either complete or unchanged.
* A retrain of a lane while another retrains: each lane runs its own
  sequence and loads one at a time through the store.
* ``SAVE`` and ``RETRAIN`` written in one access cannot happen, as they are
  separate registers. Written in consecutive accesses, the retrain waits for
  a save that already has its freeze acknowledge and cancels one that has
  not.
* ``MARKER_PERIOD`` takes effect at the next search.

Elastic-buffer peaks
~~~~~~~~~~~~~~~~~~~~

A lane's peak is the highest ``eb_level`` that the top has taken from the
lane while the lane was up, since the last write to its register or the last
core reset. A lane is up while its bit of ``STATUS`` [7:0] is set, which is
from the release of its buffer read side (step 4 of the release order in
:doc:`specification`) until its next retrain or core reset. In each core
cycle in which lane k is up and its ``eb_level`` is above its peak, the peak
takes that level at the next edge. A lane that is not up leaves its peak as
it is. A drain does not take a lane down, so the peak holds through it.

A read returns the peaks as they stand in the core cycle in which the access
is decoded. A write clears all four bytes of its register whatever the data,
and leaves the other register alone. Bits 7:5 of each byte read zero.

A core reset clears both registers. ``presetn``, a retrain and a drain do
not.

Requests that meet:

* A write and an update in the same core cycle. The write wins, so the four
  bytes of the written register are zero after that cycle and the update of
  that cycle is dropped for its four lanes. A read after the write therefore
  never shows a level from before it. Because ``eb_level`` moves by at most
  one entry per core cycle, the dropped level is at most one above the next
  level taken, and the peak reads at most one low.
* An access in the first cycle after a core reset. Both registers are zero,
  and no lane is up before the default fill of the coefficient store and
  its own load have finished. A read returns zero, and a write clears
  registers that are already zero.
* An access in the first cycle after a retrain. A lane is not up from the
  start of its retrain until step 4, and its peak is neither cleared nor
  updated in that time. Its buffer has just been drained when it is up
  again, so its ``eb_level`` starts from zero and a read returns the peak from
  before the retrain until the level goes above it. A write clears it as
  at any other time.
* An APB access that meets a core reset. As for every register, the access
  waits and is carried out after the release, when both registers are zero
  and no lane is up yet. A read returns zero. A write that had already
  reached the core before the reset is carried out a second time, and
  clears registers that are already zero.

Lane ports
----------

Every functional port of ``rxmd_lane`` is registered at the lane boundary.
The clocks, ``test_mode``, ``scan_en`` and the scan chain ends are not,
because a register there would itself be shifted and would switch the clock
muxes in the middle of a pattern.

===================  ====  =====  =========  ==========================================================
port                 dir   width  clock      meaning
===================  ====  =====  =========  ==========================================================
``rclk``             in    1                 recovered clock, south edge
``fe_sample``        in    112    rclk       samples, captured at the boundary
``core_clk``         in    1                 core clock from the top's clock mux
``scan_clk``         in    1                 shift clock for the lane's rclk mux
``core_rst_n``       in    1      core_clk   core domain reset, synchronous
``rclk_rst_req_n``   in    1      core_clk   request for the recovered-clock domain reset
``eb_rd_rst_n``      in    1      core_clk   buffer drain request, one low cycle or more
``rclk_rst_ack``     out   1      core_clk   high once the recovered-clock domain has left reset
``eb_overrun``       out   1      core_clk   a write met a full buffer since the last drain
``eb_data``          out   12     core_clk   word read from the buffer
``eb_flag``          out   1      core_clk   invalid flag of that word
``eb_valid``         out   1      core_clk   high for one cycle, two cycles after ``eb_pop``
``eb_level``         out   5      core_clk   occupancy as the read side sees it
``eb_pop``           in    1      core_clk   read request
``sym_rot``          in    2      core_clk   symbol rotation, quasi-static
``coef_addr``        in    5      core_clk   byte of the coefficient set
``coef_we``          in    1      core_clk   write ``coef_wdata`` into the shadow
``coef_wdata``       in    8      core_clk
``coef_rdata``       out   8      core_clk   live byte at ``coef_addr`` of two cycles before
``adapt_cfg``        in    8      core_clk   adaptation controls, see above
``adapt_frozen``     out   1      core_clk   freeze acknowledge, low while the rclk domain is in reset
``test_mode``        in    1
``scan_en``          in    1
``scan_in``          in    4      scan_clk
``scan_out``         out   4      scan_clk
===================  ====  =====  =========  ==========================================================

``coef_rdata`` reads the live coefficients and is valid only while
``adapt_frozen`` is high. Shadow writes are allowed only while the
recovered-clock domain is in reset.
