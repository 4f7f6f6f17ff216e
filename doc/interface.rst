Strawberry-SLC interface
========================

This page lists every port of both levels and every configuration field, with
the timing that a testbench or an integrator needs. The behaviour behind the
ports is given in the specification (doc/specification.rst).

slc_top ports
-------------

==================  ====  =====  =========  ==============================================
Port                Dir   Width  Clock      Function
==================  ====  =====  =========  ==============================================
``core_clk``        in    1                 Core clock, 130 or 115 MHz
``core_rst_n``      in    1      async      Core reset, active low
``link_clk``        in    1                 Link clock, 100 MHz, asynchronous to core
``link_rst_n``      in    1      async      Link reset, active low
``in_valid``        in    1      link_clk   Beat offered. It may fall before the beat is
                                            taken.
``in_ready``        out   1      link_clk   Beat accepted when both are high
``in_data``         in    64     link_clk   Beam stream beat
``out_valid``       out   1      core_clk   Beat offered to the correlator
``out_ready``       in    1      core_clk   Beat taken when both are high
``out_data``        out   64     core_clk   Output beat, two samples of one beam
``out_excised``     out   1      core_clk   The beat's block was flagged and cancelled
``out_first``       out   1      core_clk   The beat is main beam 0 of its frame
``out_gap``         out   1      core_clk   The beat belongs to a gap frame and is zero
``stat_locked``     out   1      core_clk   The decoder is locked to the frame headers
``stat_frame``      out   1      core_clk   One-cycle pulse at the start of every timer
                                            frame
``stat_gap``        out   1      core_clk   With ``stat_frame``: this frame is a gap frame
``stat_gap_count``  out   16     core_clk   Gap frames since core reset, saturating
``scan_en``         in    1                 Scan enable
``test_mode``       in    1                 Test mode: resets from their pins
``scan_in``         in    21                Scan chain inputs
``scan_out``        out   21                Scan chain outputs
==================  ====  =====  =========  ==============================================

Scan chains 0 to 15 run through the partitions (chain ``4p + c`` is chain ``c``
of ``u_part<p>``), chains 16 to 19 through the top's ``core_clk`` registers and
chain 20 through its ``link_clk`` registers.

Output beats
~~~~~~~~~~~~

The output carries the 32 main beams of each frame in beam order, one beat per
beam, with ``out_first`` on beam 0. Each beat holds the samples of the beam at
times ``2t`` (bits 31:0) and ``2t+1`` (bits 63:32). A beat of a gap frame is
zero and has ``out_gap`` set. The output never skips or reorders a beat, and
``out_valid`` stays high until the beat is taken.

Status
~~~~~~

``stat_frame`` pulses in the first cycle of every timer frame, whether the
frame is taken or a gap. A testbench can use it to find which input frame
entered in which timer frame, and so to measure the latency.

``stat_gap_count`` is updated on the same edge as ``stat_frame``. It counts a
gap frame from the cycle of that frame's ``stat_frame`` pulse.

``stat_locked`` is the decoder's lock bit. It rises when the decoder reads the
second header of a lock from the link FIFO, falls when it reads a beat that
breaks the lock (specification, Frame lock), and falls at once when either
reset is asserted. While the frame FIFO has room, a rise or fall comes on the
fifth or sixth ``core_clk`` edge after the ``link_clk`` edge that accepts the
beat at ``in_data``. It comes later while the decoder waits for room in the
frame FIFO.

slc_part ports
--------------

All signal pins of ``slc_part`` lie on its north edge. Every input is
registered at the boundary, and every output comes from a register.

===================  ====  =====  ================================================
Port                 Dir   Width  Function
===================  ====  =====  ================================================
``core_clk``         in    1      Core clock
``core_rst_n``       in    1      Registered reset from the top; the pin itself in
                                  ``test_mode``
``scan_en``          in    1      Scan enable
``test_mode``        in    1      Test mode
``scan_in``          in    4      Scan chain inputs
``scan_out``         out   4      Scan chain outputs
``sch_slot``         in    1      Slot start, one-cycle pulse
``sch_beam``         in    3      Slot number, which is the local beam taken
``sch_frame``        in    5      Timer frame within the block
``sch_block``        in    1      Block parity
``sch_gap``          in    1      The frame is a gap frame
``mb_valid``         in    1      Main beat present (low in a gap frame)
``mb_data``          in    64     Main beat of the local beam
``bc_aux_valid``     in    1      Auxiliary pair present
``bc_aux``           in    64     Live auxiliary sample (31:0) and delayed one
                                  (63:32)
``bc_r_valid``       in    1      Entry of ``Rn`` present
``bc_r_index``       in    4      Entry number, 0 to 9
``bc_r_data``        in    32     ``Rn`` entry, real part 15:0, imaginary 31:16
``bc_r_exp``         in    6      ``e``, the leading-one position of the trace
``cfg_enable``       in    8      Enables of the partition's local beams
``cfg_mu``           in    4      Step size, or 15 to bypass the canceller
``cfg_threshold``    in    15     Threshold ``T``
``cfg_noise``        in    30     Initial noise power ``N0``
``po_valid``         out   1      Output beat present, one-cycle pulse
``po_data``          out   64     Output beat
``po_excised``       out   1      The output beat's block was flagged and not
                                  bypassed
===================  ====  =====  ================================================

Partition timing
~~~~~~~~~~~~~~~~

Cycles are counted at the partition's pins from the cycle in which
``sch_slot`` is high (cycle 0).

* ``sch_beam``, ``sch_frame``, ``sch_block``, ``sch_gap``, ``mb_valid`` and
  ``mb_data`` are valid in cycle 0.
* ``bc_aux`` carries one pair in each of cycles 0 to 7 with ``bc_aux_valid``
  high. Cycle ``c`` carries auxiliary beam ``k = c div 2`` at time ``2t + (c
  mod 2)``. The live sample is of the frame being taken. The delayed sample is
  of timer frame ``f - 32 - K``, which is being output. Each is zero when its
  own frame is a gap frame.
* ``cfg_*`` change only in cycle 0 of slot 0 of frame 0, and the values
  present then belong to the block that starts there.
* ``bc_r_*`` carries the ten ``Rn`` entries of the block that has just ended,
  in consecutive cycles during slot 0 or 1 of frame 0 of the next block, with
  indices 0 to 3 for the diagonal and 4 to 9 for ``(0,1), (0,2), (0,3), (1,2),
  (1,3), (2,3)``. Nothing is sent at the first block after a core reset.
* ``po_valid`` pulses once per slot, a fixed number of cycles after cycle 0,
  with the beat of local beam ``sch_beam`` of timer frame ``f - 32 - K``.

Configuration fields
--------------------

==============  =====  ==========  ==============================================
Field           Width  Reset       Meaning
==============  =====  ==========  ==============================================
Beam enables    32     0           Beam may be flagged and cancelled
``mu``          4      4           Relative step size, the step is ``2^-(mu+e)``,
                                   for 0 to 14. At 15 the block bypasses the
                                   canceller. It leaves unchanged with
                                   ``out_excised`` low, and no beam's weights
                                   change. Release 2.1 and earlier take 15 as a
                                   step size.
``T``           15     ``0x1000``  Threshold on ``|S|^2`` against noise, 8
                                   fraction bits (16.0 at reset)
``N0``          30     ``0x4000``  Noise power used until the beam's first
                                   unflagged complete block
==============  =====  ==========  ==============================================

Where requests meet
-------------------

====================================================  =========================================
Meeting                                               Outcome
====================================================  =========================================
Configuration packet at a block boundary              Applied at that boundary if the next frame
                                                      to be taken follows the packet in the
                                                      stream, otherwise at the next boundary.
                                                      Incomplete packets are never applied.
Two packets before the same first frame of a block    The later complete one wins
A bypassed block next to a block with another ``mu``  Each block keeps its own ``mu``. The
                                                      engine steps the block before the bypass
                                                      at that block's ``mu`` while the bypass is
                                                      in force, and the canceller outputs each
                                                      block with the flags and bypass bit that
                                                      it captured at the block's start.
Canceller and weight engine on the weights macro      The canceller's four reads take fixed
                                                      cycles of every slot. The engine waits for
                                                      free cycles.
Fold and accumulation on the cross-covariance macro   Both belong to the slot schedule in fixed
                                                      cycles. The engine's reads of ``avg_r`` wait
                                                      for free cycles.
Canceller read and sample write on one sample buffer  The read runs 20 frames ahead (16 at 8
                                                      lanes), so no entry is overwritten unread
Link reset in mid-frame                               The frame in progress and any incomplete
                                                      packet are dropped. The core runs gap
                                                      frames until the decoder locks again.
``out_ready`` low with beats in flight                Slots hold until four credits are free.
                                                      No beat is lost.
====================================================  =========================================
