Sandbar-RXMD specification
==========================

Sandbar-RXMD is the receive mode decoder of one eight-lane chord-signaling
chip-to-chip port. Each lane is a group of four wires that carries three bits
per symbol on an orthogonal Hadamard code at 3.75 GBd. A lane partition
(``rxmd_lane``), hardened once and placed eight times, turns the front end's
samples into 12 decided bits per recovered-clock cycle and moves them into the
core clock. The top (``rxmd_top``) aligns the eight lanes on the far end's
alignment markers, stores 96 data bits and 8 flags per word in a 128-entry
receive buffer and sends them to the link layer as a valid/ready stream at
90 Gb/s. Registers are on APB. Ports and registers are listed in
:doc:`interface`.

Numbers in this document are exact unless marked as estimates. Symbols are
numbered from 0, oldest first, and signed values are two's complement.

Line code
---------

The far end sends three data bits ``b0``, ``b1``, ``b2`` per symbol. With
``B(i) = +1`` for ``bi = 1`` and ``-1`` for ``bi = 0``, the level on wire ``w``
is

.. math::

   x_w = 16 \sum_{i=0}^{2} B(i)\, H_{i+1,w}

where ``H`` is the 4x4 Sylvester Hadamard matrix

====  ====  ====  ====  ====
row   w0    w1    w2    w3
====  ====  ====  ====  ====
0     +1    +1    +1    +1
1     +1    -1    +1    -1
2     +1    +1    -1    -1
3     +1    -1    -1    +1
====  ====  ====  ====  ====

The wire levels are therefore -48, -16, +16 and +48, and their sum is zero.
Row 0 is the common mode and rows 1 to 3 carry modes 0 to 2. A clean
symbol gives each mode the value ``64 B(i)`` after the transform below, so
the nominal reference level is 64.

The front end delivers four samples of the four wires every recovered-clock
cycle, 7 bits each. Sample ``s`` of wire ``w`` is
``fe_sample[(4*s+w)*7 +: 7]``. Sample 0 is the oldest.

A lane word is four symbols. Bit ``3*s+i`` of the 12-bit word is ``bi`` of
symbol ``s``.

Alignment marker
~~~~~~~~~~~~~~~~

Every ``MARKER_PERIOD`` words the far end sends the marker word ``12'h547``
(symbols 7, 0, 5, 2) on all eight lanes at once. The lanes arrive with up to
20 symbols of skew between them. Marker words are data to the stream: they
pass through to ``ll_data`` unchanged.

Lane datapath
-------------

Everything in this section runs on the lane's recovered clock, four samples
wide. The stage numbers below count registers from the sample pin. A value
named in a stage is the content of that stage's register.

======  ==================  ==========================================================
stage   unit                register content
======  ==================  ==========================================================
1       ``rxmd_capture``    the 112 sample bits, taken on the falling edge and again on the rising edge
2       ``rxmd_hadamard``   modes ``m0..m2`` (9 bits) and the common-mode flag, per sample
3       ``rxmd_decouple``   the 24 decoupling products
4       ``rxmd_decouple``   decoupled modes ``u0..u2`` (10 bits)
5       ``rxmd_ffe``        ``u`` delayed by one word, for the pre-cursor tap
6       ``rxmd_ffe``        the FFE products
7       ``rxmd_ffe``        equalized modes ``v0..v2`` (11 bits)
8       ``rxmd_dfe``        speculative compares
9       ``rxmd_dfe``        decisions, error signs, invalid flags
10      ``rxmd_adapt``      LMS votes
11      ``rxmd_adapt``      coefficient accumulators
12      ``rxmd_adapt``      coefficients and DFE thresholds in use
======  ==================  ==========================================================

The front end launches the samples on the rising edge of ``rclk`` at its
pin, and they are valid from 430 ps to 40 ps after the next rising edge.
The lane captures them on the falling edge of its balanced ``rclk`` tree,
about 533 ps plus the insertion delay after the pin's edge, which lies
inside that window with margin on both sides at every insertion delay the
tree can have. A rising-edge register takes them half a cycle later. The
falling-edge register is not a stage of its own: stage 1 is taken on the
same rising edge as a rising-edge capture would be, so the loop keeps its
length. An early clock branch for the capture registers is not used,
because it would break the 80 ps skew limit of the recovered-clock domain.

The adaptation loop runs from the sample pin through stages 1 to 12 and
closes at the multipliers of stages 3 and 6 and the compares of stage 8. It
is 12 registers long, which is the bound. No stage can be added inside it.

Hadamard transform
~~~~~~~~~~~~~~~~~~

For each sample, with ``x0..x3`` the four wire samples sign-extended to 9 bits:

* ``m0 = x0 - x1 + x2 - x3``
* ``m1 = x0 + x1 - x2 - x3``
* ``m2 = x0 - x1 - x2 + x3``
* ``c = x0 + x1 + x2 + x3``

The common-mode flag of the sample is set when ``c > 47`` or ``c < -48``.

Decoupling matrix
~~~~~~~~~~~~~~~~~

The matrix has a unit diagonal and six adaptive terms ``c01, c02, c10, c12,
c20, c21``, 10-bit signed with eight fraction bits. Stage 3 holds the
products ``p_ij = (c_ij * m_j) >>> 8`` (11 bits, ``>>>`` is an arithmetic
shift, so the result is rounded toward minus infinity). Stage 4 holds

``u_i = sat10(m_i + p_ij + p_ik)``

where ``j`` and ``k`` are the other two modes and ``sat10`` saturates to
-512 and 511.

FFE
~~~

Each mode has ``FFE_TAPS`` adaptive taps around a fixed unit main cursor.
Tap 0 is the pre-cursor (``u[n+1]``), tap 1 the third post-cursor
(``u[n-3]``) and tap 2 the fourth (``u[n-4]``). The first and second
post-cursors belong to the DFE. ``FFE_TAPS`` is 1, 2 or 3 and keeps the
lowest-numbered taps. Stage 5 delays ``u`` by one word so that the pre-cursor
of sample 3 (sample 0 of the next word) is at hand. With ``f_it`` the 10-bit
signed tap ``t`` of mode ``i``, stage 6 holds ``q_it[n] = (f_it * u_i[n+o_t])
>>> 8`` (12 bits) with ``o = (+1, -3, -4)``, and stage 7 holds

``v_i[n] = sat11(u_i[n] + sum of q_it[n])``

which saturates to -1024 and 1023. Samples from earlier words come from
stage-5 registers, so the words before the first after release read as zero.

Speculative DFE and slicer
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each mode has two DFE taps ``h_i1`` and ``h_i2`` and a reference level
``r_i``, all 10-bit signed. With ``d[n]`` the decision (+1 or -1) of sample
``n``, the equalized value is

``z_i[n] = v_i[n] - h_i1 d_i[n-1] - h_i2 d_i[n-2]``

For each of the four outcomes ``(a, b)`` of ``(d[n-1], d[n-2])``, with
``T = a h_1 + b h_2`` and the half level ``g = r >>> 1``, stage 12 holds five
12-bit signed thresholds per outcome and mode, and stage 8 holds the five
compares of each sample against them:

* ``D = v >= T``
* ``EP = v >= T + r``
* ``EN = v >= T - r``
* ``GP = v >= T + g``
* ``GN = v >= T - g``

The outcome index is ``2*[d[n-2] > 0] + [d[n-1] > 0]``. In stage 9 the decisions resolve along the
word, from the last two decisions of the previous word: sample 0 selects its
outcome with ``d[-1]`` and ``d[-2]`` (samples 3 and 2 of the previous word),
sample 1 with ``d[0]`` and ``d[-1]``, and so on. The selected compares give

* the decision ``d = D ? +1 : -1``, which is data bit ``bi``
* the error sign ``e = (d > 0 ? EP : EN) ? +1 : -1``, the sign of ``z - d r``
* the dead-zone flag ``!GP & GN``, set when ``-g <= z < g``

Decisions before the first word after release are taken as +1.

Invalid codewords
~~~~~~~~~~~~~~~~~

Every combination of three decisions is one of the eight codewords, so a
symbol maps to no codeword only when it is ambiguous. A symbol is invalid
when any of its three modes is in the dead zone or its common-mode flag is
set. The flag travels with the symbol through the rotation below.

Adaptation
~~~~~~~~~~

All 24 coefficients adapt by sign-sign decision-directed LMS. Stage 10 holds
one vote per coefficient and word, the sum over the word's four symbols of
the products below (each +1 or -1, so the vote lies in -4 to +4):

==================  =====================================  ===========
coefficient         product for symbol ``n``               update
==================  =====================================  ===========
``c_ij``            ``e_i[n] d_j[n]``                      subtract
``f_i0``            ``e_i[n-1] d_i[n]``                    subtract
``f_i1``            ``e_i[n] d_i[n-3]``                    subtract
``f_i2``            ``e_i[n] d_i[n-4]``                    subtract
``h_i1``            ``e_i[n] d_i[n-1]``                    add
``h_i2``            ``e_i[n] d_i[n-2]``                    add
``r_i``             ``e_i[n] d_i[n]``                      add
==================  =====================================  ===========

The pre-cursor vote pairs each decision with the error of the symbol before
it, so it uses the previous word's last error and needs no later symbol.
Stage 11 holds a 16-bit signed accumulator per coefficient, updated as
``acc = sat16(acc +/- (vote << step))`` with ``step`` from ``adapt_cfg``. The
coefficient in use (stage 12) is ``acc[15:6]``. Adaptation of a group stops
when its enable in ``adapt_cfg`` is low or the lane is frozen.

While the recovered-clock domain is in reset, every accumulator loads
``{shadow, 6'b0}`` from the coefficient shadow, and stage 12 follows the
accumulators. The reset lasts at least 12 cycles, so the first word after
release is equalized with the loaded set. The shadow reaches no register of
the recovered clock but the accumulators, so its crossing is a plain load.

Coefficient set
~~~~~~~~~~~~~~~

A set is 32 bytes, byte ``a`` being bits ``[8a +: 8]`` of a 256-bit vector,
or 64-bit word ``a/8`` of the coefficient store. Coefficient ``k`` is bits
``[10k +: 10]``:

========  ==========================================
k         coefficient
========  ==========================================
0 to 5    ``c01, c02, c10, c12, c20, c21``
6 to 14   ``f_it`` at ``6 + 3*i + t``
15 to 20  ``h_i1`` at ``15 + 2*i``, ``h_i2`` at ``16 + 2*i``
21 to 23  ``r_i`` at ``21 + i``
========  ==========================================

Bits 240 to 255 and the slots of absent FFE taps are stored and read back
as written into the store, and the lane ignores them. The default set is all
zero except ``r_i = 64``.

Symbol rotation and the buffer word
-----------------------------------

The lane rotates its symbols by ``sym_rot`` (0 to 3) so that a marker that
starts at symbol ``sym_rot`` of a word leaves as a whole word: output symbol
``j`` is symbol ``sym_rot + j`` of the stream, taken from the previous word
when ``sym_rot + j < 4`` and from the current one otherwise. The four symbol
flags of the rotated word are then ORed into one flag, so a word's flag
covers exactly its own four symbols. The 12 data bits and the flag form one
13-bit buffer word.

``sym_rot`` crosses into the recovered clock as a quasi-static value. The
lane detects a change on its registered copy and toggles a strobe that goes
through ``rxmd_sync``; the recovered-clock side takes the new value on the
toggle. While the recovered-clock domain is in reset it takes ``sym_rot``
every cycle. ``sym_rot`` must be held for 16 core cycles, and until ``rclk``
has had four edges, after a change, and
the first 32 words that the top reads after a change may be rotated either
way.

Elastic buffer
--------------

``rxmd_eb`` is a 16-entry FIFO of 13-bit words with 5-bit pointers. The
write side runs on the recovered clock and writes one word every cycle once
it is enabled. The read side runs on the core clock. Each pointer crosses as
a registered Gray code through a two-stage ``rxmd_sync``.

Write side. The writer is held while its own domain is in reset or while it
sees the read side's drain request. While it is held, its pointer is zero,
its overrun flag is clear and nothing is written. Otherwise a word is
written when the buffer, as the write side sees it, is not full. A word that
meets a full buffer is dropped and sets the sticky overrun flag, which
reaches ``eb_overrun`` through ``rxmd_sync`` and stays set until the next
drain.

Read side. ``eb_pop`` is a read request. A request in core cycle ``t`` is
registered at the boundary, reads the head entry and returns it on
``eb_data`` and ``eb_flag`` with ``eb_valid`` high in cycle ``t + 2``, for one
cycle. ``eb_level`` in cycle ``t`` is the occupancy that the read side sees,
with every request of cycles up to ``t - 2`` taken off. A request that finds
the buffer empty is dropped and returns nothing, so the top must count its
requests in flight: a request in cycle ``t`` returns a word if ``eb_level`` in
cycle ``t`` exceeds the number of requests in cycle ``t - 1``.

While the read side is in a drain, its pointer is zero, requests are
dropped, and ``eb_valid``, ``eb_level`` and ``eb_overrun`` are low.

Drain
~~~~~

A drain empties the buffer and brings both pointers and the overrun flag
back to zero, whether or not the recovered clock runs. ``eb_rd_rst_n`` low
for one core cycle or more requests it, and a core reset starts one. The
read side and the writer complete it by a four-phase handshake. The request
``rd_drain`` is a core-clock register that crosses into the recovered clock
through ``rxmd_sync``, and the acknowledge ``wr_held`` is a recovered-clock
register that crosses back through another ``rxmd_sync``. ``wr_held`` takes
the synchronized request on every recovered-clock edge and is cleared while
the recovered-clock domain is in reset. It therefore rises on the edge that
clears the write pointer and the overrun flag, and falls on the edge of the
first write after the hold. Because it is low while the recovered-clock
domain is in reset, a read side whose ``eb_rd_rst_n`` is released before
that domain stays drained until the domain has left reset and its writer
has acknowledged.

The read side has three states. A core reset puts it in wait.

=========  ==============  ============  ================================================================
state      ``rd_running``  ``rd_drain``  next state
=========  ==============  ============  ================================================================
run        1               0             wait, after a cycle in which the boundary register of
                                         ``eb_rd_rst_n`` is low
wait       0               0             request, after a cycle in which the synchronized acknowledge
                                         is low
request    0               1             run, after a cycle in which the boundary register of
                                         ``eb_rd_rst_n`` is high, the synchronized acknowledge is high,
                                         the synchronized write pointer is zero and the synchronized
                                         overrun flag is low
=========  ==============  ============  ================================================================

The read side is drained in wait and request, and in the cycle in which the
boundary register of ``eb_rd_rst_n`` is low while it is still in run. The
read pointer is never moved to the synchronized write pointer, because that
would change every Gray bit at once and would leave the writer's overrun
flag set.

With both clocks running, a drain goes as follows. Core cycle 0 is the
first cycle in which the boundary register of ``eb_rd_rst_n`` is low.

=====================================  ==================================================================
time                                   event
=====================================  ==================================================================
core cycle 0                           the read side is in run and takes no request
core cycle 1                           wait: pointer, ``eb_level``, ``eb_valid`` and ``eb_overrun`` are
                                       zero, and the acknowledge of the last drain has long fallen
core cycle 2                           request: ``rd_drain`` is high
rclk edges 1 and 2 after it            the request passes the two synchronizer stages, and the writer
                                       still writes on both edges (one more edge if the first stage
                                       resolves late)
rclk edge 3                            the writer is held: pointer zero, overrun clear, ``wr_held`` high,
                                       nothing written
core edges 1 and 2 after it            the acknowledge, the cleared pointer and the cleared overrun flag
                                       pass their synchronizers (one more edge for any of them that
                                       resolves late)
core edge 3                            run, with ``eb_level`` zero, and ``rd_drain`` falls
rclk edges 1 and 2 after it            the release passes the synchronizer and the writer stays held
rclk edge 3                            the first word is written and ``wr_held`` falls
=====================================  ==================================================================

The read side is back in run at most 10 core cycles after core cycle 0,
because the request takes at most 4.3 ns (four recovered-clock edges) to
hold the writer and the acknowledge at most four core edges to come back. The words that the writer
wrote between core cycle 0 and its hold are never read, because the hold
moves the write pointer back to zero before the read side leaves its drain.

The handshake stays correct at every point where it can be interrupted:

* A request that comes while the synchronized acknowledge of the last drain
  is still high (a drain right after a release, or two drains a few cycles
  apart) waits, because that writer may be about to leave its hold and
  write. Only an acknowledge that has been seen low and then high belongs to
  the new request. The writer cannot see a stale request once it has seen
  the release, because ``rd_drain`` stays low in wait.
* A request that comes while the read side is in request keeps it there,
  and the drain ends with the acknowledge that the writer gives or has
  already given, because the writer is still held.
* If the recovered clock stops before the writer sees the request, the read
  side stays in request, with ``eb_level`` zero and no ``eb_valid``, for as
  long as the clock is stopped. When the clock returns, the writer may write
  up to two words from its synchronizer's old contents before it is held,
  and the hold clears them. The same holds in wait, when the clock stops
  before the acknowledge of the last drain has fallen.
* If the clock stops after the writer is held, the acknowledge is already
  stable, the read side leaves the drain and finds the buffer empty, and the
  writer starts from pointer zero when its clock returns.
* The acknowledge, the write pointer and the overrun flag cross on separate
  synchronizers and may be seen one core cycle apart. The read side waits
  for all three, so it never leaves a drain with a stale pointer or a stale
  overrun, and the aligner never sees an overrun that the drain has cleared.
* The read pointer's jump to zero can be seen by the writer with any mix of
  old and new bits. It is harmless: the writer uses the read pointer only
  while it is not held, and in that time it writes only words that its
  coming hold discards. An overrun that it sets then is cleared by the same
  hold, before the read side can see it.
* A retrain or core reset during a drain puts the writer in reset, which
  holds it and lowers the acknowledge. The read side stays drained until
  the writer, released, acknowledges and ``eb_rd_rst_n`` is high. A lane
  whose recovered clock never runs therefore stays in drain.

Occupancy
~~~~~~~~~

The reader is faster than the writer (1.0 GHz against 937.5 MHz at most
+300 ppm), so the buffer holds only what the top leaves in it. The read side
does not yet see four entries: the word last written, whose pointer is in
the Gray register, and the words whose pointers are in the two synchronizer
stages and the ``eb_level`` register. A running reader leaves up to three
entries that it sees, its two requests in flight and one more, so a lane
holds at most seven entries and its ``eb_level`` reads at most 3. A lane that
is ahead by up to 20 symbols, plus up to three symbols of rotation, is held
back by up to six words. The peak is therefore 13 of 16 entries, with three
to spare, and the ``eb_level`` of such an early lane reads at most 9.

Clocks, resets and crossings
----------------------------

============  ===============  ===========  ======================================
clock         source           period       domain
============  ===============  ===========  ======================================
core_clk      ``core_clk``     1.000 ns     top logic, memories, lane read sides
rclk0..7      ``rclk0..7``     1.066 ns     lane datapath to buffer write side
pclk          ``pclk``         10 ns        APB slave and bridge
scan_clk      ``scan_clk``     10 ns        every flop in shift mode
============  ===============  ===========  ======================================

The recovered clocks are 937.5 MHz nominal and are timed at +300 ppm. All
clocks are asynchronous to each other. ``rxmd_clock_mux`` selects
``scan_clk`` when ``test_mode`` is high: at the top for ``core_clk`` and
``pclk``, and in each lane for ``rclk``.

Resets
~~~~~~

Every flop takes a synchronous reset from its own domain's reset, except the
reset synchronizers themselves and the APB bridge's address, direction and
write data, which hold their value through ``presetn``. A reset synchronizer
(``rxmd_reset_sync``) is cleared at once by its request, without a clock, and
releases through its stages on its own clock. Its asynchronous clear is held
inactive while ``test_mode`` is high, so that shifting through the chains
never clears it.

=====================  ======================  =====================================  ====================
domain                 request                 release                                minimum length
=====================  ======================  =====================================  ====================
core                   ``rst_n`` low           see below                              100 ns of ``rst_n``
pclk                   ``presetn`` low         two pclk stages                        4 pclk cycles
lane recovered clock   ``rclk_rst_req_n`` low  12 rclk stages, then ``rclk_rst_ack``  set by the sequencer
lane buffer read side  ``eb_rd_rst_n`` low     after the writer's acknowledge         1 core cycle
=====================  ======================  =====================================  ====================

Core reset. ``rst_n`` goes through a two-stage synchronizer on ``core_clk``
and then a 40-stage delay line before it clears the core reset synchronizer
(two stages). The core domain therefore enters reset 42 to 43 core cycles
after ``rst_n`` falls. In that time the APB side has seen ``rst_n`` through
its own two-stage synchronizer on pclk and lowered ``apb_pready`` (at most
30 ns), so ``apb_pready`` is never high while the core is in reset. The
release of ``rst_n`` passes the same path without the delay line.

Release order. After the core reset is released, ``rxmd_coef_store`` writes
the default set into all 256 words of the coefficient store. Then
``rxmd_reset_seq`` brings each lane up, all lanes side by side:

1. ``rclk_rst_req_n`` and ``eb_rd_rst_n`` are low from the core reset on.
2. The lane's selected set is loaded into its coefficient shadow.
3. ``rclk_rst_req_n`` is released. The recovered-clock domain leaves reset
   after 12 edges of a running ``rclk``, and its last synchronizer stage comes
   back as ``rclk_rst_ack``.
4. Once ``rclk_rst_ack`` is seen high, ``eb_rd_rst_n`` is released.
5. The read side leaves its drain once the writer has acknowledged it, and
   the writer starts writing once it sees the read side released. It writes
   what the datapath holds, reset contents included: its first write comes
   at the eighth ``rclk`` edge after the domain has left reset at the
   earliest (the sixth when ``eb_rd_rst_n`` is released in the cycle after
   ``rclk_rst_ack`` is seen), and the first word decided from samples
   reaches it at the twelfth, after a partly reset word at the eleventh when
   ``sym_rot`` is not 0, because stage 9 keeps its reset value until eight
   edges have passed. Up to four words of reset contents (data 0xFFF, flag
   clear), six at the lane's own pins, are therefore written first, one
   fewer and then the partly reset word when ``sym_rot`` is not 0. The top
   drops them while it searches.

A lane whose ``rclk`` never runs stays in step 3. A retrain, requested by
register, lowers both requests of its lane alone and repeats steps 2 to 5.

The lane's core side takes its reset from the top's core reset at the
``core_rst_n`` port, through a boundary register like every other input. Its
input boundary registers leave reset with the port itself, one cycle ahead
of the logic behind them, so an input in the first cycle after
``core_rst_n`` rises reaches that logic in the cycle in which it leaves
reset.
Other lanes and their flow of words are not touched. The top drops its
alignment while a lane is down (see below).

A retrain waits for a save of its own lane that already has the freeze
acknowledge, because that save needs only the core clock to finish. It
cancels a save that is still waiting for the acknowledge, before any word is
written. A saved set is therefore either complete or unchanged.

Crossings
~~~~~~~~~

===========================================  =========================================================================
crossing                                     scheme
===========================================  =========================================================================
buffer write and read pointers               5-bit Gray code through ``rxmd_sync``; words qualified by the pointers
``rclk_rst_req_n`` into the recovered clock  reset synchronizer, 12 stages
``rclk_rst_ack`` back to the core            ``rxmd_sync`` on the last reset stage
buffer drain request and acknowledge         four-phase handshake, each level through ``rxmd_sync`` (see Drain)
``sym_rot``                                  quasi-static, taken on a synchronized toggle
coefficient shadow                           static while the recovered-clock domain is in reset
``adapt_cfg`` bits 6 to 0                    quasi-static, taken while the synchronized freeze is high or in reset
freeze and its acknowledge                   ``rxmd_sync`` each way
live coefficients read back                  static while the freeze acknowledge is high
``eb_overrun``                               ``rxmd_sync`` of a sticky flag
APB request and acknowledge                  four-phase handshake, each level through ``rxmd_sync``
``rst_n`` into pclk                          ``rxmd_sync``
===========================================  =========================================================================

Every Gray pointer bit has at most 600 ps from its launch flop to its first
synchronizer flop, and the bits of one bus arrive within 150 ps of each
other.

Top
---

Reset sequencer
~~~~~~~~~~~~~~~

``rxmd_reset_seq`` runs the release order above for each lane. A lane is
*up* from step 4 until its next retrain or core reset. It also lowers
``eb_rd_rst_n`` of all up lanes for one cycle when the aligner asks for a
drain. A lane stays up for the whole of its drain, however long it lasts.

Alignment
~~~~~~~~~

``rxmd_align`` reads the lanes through their elastic buffers. Each up lane
goes through four states of its own:

* Search. Words are read as they come and dropped. The aligner looks for
  the marker at each of the four symbol offsets of the last two words
  (``{previous, current}``). A marker at offset 0 moves the lane to verify.
  A marker at offset ``q`` of 1 to 3 is a candidate and moves the lane to
  confirm.
* Confirm. Words are read and dropped. Exactly ``MARKER_PERIOD`` words
  later the window must show the marker at offset ``q`` again. The lane then
  adds ``q`` to its ``sym_rot`` (modulo 4) and goes to verify, expecting the
  marker word one period on. Otherwise the rotation steps. A marker found at
  offset 0 in the meantime drops the candidate and moves the lane to verify.
* Verify. Words are read and dropped. The lane is locked when the marker
  word comes again at exactly ``MARKER_PERIOD`` words. Otherwise, or when a
  second marker is found at offset 0 before then, the rotation steps.
* Locked. The lane is read in step with the others as below.

A step adds 1 to ``sym_rot`` and returns the lane to search. The far end's
data words never equal the marker word, so at the right rotation the only
find at offset 0 is the marker itself, once a period, and a failed check
means a wrong rotation. Random data holds the marker's four symbols across
two words at offset 1 to 3 about once in 1,365 words, which is why such a
find must repeat one period later before the rotation changes. After every
change of ``sym_rot`` the lane ignores finds for the next 32 words, the
time that the lane may take to apply it. A verify check within those words
that fails (with periods below about 33 words) returns the lane to search
without a step.

From the right rotation, which a lane keeps through drops and drains, the
first marker after the start of the search moves it to verify and it locks
one period later. Alignment then forms on the next marker, within three
periods of the search start at any period. From a wrong rotation at short
periods the first marker is a candidate that is confirmed one period later,
so the lane locks within three periods. At longer periods the search steps
through the rotations, once per failed check, and at most three steps reach
the right one. The table gives estimates from a word-level simulation of
these rules (3,000 starts of eight lanes at random rotations and marker
phases with random data for each period), in periods from the search start
to the aligned marker.

==============  ======  ===============  =======
period (words)  median  99th percentile  largest
==============  ======  ===============  =======
64              3.9     6.8              8.7
1,000           5.5     8.3              9.7
4,095           6.1     8.1              8.8
16,384          4.3     5.8              6.6
65,535          3.2     3.7              4.0
==============  ======  ===============  =======

At long periods a wrong rotation shows a false marker at offset 0 about
once in 4,096 words, and a second one within the period steps it, so each
step takes a small part of a period. Near 4,095 words false finds are rare
enough that most steps wait for a failed check, one period each.

When all eight lanes are up and locked, the aligner deskews: a lane that
requests its marker word is no longer read, and its marker is held until
every lane holds one. The held markers then leave as one aligned word, and
all eight lanes are read together from then on. A hold starts only at a
marker that no lane has passed. While no lane is held, a marker request
does not stop its lane if another lane requested its own marker fewer than
8 places before (its next place is below 8). The lanes lie at most six
words apart (20 symbols of skew and 3 of rotation), and a lane's requests
can lead or trail by one more place, so a lane that has passed the marker
is at place 7 at most. A lane that has yet to reach it is at place 9 at
least, because the shortest period is 16 words.

A hold is bounded at seven words (8 core cycles from the first stopped
lane). A stopped lane gathers words that it can work off only at the
difference of the two clock rates, one word in 16, so a hold that runs out
is not released. It drains every lane, and all eight search again, as on a
drop. So does a lane that goes down or unlocks while lanes are held, an
overrun, and a level of 11 as below. A drain in deskew does not count in
``ALIGN_DROPS``. A recovered clock that stops in deskew therefore costs one
hold at most, and the other lanes are then read and dropped as after any
drain.

Aligned, the aligner reads all eight lanes in the same cycle, and only when
each one has a word to give. It checks every marker: each lane must return
the marker word exactly every ``MARKER_PERIOD`` words, all in the same
aligned word. Alignment is dropped when a marker is missing, a lane reports
an overrun, a lane goes down, a lane's ``eb_level`` reaches 11, or no
aligned read happens for 12 core cycles. The level bound catches a stopped
recovered clock on another lane in time. Aligned, an early lane's
``eb_level`` reads at most 9 (see Occupancy), so the bound lies two above any
level of steady aligned traffic. In the first few cycles after a deskew,
before the requests of the released lanes show in their levels, an early
lane can read one more, 10, and the bound lies one above that. Once the reads stop, the read side does not yet
see the four entries that Occupancy counts, so the buffer holds at most 15
entries when the aligner sees 11, one short of full. The 12-cycle timer
alone would let the early lanes overrun. On a drop the aligner stops writing
the receive buffer, asks the sequencer to drain all lanes and searches again
on all eight. Words already in the receive buffer still leave.

The drain reaches the read sides through the sequencer's and the lane's
boundary registers, so the aligner reads no lane for four cycles from its
drain request, until every lane's cleared ``eb_level`` and ``eb_overrun``
have reached its own registers. It then searches and reads each lane that
has words. A lane whose drain has not ended, such as one whose recovered
clock is stopped, shows an empty buffer and is not read. The other lanes are
read and their words dropped meanwhile, so none of them overruns. Once the
writer of the late lane acknowledges, the lane fills, is searched and locks,
and alignment returns without a retrain. The aligner can ask for the next
drain five cycles after the last one at the earliest.

With all lanes at one far-end rate within 300 ppm of nominal, alignment
holds with 20 symbols of skew between lanes.

Receive buffer and stream
~~~~~~~~~~~~~~~~~~~~~~~~~

``rxmd_rbuf`` stores aligned words in 128 entries of 104 bits, in two
``fakeregfile_128x64`` (low: ``ll_data[63:0]``, high: ``ll_data[95:64]``
and ``ll_flag``, its top 24 bits unused). Lane ``k`` gives
``ll_data[12k +: 12]`` and ``ll_flag[k]``. A prefetch register lets a word
leave in every cycle in which ``ll_ready`` is high. A word that meets a full
buffer is dropped and counted in ``RBUF_DROPS``. Through a stall the buffer
holds 131 words before it drops: the 128 entries, the memory's output stage,
the prefetch register and the output register. The stream carries one word
per recovered-clock cycle, 96 bits at 937.5 MHz or 90 Gb/s. ``ll_valid`` is
low while the core is in reset.

Coefficient store
~~~~~~~~~~~~~~~~~

``rxmd_coef_store`` keeps eight sets per lane in a ``fakeram_256x64`` at word
address ``{lane, set, word}``. After a core reset it writes the default set
into all 256 words, and nothing else reaches the memory until that is done.
It then serves three kinds of request, one at a time, each as a whole:

* a load, which reads the four words of the lane's load set and writes the
  32 bytes into the lane's shadow;
* a save, which freezes the lane's adaptation, waits for ``adapt_frozen``,
  reads the 32 live bytes and writes the four words of the lane's save set,
  then lifts the freeze;
* an APB read or write of one word.

A save counts only an acknowledge that follows its own freeze. When a save
starts while ``adapt_frozen`` is still high but no freeze is sent to the lane,
that acknowledge is left from a freeze that has been lifted. The save then
holds its freeze back until ``adapt_frozen`` has fallen, and only then
freezes the lane and waits for the acknowledge. A lane frozen by its
``LANE_CFG`` bit is sent the freeze throughout, so its acknowledge counts at
once.

When requests meet, loads go first, then saves, then APB accesses, and lanes
in order of number. A request that is being served is finished before the
next starts, so an APB write to a set is entirely before or after a load or
save of that set. The memory is busy with a save only for its four writes.

Elastic-buffer peaks
~~~~~~~~~~~~~~~~~~~~

``rxmd_regs`` keeps the peak buffer level of each lane, read as
``EB_PEAK_LO`` and ``EB_PEAK_HI`` (see :doc:`interface` for the registers
and their requests that meet). It takes the lanes' ``eb_level`` bus, the
same 40 bits that the aligner reads, and ``lane_up`` from the reset
sequencer. Both are core-clock registers. Lane k has a 5-bit register
``eb_peak[5k+4:5k]`` and a 5-bit compare. The clear of a write is decoded in
the decode cycle of the access, like every other register's, and acts in
its execute cycle. The reference model (``EbPeaks`` in
``model/rxmd_model.py``) takes the levels and ``lane_up`` of each core cycle,
and a write that wins over that cycle's update.

The top bench checks the peaks in three runs:

==============  ================================================================
run             peak checks
==============  ================================================================
``align_m300``  After 2,000 aligned words every lane's peak is 1 to 13 and bits
                7:5 of every byte read 0. A burst of three words on lane 2 and
                then on lane 6 raises each peak by 2 at least. A write of
                ``EB_PEAK_LO`` lowers lanes 0 to 3 below their burst level and
                leaves lanes 4 to 7 alone. Eight writes of ``EB_PEAK_HI`` at
                random pclk phases in mid-traffic, each followed by a read,
                never show lane 6's burst level again.
``align_p300``  A read of ``EB_PEAK_LO`` meets ``rst_n`` 0, 16 and 32 core cycles
                into the access. Carried out after the release, it returns 0,
                and the first access after the release (a read of
                ``EB_PEAK_HI``) returns 0 with no error. After each reset the
                peaks are 1 to 13 again.
``workload``    ``presetn`` in mid-traffic lowers no peak. The first access after
                a retrain of lane 3 shows lane 3's peak no lower than before
                the retrain. The largest peak read in the run is printed as the
                figure ``eb_peak_level``.
==============  ================================================================

A write and an update in the same cycle cannot be placed from the pins,
because ``eb_level`` is not a port. The writes in mid-traffic meet updates
at phases that the bench does not know, and the model holds the rule. A
drain is not checked, because the bench cannot request one at the top.

Scan
----

In shift mode (``test_mode`` and ``scan_en`` high) every flop is clocked by
``scan_clk`` through the clock muxes and shifts along a chain from
``scan_in[k]`` to ``scan_out[k]``. A lane has four chains. The top has 16,
each of which passes two lane chains and then some of the top's own flops.
Every flop is a scan flop (``SDFHx1`` or ``SDFLx1``) except the stages of the
reset synchronizers, which the kit cannot replace because it has no scan flop
with an asynchronous clear.

========================================  =====  ==============  ======
reset synchronizer                        level  clock (func)    stages
========================================  =====  ==============  ======
``u_rclk_reset``                          lane   ``rclk``        12
``u_core_reset.u_reset_sync``             top    ``core_clk``    2
``u_pclk_reset``                          top    ``pclk``        2
========================================  =====  ==============  ======

Reset synchronizer segments. A reset synchronizer is a shift register whose
functional input is the constant 1, so it can shift through its own stages.
Only its first stage takes a scan mux: the kit cell ``u_scan_mux``
(``NAND2x1``) drives the first stage's D, with ``scan_en`` on A and the scan
data on B. With ``scan_en`` low its output is 1, as the synchronizer needs,
and with ``scan_en`` high it is the inverted scan data. Every later stage
takes its D from the stage before it in both modes, so the stages form one
segment in stage order. The clear is held off while ``test_mode`` is high,
so shifting and capture never clear a stage. Until the chains are stitched,
B reads the last stage.

Stitching. The chains are stitched by location after global placement. A
segment is one item of its clock's flops: the chain enters it at the mux's B
pin and leaves it from the last stage's QN. Its first stage therefore never
ends a chain and never feeds a lockup latch. Where a chain passes from one
clock tree to another, a lockup latch that is open while the launching clock
is low joins them. Each chain obeys these rules:

* A chain changes clock tree only through a lockup latch.
* No chain ends on the first stage of a synchronizer (``stage1`` of an
  ``rxmd_sync`` or stage 0 of a reset synchronizer).
* A chain passes each reset synchronizer from its scan mux through every
  stage in order and leaves it from the last stage.

The scan flops have only a QN output and the mux inverts, so the data is
inverted along a chain. The shift test derives each chain's parity from the
netlist.

Capture. With ``test_mode`` high and ``scan_en`` low, one ``scan_clk``
pulse at 10 ns loads every flop, reset synchronizer stage, lockup latch and
memory from its own logic. Every path that crosses between clocks in
functional mode is then a path of one clock and is timed for setup and hold,
synchronizer first stages included, because pattern generation expects the
value that timing gives. The capture constraints are those of shift with
``scan_en`` low. Only ports carry exceptions: the functional ports are
bounded to one period, because the tester applies the inputs before the
pulse and strobes the outputs after it. No endpoint is masked for pattern
generation.

The top drives each lane's ``scan_clk`` pin from a copy of the lanes'
``core_clk`` branch without the clock mux's AND gate, so that pin leads the
lane's ``core_clk`` pin by an amount that changes along the band. In the
lane's shift and capture constraints the ``scan_clk`` pin therefore carries
a clock of its own, ``scan_clk_pin``, whose source latency spans -130 to 0 ps
against the ``core_clk`` pin. That is the window that the routed top of run
``make-signoff-8`` delivers over all eight lanes at SS, TT and FF (-127.8 to
-7.4 ps), widened to the next 5 ps. The lane's hold repair works against the
whole window, and the top's clock report fails when a lane's pins fall
outside it.

Verification
------------

Two self-checking testbenches are written from this document:
``tb/rxmd_top_tb.sv`` for ``rxmd_top`` and ``tb/rxmd_lane_tb.sv`` for one
lane. A run is one entry of the bench's ``plusargs`` list in the design's
JSON file (``+run=NAME +seed=N``). The sign-off command runs each on the RTL
and repeats them for coverage, mutants and the gate-level netlists. It
allows twelve runs per bench, so a run often holds several cases in turn.

The top bench drives every lane from its own recovered clock, rate and
phase, with the symbols that the far end sent and the skews 0, 20, 7, 13, 2,
17, 11 and 5 symbols on lanes 0 to 7. Every word that leaves with
``ll_valid`` and ``ll_ready`` is compared with the model's word, and the
first word of an alignment must be the marker word. Runs that drop an
alignment allow a gap in the stream, which in run ``drain`` must start at
the marker word of the new alignment. In every run
``ll_valid`` must be low from 44 core cycles after ``rst_n`` falls until it
rises, and ``apb_pready`` must be low from 30 ns after ``rst_n`` or 10 ns
after ``presetn`` falls until it rises. The top bench does not see
``eb_level``, because a bench may not reach inside the design, so the lane
bench checks the buffer's level and the words it returns.

The lane bench reads the buffer by the top's rule and checks every word
against the far end's symbols, or against the model's words in the vector
runs. In every run, from the third cycle of a read-side reset on,
``eb_valid`` and ``eb_level`` must be low, every ``eb_valid`` must answer
a request of two cycles before, and ``eb_level`` must not exceed 16. Every
request must return a word, except where a reset meets it.

Run ``symrot`` also steps ``rclk`` through four changes of ``sym_rot``, two
in each direction of the rotation strobe. The new rotation must start in the
word of the same edge after each change, and not before the third edge,
because the strobe passes two synchronizer stages. Run ``scan_clock`` resets
the core in test mode, where the reset does not reach the recovered-clock
domain, with the lane frozen and every adaptation enable low. The live
coefficients must be the same after 300 more words.

Resets
~~~~~~

The table gives, for each case that the requirements name, the run that
does it, what the run checks, and its outcome on the RTL of this revision.
A run that misses is listed in ``signoff/pending`` with its figure.

.. list-table::
   :header-rows: 1
   :widths: 16 12 54 18

   * - case
     - run
     - what is done and checked
     - outcome
   * - ``rst_n`` alone, mid-traffic
     - top ``resets``
     - ``rst_n`` low for 100 ns with the stream running. The registers read
       their reset values, and the stream aligns again and 300 words match
       the model.
     - pass
   * - ``presetn`` alone, mid-traffic
     - top ``resets``
     - ``presetn`` low for 4 pclk cycles with the stream running. The stream
       goes on with no gap and no bad word.
     - pass
   * - retrain alone, mid-traffic
     - top ``resets``, ``retrain``
     - A retrain of lane 3 (and of lane 2, and of lane 4 with ``rclk4``
       stopped) with the stream running. The stream aligns again within
       3 us, 300 words match the model and no lane overruns.
     - pass
   * - read side alone, mid-traffic
     - lane ``resets``, ``reset_cycles``
     - ``eb_rd_rst_n`` low for 16 cycles, with the reader stopped two cycles
       before (``resets``) and with requests in flight (``reset_cycles``).
       ``eb_level`` is 0 and no word returns for four cycles after the
       release, and the words then follow the stream. In ``reset_cycles``
       the first of them follows the last word read before the reset, behind
       at most the words that the reset dropped.
     - pass
   * - read side alone, ``rclk`` stopped
     - lane ``drain``, top ``drain``
     - A drain while ``rclk`` is stopped, after an overrun, and twice 16
       cycles apart. The lane must return no word and show ``eb_level`` 0
       and ``eb_overrun`` low after the drain, and read no word twice. At
       the top every word out matches the model, one alignment is dropped
       and alignment returns within three marker periods of the restart
       without a retrain.
     - pass at both levels with the acknowledged drain. Before it, the
       lane run missed (13 stale words and ``eb_level`` 14 after a drain
       with ``rclk`` stopped)
   * - access in the first cycle after ``rst_n``
     - top ``resets``, ``apb_coef``
     - An APB read of ``MARKER_PERIOD`` started in the first pclk cycle
       after ``rst_n`` rises returns its reset value (48 was written
       before). A read of ``SAVE`` right after a reset that met a save
       returns 0.
     - pass
   * - access in the first cycle after ``presetn``
     - top ``resets``, ``reset_transfer``
     - A read of ``ID`` started in the first pclk cycle after the release
       returns the ID with no error. After ``presetn`` in a write, a read
       at once returns the old or the new value.
     - pass
   * - access in the first cycle after a retrain or a read-side reset
     - lane ``reset_cycles``, top ``resets``
     - A request in the first cycle after ``eb_rd_rst_n`` rises, after 16
       low cycles or after one, returns nothing. At the top, ``STATUS``
       read right after ``RETRAIN`` clears shows the lane up.
     - pass
   * - access in the first cycle after ``core_rst_n``
     - lane ``reset_cycles``
     - A shadow write of 32 bytes that starts in the first cycle after
       ``core_rst_n`` rises must load the whole set.
     - pass
   * - each reset at its minimum length
     - top ``resets``, ``reset_transfer``, ``apb_coef``, lane
       ``reset_cycles``
     - ``rst_n`` for 100 ns, ``presetn`` for 4 pclk cycles and
       ``eb_rd_rst_n`` for one core cycle. In the lane, ``eb_rd_rst_n`` is
       low for one cycle at 0 to 3 cycles after a request, after the reader
       has been held for 8 cycles, and with a request in the first cycle
       after it. Counted from the cycle in which its boundary register is
       low, ``eb_level``, ``eb_valid`` and ``eb_overrun`` must be low in
       cycles 1 to 5 and ``eb_level`` must rise again by cycle 20. No word
       that the buffer held may come out, and 20 words must then follow
       the stream. The recovered-clock domain's length is set by the
       sequencer (12 ``rclk`` stages).
     - pass
   * - resets together
     - top ``resets``, lane ``resets``, ``reset_cycles``
     - ``rst_n`` and ``presetn`` together at their minimum lengths, then a
       write in the first access reads back. In the lane, all three resets
       together, and the recovered-clock domain with the read side (a
       retrain) at each of four cycles after a request. The read side is
       also released 20 cycles before the recovered-clock domain, which is
       then released with ``rclk`` stepped. ``eb_level`` must read 0 after
       each of the domain's first three edges and 1, 2 and 3 after the next
       three, because the writer acknowledges on the first edge and the
       release of the drain takes two more.
     - pass
   * - from a random start state
     - top ``align_m300``, ``resets`` (seed 5), lane ``resets``
     - Every flop and memory bit random at time zero, then the first reset:
       ``rst_n`` for 100 ns at the top, all lane resets for 20 cycles in the
       lane. The sign-off gate-level check repeats every run from three
       random starts and from all ones, and ``tests/xprop.sh`` starts the
       top from X.
     - pass
   * - each cycle of an APB request and acknowledge
     - top ``reset_transfer``
     - ``rst_n`` at every core cycle of an APB read, a register write and a
       store write, with a random pclk phase. An access ends either before
       the core reset or after the release, carried out then, and never
       with an error. ``presetn`` at each of the first eight pclk cycles of
       a write.
     - pass
   * - each cycle of a buffer write and read
     - lane ``reset_cycles``, ``dr2``
     - The read-side reset, and a retrain, at 0 to 3 cycles after a request
       at +300 ppm (checks as above). The read side released 1 to 40 cycles
       after the recovered-clock domain at -300 and +300 ppm, with random
       phase: nothing is written during the read reset and ``eb_level`` is
       0 after the release.
     - pass
   * - each cycle of a coefficient load
     - lane ``reset_cycles``
     - The recovered-clock domain released 0 to 3 cycles after the last
       byte of a random set is written into the shadow. The live set read
       back must be the whole written set.
     - pass
   * - coefficient save against a reset
     - top ``apb_coef``
     - A retrain against a save that waits for its acknowledge (cancelled,
       set unchanged) and against one that has it (waits, set complete).
       ``rst_n`` 0 to 12 core cycles after a ``SAVE`` write ends (the core
       enters reset 42 cycles later), and during a save held at its freeze
       request by a stopped ``rclk0``. ``SAVE`` and ``FROZEN`` read 0 after
       the reset and the store holds the default set.
     - pass
   * - each cycle of a freeze and its acknowledge
     - lane ``reset_cycles``
     - A retrain at each of the 12 cycles after a freeze request, and a core
       reset at 0, 3, 6 and 9 cycles. Once the lane is up, the freeze is
       acknowledged again, the live set is the loaded one, and
       ``adapt_frozen`` falls when the freeze is lifted.
     - pass
   * - ``presetn`` during an access that waits in the core
     - top ``reset_transfer``
     - A ``COEF_CMD`` write starts in the first pclk cycle after ``rst_n``
       rises and waits for the default fill. ``presetn`` falls 100 ns later
       for 4 pclk cycles, and the next access starts in the first pclk cycle
       after its release: a read of ``ID`` must return the ID with no error,
       and a write of ``MARKER_PERIOD`` must read back. Then ``rst_n`` and
       ``presetn`` at their minimum lengths during a read or a ``COEF_CMD``
       write, ``presetn`` from 300 ns before to 300 ns after ``rst_n`` (seven
       points), and ``ID`` read in the first access after both releases.
     - see Own runs
   * - a lane in reset from a random start
     - top ``resets``
     - No ``rclk`` edge from power-up to 3 us after the release of ``rst_n``,
       then every ``rclk`` but one until seven lanes are up. ``FROZEN`` must
       read 0 both times and ``STATUS`` no lane up at first. Seed 5 starts
       from random flop state.
     - see Own runs

Not covered: ``presetn`` in each cycle of a read (only of a write), a
retrain in each cycle of a load or save at the top (two points, and each
cycle in the lane), ``rst_n`` in the first 42 cycles of a save with
``rclk0`` running, ``presetn`` at its minimum length from a random start
(the first ``presetn`` lasts 100 ns), and the spacing of two drains at the
top, which the pins do not show.

Alignment
~~~~~~~~~

Lane alignment is tested at 20 symbols of skew between lanes and at both
rate limits. Top runs ``align_m300`` and ``align_p300`` start every lane at
-300 and +300 ppm, the first from a random start state. Each checks 1,500
words against the model, ``STATUS`` (all lanes up, locked and aligned), no
overrun and no dropped alignment or word, and 500 more words. Run
``align_p300`` then runs ``first_align`` with its seed 1 (see Own runs). Lane run ``dr7`` holds back a lane six words as an
early lane is held, at -300 and +300 ppm, and asserts every word once and
in order, no overrun, and a peak ``eb_level`` of at most 13 and at least 6.

Top run ``relock`` (``+run=relock +seed=N``, not in the sign-off list) corrupts symbol 1 of every marker of each lane in turn
for 800 ns while the other lanes stay locked, and then restores it. While
the lane is unlocked, ``STATUS`` must show the other seven lanes locked and
no alignment, and no word may leave. After the lane relocks, the stream must
align again and ``OVERRUN`` must read 0. It passes with seeds 1 to 24.

Run ``marker_stop`` also corrupts two markers of lane 2 in a row, which
drops the alignment and keeps lane 2 searching for two periods. Halfway
through the second, when every other lane is locked again, ``rclk4`` stops
for 1.5 us, so the deskew that starts with the lock of lane 2 never gets the
marker of lane 4. No running lane may overrun (``OVERRUN`` bits other than
4), and the stream must align again within 3 us of the restart. Its step
with lane 5 skewed beyond the hold bound expects no overrun, because a hold
that runs out drains every lane. A burst of 24 words on lane 5 then
overruns that lane for the check of the clear bits of ``OVERRUN``.

Its last step checks that the held markers leave as one aligned word when
the early lanes get their markers back before the last lane stops. Seven
lanes run 20 symbols (five words) ahead of lane 0, and then of lane 1, so
that every lane is an early one once. After a corrupted marker on lane 3 the
lanes search at their rotations, verify on the next marker and lock on the
one after, so the alignment must form on the third marker after the
corrupted one (192 words at period 64), as at the bench's skews. A lane
whose held marker is lost delays it by one period (256 words).

Own runs
~~~~~~~~

Runs that take too long for the sign-off list, and the unit benches, are
listed in ``tests/bench_runs.txt`` and run by ``make bench-runs``
(``tests/bench_runs.sh``). It builds the top bench with Verilator from the
files and timescale of the design's JSON file, runs four at a time and keeps
each log in ``build/bench-runs``. A run passes when its last line, apart
from Verilator's notice of the ``$finish`` that ends it, is ``BENCH PASS``
and its log has no ``BENCH FAIL`` or error. A missing tool,
a failed build or a crash fails the target.

.. list-table::
   :header-rows: 1
   :widths: 18 14 68

   * - run
     - seeds
     - what is driven and checked
   * - top ``relock``
     - 1 to 24
     - As described above. Every seed must pass.
   * - top ``first_align``
     - 1 to 4 (seed 1 also follows sign-off run ``align_p300``)
     - Every lane at -300 ppm on the clean channel, ``ll_ready`` high. The
       first bring-up is from power-up with ``rst_n`` low for 120 ns and
       ``presetn`` for 60 ns, skews of 13, 11, 17, 3, 19, 20, 6 and 0
       symbols and ``rclk`` phases of 1,004, 221, 565, 789, 869, 691, 328
       and 406 ps on lanes 0 to 7. Eight bring-ups by ``rst_n`` follow, each
       with random skews (0 and 20 symbols on two random lanes) and random
       phases. After each, 600 words must match the model, ``STATUS`` must
       read every lane up, locked and aligned, ``OVERRUN`` and
       ``ALIGN_DROPS`` 0, and no ``EB_PEAK`` above 13. The first aligned
       word must leave within four marker periods and 30 ns of the first
       ``STATUS`` read that shows every lane up: the case's data holds the
       marker's symbols only at the markers, so no find is false, the last
       lane locks within three periods from any rotation, and the 30 ns
       cover the deskew hold, the reset words and the output path. The run
       counts the misses and lists them at the end.
   * - top ``long_period``
     - 1 to 5, one period each
     - Aligned at period 64 with skews from 1 to 21 symbols, none a whole
       word, so that every lane needs a rotation. ``MARKER_PERIOD`` is then
       written to N (``+period=N``) and the far end sends the marker every N
       words with random words between them, none equal to the marker. The
       alignment must drop once and return within B periods of the change
       (``+bound=B``), and hold over the next marker, with every word checked
       against the far end, no overrun and ``STATUS`` all set. B is the
       largest lock time of the Alignment table for the nearest period,
       rounded up, plus one period: 10 at 16 and 4,095 words, 11 at 257, 8 at
       32,768 and 5 at 65,535.
   * - unit ``save_after_save``
     - 1 to 4
     - ``rxmd_coef_store`` with one ``rxmd_lane``, as at the top, the lane up
       and adapting every group on random samples. Pairs of saves of the lane,
       the second reaching the store 1 to 6 core cycles after the first has
       ended, four rounds. At the ports, a save may issue a live-byte address
       only after ``adapt_frozen`` has been low since the last freeze was
       lifted and high again, and ``adapt_frozen`` and the freeze must stay
       high while a byte is read.

A second save right after the first cannot be placed at the top's ports. A
``SAVE`` bit written while its save runs is ignored, and the end of a save
shows only through an APB read, so the second request cannot be made to
reach the store within six core cycles of the first one's end. The unit
bench therefore checks the rule at the ports of the two units.

Adaptation groups
~~~~~~~~~~~~~~~~~

On the clean channel every coefficient has a known value, which is that of
the default set (zero, and 64 for the levels). Top run ``fixed`` ends with
two phases on that channel. In each phase every lane loads a set in which
each coefficient of its enabled groups is moved off its clean value in a
random direction, by 16 to 23 steps in the matrix and the FFE and by 14 to
17 in the DFE taps and the levels. These offsets keep every decision right.
The lanes are retrained, adapt with step 4 for 1 us, and are then frozen and
saved. Each adaptive coefficient of an enabled group must end at least half
way back to its clean value. Every other bit of the saved set must read back
as loaded, which covers the disabled groups, the absent FFE taps and bits
240 to 255.

=====  =========================  =====================
phase  even lanes                 odd lanes
=====  =========================  =====================
0      matrix, DFE taps, levels   FFE, levels
1      FFE                        matrix, DFE taps
=====  =========================  =====================

Every lane therefore adapts each group in one phase and holds it in the
other, except the levels, which are held at 64 in phase 1. A level that is
held off its clean value would turn the error sign into the decision and
stop the other groups from converging. With seed 11 the coefficient that
ends farthest from its clean value is at 28% of its first offset in phase 0
and at 35% over both phases. Over seeds 1 to 15 the largest is 43%.

Mutants
~~~~~~~

The mutant check of run ``closure-1`` left four survivors among the 30
mutants drawn over all modules of the top and two among the 20 in control
logic. Each is answered by a test, by a proof, or is listed as open. In
run ``make-signoff-5`` the survivors are mutants 2, 19, 22 and 28 of the 30
(26 caught), and none of the 20 in control logic (sign-off counts one of
those as proved equivalent). Run ``top-mutants-2`` repeats the check with
the level probe and the ``test_mode`` assertion below.

.. list-table::
   :header-rows: 1
   :widths: 8 40 52

   * - mutant
     - change
     - answer
   * - 98, 104
     - The accumulator of ``h_22`` (coefficient 20) or of ``h_01``
       (coefficient 15) in lane 1 never updates.
     - Top run ``fixed`` fails, because the coefficient stays at its
       offset in the adaptation phases.
   * - 19
     - The low receive-buffer memory (``u_rbuf_lo``) is written on the
       falling edge of the core clock.
     - Proved equivalent by ``tests/rbuf_write_edge/run.sh``.
   * - 22
     - The clock gate of lane 5's adaptation is forced open in functional
       mode.
     - Proved equivalent within ``rxmd_adapt`` under a reset condition by
       ``tests/adapt_gate_open/run.sh``. At the top the bench asserts the
       part of the condition that it drives (``test_mode``), and the
       sequencer's part is not proved, so the mutant stays open there.
   * - 28
     - ``adapting_before`` takes the inverse of ``adapting`` in lane 0.
     - Top run ``invalid`` fails in the level probe: the flag of lane 0
       moves after the frozen levels have settled.
   * - 2
     - Lane 4's lock is ignored in the aligner's move from acquire to
       deskew.
     - Open. Deskew can start in the cycle in which lane 4's lock is
       registered, one cycle early, which the alignment rules allow and no
       port shows.

The receive-buffer proof compares ``rxmd_rbuf`` with a copy whose
``u_rbuf_lo`` is written on the falling edge. Both start with every register
at zero and the same memory contents, and the word, valid and flag from the
aligner change only with a rising edge, as they leave registers on that edge.
Under these conditions k-induction proves that ``ll_valid``, ``ll_data``,
``ll_flag`` and ``drop`` of the two copies are equal at every step, for
every sequence of the other inputs. The proof holds because the buffer never
reads the entry that it writes in the same cycle. It runs as 13 proofs of
eight bits of ``{ll_flag, ll_data}`` each, so that each keeps only its own
memory columns. ``run.sh address`` proves instead a copy whose low memory
takes bit 0 of the write address inverted, and fails.

The adaptation proof compares ``rxmd_adapt`` (one FFE tap, as in the lane)
with a copy whose clock gate takes the inverted test enable. The reset must
be low at the first two rising edges, and every later reset must last two
edges at least with the shadow unchanged over its last two. Under this
condition k-induction proves that ``matrix``, ``taps``, ``thresholds`` and
``live`` of the two copies are equal from the third rising edge on, for
every sequence of the other inputs, ``scan_en`` included. Without the
condition the copies differ, because a gate that stays closed after reset
keeps stage 12 on the shadow of the edge before the last. A bounded check
without it finds them different five steps from the start. The top meets the
condition in functional mode, because the sequencer releases a lane's
request only after its load and the recovered-clock domain then stays in
reset for 12 edges. This step is not proved. It does not hold in test mode
when ``test_mode`` rises during a load. ``run.sh before`` proves the change
of mutant 28 with the same script and fails, and a bounded check of that
change finds stage 12 of the two copies different nine steps from the
start.

The bench may not reach inside the design, so each answer below rests on
what the ports show.

Level probe. Mutant 28 keeps stage 12 on the set from before the last
update for one more recovered-clock cycle after adaptation stops. The freeze
crosses a synchronizer, so the bench cannot place that cycle, and the probe
makes every cycle show instead. Top run ``invalid`` ends with three freezes
of every lane on a channel built for it. Each lane is retrained with the
default set and ``adapt_cfg`` 0x47 (levels alone, step 7) and adapts for
150 words, and then all eight are frozen. The samples of each
recovered-clock word (edge ``e`` of the lane's clock) have the mode
amplitudes below, with the signs of the clean case's symbols and a common
mode of at most 3 that makes every wire a whole number.

=============  =================  =================  ===========
word           mode 0             mode 1             mode 2
=============  =================  =================  ===========
``e`` even     70, 70, 70, 33     70, 48, 48, 33     80, 80, 48, 49
``e`` odd      70, 48, 48, 33     70, 70, 70, 33     80, 80, 48, 49
=============  =================  =================  ===========

For any level between 48 and 70 a word votes one step (4) up for the mode
with three samples above it and one step down for the other, and mode 2
votes zero. The levels of modes 0 and 1 therefore alternate word by word
between two values, 60 and 64 or 64 and 68 from the start at 64, in
opposite phase, whatever the loop delay. Sample 3 carries 33 on both modes.
It lies in the dead zone only with a level of 68, and it is the only sample
that can be flagged, so the flag of every lane word (which covers sample 3
of exactly one recovered-clock word at any rotation) shows which level
decided it. On every lane the bench asserts that the flags alternate word
by word while the levels adapt, that they stop alternating after the freeze,
and that once two of them are equal they do not change again. In the design
the first repeat is the last value. With mutant 28 the stale cycle repeats
the value before it, and the flag changes once more. Made by hand in lane 0,
it fails run ``invalid`` at the first freeze (``lane 0: probe flag moved to 0
after the frozen levels had settled (word 134 of the phase)``), and every
other run passes.

Reset condition of mutant 22. The adaptation proof holds at the top when
every reset of a lane's recovered-clock domain lasts two edges at least
with the shadow unchanged over its last two. In functional mode the release
order gives this, and neither the reset nor the shadow reaches a port. The
condition fails when ``test_mode`` rises during a load. The bench therefore
asserts in every run that ``test_mode`` rises only after a bring-up has
ended: ``RETRAIN`` must have read 0 and then ``STATUS`` every lane up and the
store ready, both after the last edge of ``rst_n`` and the last write of a
``RETRAIN`` bit. A copy of run ``retrain`` that raises ``test_mode`` right
after the retrain request of lane 0 fails this assertion. The sequencer's
part (the request released only after the load, then 12 edges) is still
read in the RTL and not proved.

Mutant 2. The aligner enters deskew while lane 4 is not locked, and returns
to acquire in the next cycle. No lane is stopped in the cycle of entry, so
the two states read the lanes alike. When lane 4 locks last, deskew can
therefore start in the cycle in which its lock is registered, one cycle
early. Every lane is locked in that cycle, as the alignment rules require,
and a marker requested then belongs to a marker that lane 4 has already
passed, so the alignment forms on the same marker as in the design. At most
the time of the first aligned word moves by a few cycles, which the
specification leaves open. The rule is asserted as the ports show it: no
alignment forms and no word leaves while one lane cannot lock, on lane 4 in
run ``marker_stop`` and on every lane in run ``relock``. Every run of the
sign-off list and run ``relock`` with seed 12 pass with mutant 2 made by
hand.

In run ``top-mutants-1`` (``signoff run`` with the bench, coverage and
mutant checks, before the level probe) the mutant check catches 26 of the 30
mutants drawn over all modules and all 20 in control logic. Mutants 98 and
104 are caught by run ``fixed``, and 2, 19, 22 and 28 survive as above. The
twelve runs of the top bench take 18.7 s of simulation together, of which
run ``fixed`` takes 4.4 s.

Run ``top-mutants-2`` (``signoff run signoff/rxmd_top.toml --only mutants``,
664 s with 4 cores) is the first with the level probe and the ``test_mode``
assertion. It draws the same mutants.

==========  ==============  ==========================  =====================================
draw        caught          survivors                   caught by
==========  ==============  ==========================  =====================================
all         27 of 30 (90%)  2, 19, 22                   28 by run ``invalid``
control     20 of 20        none (105 proved            98 and 104 by run ``fixed``
                            equivalent by sign-off)
==========  ==============  ==========================  =====================================

In run ``top-bench-2`` (``signoff run`` with the lock, design and bench
checks) every run passes, and the twelve runs take 21.6 s of simulation
together.

The repaired aligner draws other mutants. In run ``make-signoff-9`` the
check catches 26 of 30 over all modules and 20 of 20 in control logic. The
survivors are 19 and 22 as above, 25 and 26. Mutant 25 is the change of
mutant 2 at its place in the repaired aligner (lane 4's lock ignored in the
move from acquire to deskew), and the answer of mutant 2 stands for it.
Mutant 26 inverts lane 2's stopped bit where deskew keeps a returned
marker, so a lane that stops and gets its marker back before the last lane
stops loses its held marker, and the alignment forms one period later. At
the bench's skews lane 2 stops within four words of the last lane, its
marker comes back after the deskew has ended, and the mutant changes
nothing. The last step of run ``marker_stop`` (see Alignment) puts seven
lanes five words ahead of the eighth. Made by hand in ``rxmd_align``, the
mutant fails that step with the alignment 256 words after the corrupted
marker, against 192, with seeds 1, 2, 3 and 12; without it, the twelve runs
of the sign-off list pass, and ``marker_stop`` with seeds 1 to 24. In run
``make-signoff-11``, the first with that step, the mutant check catches
27 of 30 over all modules (26 by ``marker_stop``) and 20 of 20 in control
logic, and the survivors are 19, 22 and 25.

Size and floorplan
------------------

``FFE_TAPS`` is 1 in ``rxmd_lane``: the pre-cursor tap alone. With two taps
the first synthesis gave 61,268 cells per lane, and with one tap 50,641, so
one tap comes nearest the planned 22,000 cells. Each multiplier takes 600 to
800 cells in this kit, twice the plan's figure, so the planned size is
corrected to about 50,000 cells per lane and 415,000 for the design. Each
size follows from the synthesized cell area:

* The lane core holds its cells at 58% utilization with the aspect of the
  plan (about 1:2.1). With 6,030 um2 of cells this gives a die of
  72.576 x 152.55 um.
* The top die is one row of four lanes 4 um apart, the centre column and
  four more lanes, over a 2.16 um strip of port buffers and under a 12 um
  routing band, which gives about 655 x 167 um (3.9:1) with this lane.
* The centre column is 50 um wide, set by the 40 um PLL keep-out and the
  memory stack. The top's own cells need only about 37 um at 52%, so the
  column runs at about 35%.

The lane and top physical design notes give the derivation of every
coordinate.
