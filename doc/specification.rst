Strawberry-SLC specification
============================

Strawberry-SLC is an adaptive sidelobe and clutter canceller for the beam
back-end of a phased-array incoherent-scatter radar. It takes 32 main and 4
auxiliary beams from the beamformer, finds blocks of 64 samples that hold a
strong echo, adapts four complex weights for each such beam, and subtracts the
weighted auxiliary beams from the buffered block. Every other block passes
unchanged, and every sample leaves after the same fixed latency. The block is
built on IHP SG13G2 and is signed off at the long-life grade at two speed
grades of ``core_clk``, 130 MHz and 115 MHz, on one layout.

This page is the specification that the RTL, the reference model and the
testbench are written from. Port tables and configuration fields are in the
interface description (doc/interface.rst), the floorplan and clocking are
derived in the physical plan (doc/physical.rst), and the review findings are
listed in doc/design_review.rst.

Levels
------

The design has two levels. ``slc_part`` holds eight main beams and is hardened
once and placed four times (``u_part0`` to ``u_part3``) in ``slc_top``. Main
beam ``m`` is handled by partition ``m mod 4`` as its local beam ``m div 4``.

=========================  =======  ==============================================
Unit                       Level    Function
=========================  =======  ==============================================
Link FIFO                  top      16 x 64 bit asynchronous FIFO, ``link_clk`` to
                                    ``core_clk``
Packet decoder             top      Frame lock, frame FIFO, configuration packets
Scheduler                  top      Slot timer, gap frames, output credits
Auxiliary path             top      Auxiliary sample buffer, live and delayed
                                    auxiliary broadcast
Auxiliary covariance       top      Covariance ``R`` of the auxiliary beams, its
                                    average, normalisation and broadcast
Output merge               top      Partition beats into the output FIFO in beam
                                    order
Sample buffer              part     Two 512x32 macros, one block each
Detector                   part     Coherent block sum, noise power, excision flag,
                                    pending bits of the restart of ``avg_r``
Cross-covariance           part     ``r = sum of a x*``, current and averaged, in a
                                    64x64 macro, and the restart bits
Weight engine              part     Four normalised LMS steps per flagged beam,
                                    weights in a 64x64 macro
Canceller                  part     ``y = x - w^H a`` for flagged blocks
Lanes                      part     ``LANES`` pipelined 16x16 signed multipliers
=========================  =======  ==============================================

``LANES`` is 6 or 8 and is set once in ``rtl/slc_params.vh`` for both levels.
Two lanes serve the weight engine and the detector. The other ``LANES - 2``
serve the cross-covariance and the canceller.

Number formats
--------------

A sample is 32 bits: the in-phase part ``I`` in bits 15:0 and the quadrature
part ``Q`` in bits 31:16, both two's complement. A beat is 64 bits and holds
two consecutive samples of one beam: time ``2t`` in bits 31:0 and ``2t+1`` in
bits 63:32.

Every shift written ``>>>`` below is arithmetic and rounds toward minus
infinity. ``sat16(v)`` clamps ``v`` to -32768..32767. No other rounding or
saturation takes place, and the stated widths are wide enough for every input,
so no sum wraps.

Stream format
-------------

The beam stream is a sequence of frames and configuration packets. A frame is
37 beats: a frame header, the beats of auxiliary beams 32 to 35, then the beats
of main beams 0 to 31. A frame therefore carries samples ``2t`` and ``2t+1`` of
every beam. Configuration packets may stand only between frames.

+--------------------+--------------+------------------------------------------------+
| Beat               | Bits         | Contents                                       |
+====================+==============+================================================+
| Frame header       | 63:48        | ``16'hF7A5``                                   |
|                    +--------------+------------------------------------------------+
|                    | 47:32        | Frame number ``n``, counting up by one modulo  |
|                    |              | 65,536                                         |
|                    +--------------+------------------------------------------------+
|                    | 31:0         | Bitwise inverse of bits 63:32                  |
+--------------------+--------------+------------------------------------------------+
| Configuration      | 63:48        | ``16'hC3D2``                                   |
| header             +--------------+------------------------------------------------+
|                    | 47:32        | ``16'h0002``, the payload length               |
|                    +--------------+------------------------------------------------+
|                    | 31:0         | Bitwise inverse of bits 63:32                  |
+--------------------+--------------+------------------------------------------------+
| Payload beat 1     | 31:0         | Beam enables, bit ``m`` for main beam ``m``    |
|                    +--------------+------------------------------------------------+
|                    | 35:32        | Step size ``mu``, 0 to 14, or 15 to bypass     |
|                    |              | the canceller                                  |
|                    +--------------+------------------------------------------------+
|                    | 50:36        | Threshold ``T``, unsigned with 8 fraction bits |
|                    +--------------+------------------------------------------------+
|                    | 63:51        | Ignored                                        |
+--------------------+--------------+------------------------------------------------+
| Payload beat 2     | 29:0         | Initial noise power ``N0``, unsigned           |
|                    +--------------+------------------------------------------------+
|                    | 63:30        | Ignored                                        |
+--------------------+--------------+------------------------------------------------+

Frame lock
~~~~~~~~~~

Every header value is also a legal sample beat, so the decoder locks only on
two frame headers with consecutive numbers, the second standing exactly where
the first frame ends (36 beats later, plus any whole configuration packets).
A frame header with any other number there is taken as a new first header.
Until then every beat is discarded, configuration packets included, and the
frame that follows the first header is discarded too. Frames are accepted from
the second header on. While the decoder searches for a first header it
recognises only frame headers, so a configuration header there is discarded
as a single beat and its payload beats are searched like any other.

The decoder loses lock when a beat at a header position is neither a valid
frame header nor a valid configuration header, or when a frame header does not
carry the previous number plus one. The frame in progress is then discarded,
and the beat that broke the lock is examined again as a possible first header.
A link reset also drops the lock, the frame in progress and a configuration
packet in progress. A complete packet that has not yet taken effect survives
both a loss of lock and a link reset.

Frame FIFO
~~~~~~~~~~

The decoder writes the 36 sample beats of each accepted frame into a 48-entry
frame FIFO and commits the frame when its last beat is written. A frame that is
discarded part-way is removed from the FIFO. Only committed frames are visible
to the scheduler, so a frame is either taken whole or not at all. The decoder
reads the link FIFO whenever the frame FIFO has a free entry.

Schedule
--------

The core runs in slots of ``SLOT = 96 / LANES`` cycles (16 at 6 lanes, 12 at 8).
A frame is 8 slots and a block is 32 frames, which is 64 samples of every beam.

================================  ===============  ===============
Figure                            6 lanes          8 lanes
================================  ===============  ===============
Slot                              16 cycles        12 cycles
Frame                             128 cycles       96 cycles
Block                             4,096 cycles     3,072 cycles
Output delay ``K`` in frames      12               16
Latency ``(32 + K)`` frames       5,632 cycles     4,608 cycles
Per-beam rate at 130 MHz          2.031 MS/s       2.708 MS/s
Per-beam rate at 115 MHz          1.797 MS/s       2.396 MS/s
Output FIFO                       12 beats         16 beats
================================  ===============  ===============

Slot timer
~~~~~~~~~~

After a core reset the slot timer starts as soon as the first frame has been
committed, and that frame is taken in frame 0. The first ``stat_frame`` pulse
rises on the seventh or eighth ``core_clk`` edge after the ``link_clk`` edge
that accepts the last beat of that frame at ``in_data``. The link FIFO's write
pointer moves one ``link_clk`` period after that edge, and its first
synchronizer stage takes it on the second or third ``core_clk`` edge, by the
phase of the clocks or a late resolving stage. The second stage, the link
FIFO's output, the decoder, the frame FIFO and the scheduler add one edge
each. From then on the slot timer counts slots, frames (0 to 31 within a
block) and blocks without regard to the input, and a link reset does not stop
it. It holds only for the output, as described under output credits.

At the start of slot 0 of each frame the scheduler looks at the frame FIFO. If
a committed frame is there, the frame is taken: slot 0 reads the four
auxiliary beats and the four main beats of beams 0 to 3, and slot ``s`` reads
the main beats of beams ``4s`` to ``4s+3``, one for each partition. If no
committed frame is there, the whole frame is a gap frame. Its samples are zero
in every unit, no beat is read, and the beats that arrive later are kept for the
next frame. Gap frames are counted on ``stat_gap_count``.

A block that contains a gap frame is incomplete. No beam is flagged in an
incomplete block and no noise estimate is updated from it. The covariance
sums take its zero samples like any other, so every slot keeps the same memory
schedule.

Latency
~~~~~~~

A sample that is taken in slot ``s`` of timer frame ``f`` leaves in slot ``s``
of timer frame ``f + 32 + K``. Its beat is written into the output FIFO a
fixed ``D`` cycles after that slot starts, with ``D`` at most 32. Output is
enabled from timer frame ``32 + K`` on. Before that ``out_valid`` stays low.
Only a hold for output credits adds to the latency, and then equally for every
beam.

Output credits
~~~~~~~~~~~~~~

Once output is enabled, a slot starts only when the free entries of the output
FIFO, less the beats still in flight from slots that have started, are at
least four. The FIFO holds ``4 x (ceil(32 / SLOT) + 1)`` beats. A beat is
therefore never dropped, whatever ``out_ready`` does.

Partition processing
--------------------

Partition ``p`` handles local beams ``b = 0..7`` (main beam ``4b + p``). In
slot ``s`` it takes the beat of local beam ``s``. ``x`` below is a main sample
and ``a_k`` the sample of auxiliary beam ``32 + k`` at the same time.

Cross-covariance
~~~~~~~~~~~~~~~~

For each slot and each auxiliary beam ``k``, over the two samples of the beat:

.. code-block:: text

   pr = sum over t of (aI_k(t) * xI(t) + aQ_k(t) * xQ(t))
   pi = sum over t of (aQ_k(t) * xI(t) - aI_k(t) * xQ(t))
   cur_r[b][k] = (frame == 0 ? 0 : cur_r[b][k]) + (pr >>> 7, pi >>> 7)

``cur_r`` holds a real and an imaginary part of 32 bits each. In frame 31, the
beam's last slot of the block, the finished sum is folded into the average with
a step of one half, and the current entry is not written:

.. code-block:: text

   sum = cur_r[b][k] + (pr >>> 7, pi >>> 7)
   avg_r[b][k] = (r_valid[b] and not restart[b]) ? avg_r[b][k] + ((sum - avg_r[b][k]) >>> 1) : sum
   r_valid[b] = 1

The average of a beam restarts from the block's sum, as after reset, when the
block before was complete and the beam was enabled and not flagged in it. That
is the block in which the beam's noise estimate was updated (see Detector), so
the first flagged block of an echo that the auxiliary beams already carried
adapts to a cross-covariance that holds half of the echo or more. Two bits of
each local beam carry the decision:

==============  ==========================================================
Bit             Written
==============  ==========================================================
``pending[b]``  At the detector's decision for beam ``b`` in frame 31, to
                ``enable[b] and complete and not above``, where ``above``
                is the threshold test of the flag
``restart[b]``  At the last fold entry of beam ``b`` (auxiliary beam 3),
                from ``pending[b]``, after that entry has read the old
                value
==============  ==========================================================

The detector decides a beam at offsets 7 to 8 of its slot in frame 31, and the
fold of the same beam writes at offsets 25 to 31 (6 lanes) or 21 to 27 (8
lanes). A bit written at the decision is therefore read by the fold of the
next block only, through ``restart``. ``core_rst_n`` clears both bits, and
``r_valid`` as well, so the first fold after a reset takes the sum.

The half step tracks a changed echo sooner than a quarter step would, and
averages a steady one less deeply.

Auxiliary covariance
~~~~~~~~~~~~~~~~~~~~

The top forms the ten unique entries of ``R`` (``k <= l``) once per frame, in
the same way with ``a_l`` in place of ``x``:

.. code-block:: text

   pr = sum over t of (aI_k(t) * aI_l(t) + aQ_k(t) * aQ_l(t))
   pi = sum over t of (aQ_k(t) * aI_l(t) - aI_k(t) * aQ_l(t))
   cur_R[k][l] = (frame == 0 ? 0 : cur_R[k][l]) + (pr >>> 7, pi >>> 7)

At the end of the block, ``avg_R`` is folded with the same half step as
``avg_r``, ``avg_R + ((sum - avg_R) >>> 1)``, from its sum on the first fold
after reset. It has no restart bits. The trace
``tr`` is the sum of the four real diagonal entries of ``avg_R``. ``e`` is the
position of its leading one (0 when ``tr`` is 0), ``s = max(e - 14, 0)``, and
the normalised entries are ``Rn[k][l] = sat16(avg_R[k][l] >>> s)`` for each
part. The top broadcasts the ten ``Rn`` entries and ``e`` to the partitions
during frame 0 of the next block. For ``k > l`` the partition uses the
conjugate of ``Rn[l][k]``.

Detector
~~~~~~~~

Over the 64 samples of a block the detector forms the coherent sum ``S`` of
each beam, 22 bits for each part. At the end of the block:

.. code-block:: text

   Sn = sat16(S >>> 3)                   each part
   P  = SnI * SnI + SnQ * SnQ            unsigned, at most 2^31
   Nu = n_valid[b] ? N[b] : N0           30 bits
   flag[b] = enable[b] and complete and (P * 256 > T * Nu)

When the block is complete and the beam is enabled but not flagged, the noise
power is updated from ``Ps = min(P, 2^30 - 1)``. The estimate of a disabled beam
is kept as it is, so an echo in a block before the beam is enabled cannot raise
it.

.. code-block:: text

   N[b] = Nu + ((Ps - Nu) >>> 3)
   n_valid[b] = 1

``T``, ``N0`` and the enables are those in force for the block that ended, also
in a bypassed block (Configuration).

At the same decision the detector writes the beam's pending bit, which is set
exactly when the noise estimate is updated:

.. code-block:: text

   pending[b] = enable[b] and complete and (P * 256 <= T * Nu)

The cross-covariance copies it into the beam's restart bit at the beam's last
fold entry, so the average of ``r`` restarts in the next block (see
Cross-covariance). ``core_rst_n`` clears the pending bits.

Weight engine
~~~~~~~~~~~~~

For each flagged beam, in order of local beam number, the engine runs four
steps of ``w = w + 2^-(mu + e) (r - R w)`` in fixed point. Weights are 16-bit
parts with 12 fraction bits. ``W`` starts from the beam's last weights, or from
zero if the beam has never been updated since reset.

.. code-block:: text

   rn_k  = avg_r[b][k] >>> s                                 32 bits each part
   shift = mu + min(e, 14)
   repeat 4 times, all k from the same W:
     Dre_k = (rnre_k << 12) - sum over l of (Rnre_kl * Wre_l - Rnim_kl * Wim_l)
     Dim_k = (rnim_k << 12) - sum over l of (Rnre_kl * Wim_l + Rnim_kl * Wre_l)
     W_k   = (sat16(Wre_k + (Dre_k >>> shift)), sat16(Wim_k + (Dim_k >>> shift)))

The weights of each beam live in one of two banks of the weights macro, and a
bank pointer and a valid bit are kept for each beam. A step sequence reads the
bank that the pointer names and writes the other. The pointer flips and the
valid bit is set when the beam's fourth step has been written, so a beam that
is not flagged in some block keeps its last weights for its next flagged block.

For a block whose ``mu`` is 15 the engine steps no beam, flagged or not. Every
beam keeps its weights, bank pointer and valid bit, and its next flagged block
after the bypass starts from the weights it had before it. A beam that has not
been updated since reset has pointer 0 and valid bit 0, and its bank 0 holds
whatever the SRAM powered up with. It starts from zero, without reading that
bank, and no output of a bypassed block depends on it. Release 2.1 and earlier
take ``mu`` 15 as a step size, with a shift of ``15 + min(e, 14)``.

Both averages fold a bypassed block like any other, so its sums reach the
first update after the bypass. For a single bypassed block ``H``, that update
in block ``H + 1`` reads:

.. code-block:: text

   avg(H + 1) = avg(H - 1) / 4 + sum(H) / 4 + sum(H + 1) / 2

This holds for ``R``, and so for ``e``, and for ``r`` of every beam that was
flagged or disabled in ``H``. A beam that was enabled and not flagged in ``H``
restarts its average of ``r`` from ``sum(H + 1)`` (Cross-covariance). Each fold
rounds down, so the result lies within 1 of the weighted sum.

=======================================  =============================
Block                                    Weight in the first update
=======================================  =============================
The first block after the bypass         1/2
The last bypassed block                  1/4
``j`` blocks before the first update     ``2^-(j + 1)``
=======================================  =============================

A test signal in a bypassed block ``H`` therefore reaches the first weights
after the bypass at a quarter, and the block before it at an eighth. Each
clean block that stays bypassed after ``H`` halves its weight.

Canceller
~~~~~~~~~

The canceller works on the block that ended ``K`` frames earlier, with the
flags, bank pointers and bypass bit of that block, which it captures when it
starts the block and holds to its end. The bypass bit is set when the block's
``mu`` is 15. For each output sample of beam ``b``:

.. code-block:: text

   cre = sum over k of (Wre_k * aI_k + Wim_k * aQ_k)
   cim = sum over k of (Wre_k * aQ_k - Wim_k * aI_k)
   cut = flag[b] and not bypass
   y   = cut ? (sat16(xI - ((cre + 2048) >>> 12)), sat16(xQ - ((cim + 2048) >>> 12))) : x

``a_k`` here is the delayed auxiliary sample of the same time as ``x``, and
``out_excised`` carries ``cut``. A bypassed block therefore leaves exactly as
it came in, with every excision flag low, although the detector may have
flagged its beams. Because the bit is captured with the flags, the block
before a bypass and the block after it are cancelled as usual while the
configuration has already moved on. Release 2.1 and earlier cancel a flagged
block at ``mu`` 15 like any other.

Configuration
-------------

The active configuration (enables, ``mu``, ``T``, ``N0``) changes only at a
block boundary. A configuration packet takes effect at the first block boundary
at which the next frame to be taken stands after the packet in the stream.
Only packets whose last beat has arrived are applied, and a later complete
packet replaces an earlier one that would take effect at the same boundary.
The detector and weight engine use the configuration of the block whose
samples they process, even while their work runs into the next block.

``mu`` 0 to 14 set the step size of the weight engine. ``mu`` 15 bypasses the
canceller for the block: the block leaves exactly as it came in, with every
excision flag low, and the weight engine takes no step for it, so every beam
keeps its weights (Weight engine, Canceller). The detector, the noise
estimates, the pending and restart bits and both covariance averages run as in
any other block, so an enabled beam that is not flagged in a bypassed block
still takes an eighth of its power into its noise estimate. When the bypass
ends, each beam continues from the weights it had before it. The bypass
follows the configuration of the block whose samples are processed, as the
step size does. Release 2.1 and earlier take ``mu`` 15 as a step size.

After a core reset the active configuration is: every beam disabled, ``mu`` 4,
``T`` 16.0 (``15'h1000``) and ``N0`` ``30'h4000``.
Because the decoder discards every packet until it is locked, block 0 after a
core reset always runs with this configuration, and a packet sent during block
0 takes effect at block 1 at the earliest.

Memories
--------

Every macro stands behind a wrapper that ties the BIST inputs low, ``A_DLY``
high and the bit mask to all ones, and registers the read data at the macro.
A read issued in cycle ``c`` returns its data in the register in cycle
``c + 2``. SRAM contents are not cleared by reset.

==================  ===========  ============  =====================================
Memory              Macro        Addresses     Contents
==================  ===========  ============  =====================================
Sample buffer       512x32, 2    beam, sample  One block each, by block parity
Cross-covariance    64x64        0-31, 32-63   ``cur_r`` and ``avg_r``, ``8k + b``
Weights             64x64        bank, beam,   Two banks of 32 weights, 16-bit parts
                                 aux           in bits 31:0
Auxiliary samples   512x32       block, aux,   Two blocks of the four auxiliary beams
                                 sample
Auxiliary cov.      64x64        bank, entry   Two current banks and the average
==================  ===========  ============  =====================================

Port schedule per slot
~~~~~~~~~~~~~~~~~~~~~~

==================  =====================================================  ===========
Macro               Accesses in a slot                                     Free cycles
==================  =====================================================  ===========
Sample buffer       2 writes of the taken beat, 2 reads for the canceller  SLOT - 4
Cross-covariance    4 reads and 4 writes (frame 0: 4 writes; frame 31:     SLOT - 8
                    4 reads of ``cur_r``, 4 of ``avg_r``, 4 writes of
                    ``avg_r``)
Weights             4 canceller reads                                      SLOT - 4
==================  =====================================================  ===========

The weight engine reads ``avg_r`` and reads and writes weights only in the free
cycles of those ports. The slot's own accesses always go first, so the outcome
of a meeting is fixed: the engine waits. A canceller read and a sample-buffer
write can meet on one macro, because block ``n + 2`` is written into the
buffer that block ``n`` is still read from. The read address then runs 20
frames (at 8 lanes 16 frames) ahead of the write address, so every entry is
read before it is written again.

Resets
------

``core_rst_n`` and ``link_rst_n`` are active low, asserted asynchronously and
released through synchronizers in each clock domain.

==============  ==================================================================
Reset           Effect
==============  ==================================================================
``core_rst_n``  Resets the whole core, both sides of the link FIFO and the
                partitions. The slot timer, configuration, estimates, pending
                and restart bits, weights' valid bits and lock are cleared.
                ``in_ready`` and ``out_valid`` are low while it is asserted.
                ``out_valid`` stays low until the first frame after the reset
                reaches the output.
``link_rst_n``  Resets the write side of the link FIFO. Its synchronized copy
                resets the read side and the decoder's lock, frame in progress
                and packet in progress. Committed frames, the timer, the active
                and complete pending configuration, and all estimates are kept,
                so the core runs gap frames until the decoder locks again.
==============  ==================================================================

``in_ready`` is low while either side of the link FIFO is in reset, and
``out_valid`` falls as soon as ``core_rst_n`` is asserted, before the next
``core_clk`` edge. A core reset reaches the partitions' flip-flops two
``core_clk`` edges after it reaches the top's, both when it is asserted and
when it is released. The minimum length of each reset is 8 cycles of the
slower of the two clocks that it reaches, so 80 ns for either reset with both
clocks running.

Release stages
~~~~~~~~~~~~~~

The core reset has one synchronizer (``u_core_reset``), and its output drives
only release stages. A release stage is one register that the synchronized
reset clears asynchronously and that loads a one on every ``core_clk`` edge,
followed by the test-mode multiplexer. A core reset is therefore asserted in
every region at once. Every stage has a depth of one register, and every
region is released on the same edge, one edge after the synchronizer.

========================  ================================================
Stage                     Registers that it resets
========================  ================================================
``u_decoder_reset``       Decoder's hand-over to the core (write and
                          packet strobes)
``u_frame_fifo_reset``    Frame FIFO
``u_config_reset``        Active configuration, valid bits of the pending
                          packets
``u_scheduler_reset``     Slot timer and frame statistics
``u_aux_path_reset``      Auxiliary sample path
``u_aux_cov_reset``       Auxiliary covariance
``u_merge_reset``         Output merge, ``out_valid`` included
``u_spine<b>.u_reset``    Spine bank ``b`` (0 to 3)
``u_part_reset``          Partition reset register, which feeds the
                          partitions' own reset register
========================  ================================================

The read side of the link FIFO and the decoder's lock have their own
synchronizer (``u_read_reset``), which both resets reach, and the write side
has one in the ``link_clk`` domain (``u_link_reset``). Neither has a release
stage. Counted in ``core_clk`` edges after ``core_rst_n`` rises while
``link_rst_n`` stays released, the core registers leave reset as follows:

======================================  ============
Registers                               Edge
======================================  ============
Read side of the link FIFO, lock        2nd
Top region and spine banks              3rd
Partitions                              5th
======================================  ============

The decoder hands nothing to the core registers before it has locked on two
headers, so the read side may leave reset first. The stages add no edge to
the assertion of a reset, so the minimum length above is unchanged.

In ``test_mode`` every reset is taken straight from its pin through a
multiplexer placed after each release stage and after the last reset register
of each level, so shifting a chain never toggles a reset.

Modes
-----

=======  ============================  ==============================
Mode     Pins                          Clocks
=======  ============================  ==============================
func     ``scan_en = 0``,              ``core_clk`` 130 or 115 MHz,
         ``test_mode = 0``             ``link_clk`` 100 MHz
shift    ``scan_en = 1``,              both 25 MHz
         ``test_mode = 1``
=======  ============================  ==============================

Full scan covers every flip-flop. Chains never mix clocks and never end on a
synchronizer's first stage. Clock gates are the kit's gate with a test enable,
driven by ``scan_en``.
