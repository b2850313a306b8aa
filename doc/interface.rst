======================
tetouan-ldpc interface
======================

``ldpc_decoder`` has one input stream from the NAND read path and one output stream to the buffer manager, both
valid/ready, on one clock. This page gives everything that is seen at the ports: the packets, the configuration
registers, the output beats, the status word, the order in which requests that meet on one resource are served, and what
a reset does. It is written to verify from; the decoding itself is in the specification (tetouan-ldpc specification).

Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 14 8 8 10 60

   * - Port
     - Dir
     - Width
     - Edge
     - Function
   * - clk
     - in
     - 1
     - south-west
     - Clock, 1.0 GHz or 1.2 GHz by grade in mode func, 100 MHz in mode shift. Every port is timed on its rising
       edge.
   * - rst_n
     - in
     - 1
     - south
     - Synchronous reset, active low.
   * - in_valid
     - in
     - 1
     - west
     - Input beat valid.
   * - in_ready
     - out
     - 1
     - west
     - Input beat accepted when ``in_valid`` and ``in_ready`` are both 1 at a rising edge.
   * - in_last
     - in
     - 1
     - west
     - Last beat of a packet.
   * - in_data
     - in
     - 48
     - west
     - Header, 16 LLRs, or a configuration write.
   * - out_valid
     - out
     - 1
     - east
     - Output beat valid.
   * - out_ready
     - in
     - 1
     - east
     - Output beat taken when ``out_valid`` and ``out_ready`` are both 1 at a rising edge.
   * - out_last
     - out
     - 1
     - east
     - Marks the status beat, the last beat of a frame.
   * - out_data
     - out
     - 64
     - east
     - 64 decoded bits, or the status word.
   * - scan_en
     - in
     - 1
     - west
     - Scan shift enable; 0 in functional use. Also the test enable of the clock gates.
   * - scan_in
     - in
     - 8
     - west
     - Scan chain inputs.
   * - scan_out
     - out
     - 8
     - east
     - Scan chain outputs (0 in the RTL; the chains are stitched in the layout).

Both streams follow the usual valid/ready rules. A source holds ``in_valid``, ``in_last`` and ``in_data`` steady from
the cycle ``in_valid`` rises until the beat is accepted. ``ldpc_decoder`` does the same on the output side, and
``in_ready`` may fall without a beat being accepted. ``out_valid`` never depends combinationally on ``out_ready``, and
``in_ready`` never on ``in_valid``.

Input packets
=============

A packet is a header beat followed by payload beats. The beat with ``in_last`` set ends it; a header with ``in_last``
set is a packet without payload. ``in_ready`` is high for a header except while the transposer writes a group or the
padding, or while the planner runs.

Header
------

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - 47:44
     - Packet type: 1 frame, 2 configuration. Any other type is discarded with its payload.
   * - 43:16
     - Ignored.
   * - 15:0
     - Frame tag, returned in the status word. Ignored in other packets.

Frame packet
------------

A frame packet carries 1,296 payload beats of 16 LLRs in bit order. Beat ``n`` holds bits ``16 n`` to ``16 n + 15`` of
the frame, bit ``16 n + m`` in ``in_data[3 m + 2 : 3 m]``. An LLR is sign and magnitude: bit 2 is 1 for a negative LLR
(the bit is more likely 1), bits 1:0 are the magnitude 0 to 3. Frame bit ``576 j + x`` is bit ``x`` of block column
``j``; bits 0 to 18,431 are data and the rest parity.

A frame packet of the wrong length is still decoded, and its status sets the length error flag.

- A short packet (``in_last`` on payload beat ``n < 1,296``, or on the header) is padded to 1,296 beats with zero LLRs.
  ``in_ready`` is low while the padding is written.
- In a long packet, beats after the 1,296th are accepted and dropped up to ``in_last``.

The decoder accepts 36 beats, then holds ``in_ready`` low for at least 36 cycles while it writes them. It also holds
``in_ready`` low after a frame header until a frame slot and the syndrome preload are free. At most two frames are held
(one decoding, one loaded).

Configuration packet
--------------------

The header of a configuration packet is accepted at once. ``in_ready`` then stays low until the decoder is idle: no
frame loaded or being decoded. The output may still be sending. Each payload beat then writes one register:

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - 47:40
     - Register address
   * - 39:16
     - Ignored
   * - 15:0
     - Value

After the beat with ``in_last``, the planner runs on the new table and ``in_ready`` is low until it is done (at most
1,312 cycles). The new values apply to every frame whose header follows the configuration packet.

Bits of the value outside the register's field are ignored; a field of 0 is stored as 1 where the table says so.

.. list-table::
   :header-rows: 1
   :widths: 14 22 14 50

   * - Address
     - Register
     - Default
     - Value and range
   * - 0 to 143
     - shift (i, j) at ``36 i + j``
     - specification's default table
     - bits 9:6 ``q``, bits 5:0 ``r``. An ``r`` of 36 or more is stored as 35.
   * - 144
     - iteration limit
     - 16
     - bits 5:0, 1 to 63. 0 is stored as 1.
   * - 145
     - flip thresholds
     - T0 = 2, T1 = 3, T2 = 3, T3 = 4
     - ``T(m)`` for LLR magnitude ``m`` in bits ``3 m + 2 : 3 m``, each 1 to 7. A 0 is stored as 1. 5 or more never flips.
   * - 146
     - stall window
     - 2
     - bits 3:0, 1 to 15. 0 is stored as 1.
   * - others
     - none
     -
     - The write is ignored.

The clamps exist because a threshold of 0 flips every bit of a clean frame (the all-ones word is a codeword), a limit of
0 would send a field that no pass wrote, and a window of 0 would switch with an incomplete seed.

Output beats
============

For every frame the decoder sends 288 data beats and then one status beat, in the order frames were accepted.
Data beat ``n`` holds decided bits ``64 n`` to ``64 n + 63``, bit ``64 n + m`` in ``out_data[m]``. ``out_last`` is 1 on
the status beat only.

Status word
-----------

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - 15:0
     - Frame tag from the header
   * - 21:16
     - Passes run, 1 to the iteration limit. A decision pass counts.
   * - 22
     - 1 when the syndrome of the decisions sent is zero (passed)
   * - 23
     - 1 when the frame switched to min-sum
   * - 29:24
     - Number of the first min-sum pass, 0 if none
   * - 30
     - 1 when the frame packet had the wrong length
   * - 31
     - 1 when the syndrome weight is 288 or more, that is when one check in eight or more is unsatisfied
   * - 43:32
     - Syndrome weight, 0 to 2,304
   * - 63:44
     - 0

The syndrome weight is the number of the 2,304 parity checks that the frame's channel hard decisions (the LLR signs)
leave unsatisfied, under the shift table the frame is decoded with. That is the table in force when the frame's header
was accepted. A frame packet of the wrong length has the weight of the padded or truncated frame that is decoded, and a
header-only frame packet has a weight of 0. Every frame's status carries its weight, whatever the iteration limit,
thresholds, stall window, passes run or outcome, so you can read it as the raw error level of the page. For example, a
frame whose only hard 1s are bits 0 and 576 has a weight of 8 under the default table and 0 under a table of equal
shifts. The weight is always even, because each block row meets every bit once, so the four rows' counts all have the
parity of the number of hard 1s.

Bit 31 is the high-error flag. It is set for a weight of 288 or more, so a frame of weight 286 has it clear and one of
weight 288 has it set. It is derived from the weight field of the same status word and has no setting of its own.

Shared resources and order
==========================

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Requests that meet
     - Outcome
   * - Two reads of one check word within 10 cycles
     - Never issued. The planner's rule spaces them 10 or more cycles apart, the closing bubble is 14, and an assertion
       in the RTL checks that no RF row is read while its write is pending.
   * - Loop read and loop write of one sign bank
     - Never in the same cycle. The parity rule keeps them in opposite banks, and an assertion checks it.
   * - Output read and loop access of one sign RAM part
     - The loop goes first; the output waits for a free cycle. Only timing changes.
   * - LLR load and decoding
     - Always different slots. A frame is loaded only into a free slot.
   * - A frame's decision field and the output
     - The next frame does not switch to min-sum, and the frame after it does not start, until the output has read the
       field. Output backpressure changes only timing, never data or status.
   * - Configuration packet during traffic
     - Held (``in_ready`` low after its header) until no frame is loaded or decoding. Frames already accepted use the old
       values; later frames the new ones.
   * - Preload and the next frame
     - The next frame's loading waits until column 0 of the current frame's first pass has read the preload.

Reset
=====

``rst_n`` is synchronous and active low, and resets the whole block at every rising edge of ``clk`` that samples it low.
From the cycle after the first such edge until the first cycle after the edge that samples it high again, ``in_ready``
and ``out_valid`` are 0, so no port accepts or offers a transfer while the logic behind it is in reset. A beat that
meets ``in_ready`` or ``out_ready`` at the first edge that samples ``rst_n`` low belongs to the packet or frame that the
reset abandons. After reset the configuration is at its defaults, no frame is held, and ``in_ready`` rises once the
planner has run on the default table, at most 1,312 cycles after the edge that samples ``rst_n`` high.

A reset in the middle of a packet abandons it on both sides. The source must start again with a header; a beat it held
across the reset would otherwise be taken as a header. The buffer manager discards a frame whose status beat it has not
received. Frames and configuration accepted before the reset are lost.

Throughput
==========

An iteration takes ``1,310`` cycles with the default table and at most 1,380 with any table, at either clock grade. A
stream of frames that converge in three flipping passes leaves one frame every ``3 x 1,310 = 3,930`` cycles with the
default table, as long as the input keeps the next frame loaded and the output keeps up. That is 4.69 Gb/s of user data
at 1.0 GHz and 5.63 Gb/s at 1.2 GHz.

The latency from a frame's last input beat to its first output beat is not specified. It depends on the passes that
frame and the frame ahead of it run, up to the iteration limit at up to 1,380 cycles each, and on ``out_ready``, which
can hold it without bound. Only the output time of a frame is fixed, when nothing waits (tetouan-ldpc specification,
Output).
