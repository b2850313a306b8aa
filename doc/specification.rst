==========================
tetouan-ldpc specification
==========================

tetouan-ldpc is the LDPC decoder of one NAND channel of a mobile flash controller. It takes 3-bit channel LLRs from the
read path, decodes each 20,736-bit frame by weighted bit flipping, falls back to offset min-sum when flipping stalls,
and returns the 2,304 data bytes of the frame with a status word that also carries the frame's syndrome weight. The
block is ``ldpc_decoder``, one flat ASAP7 level with one clock (``clk``, 1.0 GHz or 1.2 GHz by grade) and 22 SRAM
macros. The controller carries eight of them, four per channel.

The function is that of release 1.1 with two changes of release 3.3: status bit 31 is the high-error flag (Output), and
a min-sum sum of 0 decides the LLR's sign bit (Min-sum mode). The block is laid out once, on the frozen outline (195.48
x 293.22 um) and pins, and that layout is signed off at two clock grades: 1.0 GHz (sign-off configuration
``ldpc_decoder``) and 1.2 GHz (``ldpc_decoder_1200``). Every cycle count on this page holds at both grades. The
floorplan generator takes the outline and the pins from the frozen outline file, whatever netlist it is given, and
``make check-floorplan`` fails when the outline or a pin moves, besides holding the starting utilization (53%). The same
sources are also laid out in a narrower slot of 160.92 x 293.22 um, the compact derivative, signed off at 1.0 GHz
(``ldpc_decoder_compact``). Earlier releases are rebuilt from their commits (release 1.0 from fad812c, release 1.1 from
8c24168, release 3.2, whose flag was a metal-only change of release 3.1's layouts, from 30ef2c3).

This page is the plan of record: the code, the memories, the check-state loop and its schedule, both decoding modes, the
mode controller, the RTL units, the floorplan and the clocking. What is seen at the ports is in the interface
specification (tetouan-ldpc interface). The reference model (``model/``) follows this page bit for bit, and where the
two disagree, this page is corrected first.

.. contents::
   :local:
   :depth: 1

Code
====

The parity-check matrix H has 4 block rows and 36 block columns of 576 x 576 circulant permutation matrices, every one
of them present. Each variable has four edges (one per block row) and each check has 36 (one per block column). Variable
``v = 576 j + x`` of block column ``j`` meets check ``(x + s(i,j)) mod 576`` of block row ``i``. Block columns 0 to 31
carry the 18,432 data bits (2,304 bytes) and columns 32 to 35 the parity.

Each shift is stored as ``s(i,j) = 36 q(i,j) + r(i,j)`` with ``q`` in 0 to 15 and ``r`` in 0 to 35.

The default table, loaded at reset, is

.. code-block:: text

   a = (1, 3, 7, 11)        c = (0, 101, 233, 419)
   b(j) = (13 j mod 72) + 72 (5 j mod 8)
   s(i,j) = (a(i) b(j) + c(i)) mod 576

It has no 4-cycle. A 4-cycle needs ``(a(i1) - a(i2)) (b(j1) - b(j2)) = 0 mod 576``. The differences of ``a`` share at
most a factor 8 with 576, and the values of ``b`` are distinct modulo 72, so the product is never a multiple of 576. The
reference model checks this exhaustively (``make model-test``).

H is not of full rank. The rows of each block row add up to the all-ones word, and the default table's H has rank
2,278 (``model/test_model.py`` computes it), so the code has 18,458 dimensions and 26 parity bits are free. The decoder
never encodes. The model's encoder eliminates over the parity columns and sets the free bits to 0; for a table whose
rank is not all in the parity columns it takes the remaining pivots in the last data bits.

Lane mapping and check words
============================

The decoder has ``LANES = 16`` lanes and works through one block column at a time. A block column takes 36 cycles. At
position ``k`` (0 to 35) of block column ``j``, lane ``l`` holds variable ``576 j + 36 l + k``.

Checks are stored in check words. Check ``c`` of block row ``i`` lies in word ``w = c mod 36``, slot ``c div 36``. A
word holds the 16 checks ``36 t + w`` for slots ``t = 0 .. 15``. At position ``k`` of block column ``j``, every lane of
block row ``i`` reads the same word, ``w = (k + r(i,j)) mod 36``, and lane ``l`` meets slot ``(l + q(i,j) + c) mod 16``
where ``c = 1`` when ``k + r(i,j) >= 36`` and 0 otherwise. The forward rotator of row ``i`` therefore hands slot ``(l +
rot) mod 16`` to lane ``l``, with ``rot = (q(i,j) + c) mod 16``, and the reverse rotator puts it back.

Within one block column no two variables share a check, because every circulant is a permutation. The order of
positions within a column therefore never changes a result, only the timing. The model decodes column by column and
leaves positions in any order.

Memories
========

.. list-table::
   :header-rows: 1
   :widths: 18 22 8 52

   * - Memory
     - Macro
     - Count
     - Organisation
   * - Check state
     - fakeregfile_64x64 (two-port)
     - 12
     - Three per block row, read and written as one 192-bit word of 16 checks x 12 bits. Rows 0 to 35 hold the 36 words.
   * - Edge signs and decisions
     - fakeram_256x64
     - 6
     - Two banks of three. Word (j, p) of block column ``j`` and position ``p`` lies in bank ``p mod 2``, part
       ``j mod 3``, row ``18 (j div 3) + (p div 2)``. Rows 0 to 215 are used.
   * - Channel LLRs
     - fakeram7_2048x39
     - 4
     - Two frame slots of two RAMs. Word (j, k) lies at row ``36 j + k``. The first RAM holds lanes 0 to 7 in bits
       23:0, the second lanes 8 to 15. Bits 38:24 are written as 0.

Check state
-----------

Each check holds 12 bits, at bits ``12 t + 11 .. 12 t`` of the 192-bit word for slot ``t``. RF part ``n`` of a block row
holds bits ``64 n + 63 .. 64 n``.

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Bits
     - Field
     - Meaning
   * - 1:0
     - min1
     - Smallest variable-to-check magnitude
   * - 3:2
     - min2
     - Second smallest magnitude
   * - 9:4
     - index
     - Block column of min1
   * - 10
     - parity
     - Parity of the variable-to-check signs
   * - 11
     - syndrome
     - Flipping mode: the live parity of the decisions. Min-sum mode: the parity accumulated in the current pass.

Edge signs and decisions
------------------------

A sign word serves 16 variables. In min-sum passes that keep edge signs, bit ``4 l + i`` is the sign of lane ``l``'s
edge in block row ``i`` (1 for negative). In flipping passes and decision passes, the word holds two 16-bit decision
fields: field ``f`` is bits ``16 f + 15 .. 16 f`` with lane ``l`` at bit ``16 f + l``. Frames alternate between field 0
and field 1 in the order they start decoding, beginning with field 0 after reset. Such a pass writes its own field,
copies the other field from the word it read, and writes bits 63:32 as 0.

A decision is 1 when the bit is decided as 1 (negative LLR).

Channel LLRs
------------

An LLR is 3 bits in sign-magnitude form: bit 2 is the sign (1 for a negative LLR, so a hard decision of 1) and bits 1:0
the magnitude 0 to 3. An LLR of sign 1 and magnitude 0 is a hard 1 for the preload and the first pass, the value 0 in a
min-sum sum, and a decision of 1 where that sum is 0. Lane ``l`` of a 48-bit LLR word is bits ``3 l + 2 .. 3 l``. A
padded LLR is 0 (positive, magnitude 0).

Macro wrappers and models
-------------------------

Every macro sits in its own wrapper: ``ldpc_check_ram``, ``ldpc_sign_ram`` and ``ldpc_llr_ram``. The project keeps its
own behavioural models in ``rtl/models``. The kit's model of fakeregfile_64x64 has other ports than its views, so the
project writes one from the LEF and Liberty pins. A read of a row in the cycle that row is written returns unknown data
(X in a four-state simulator). The kit's single-port models OR a write into the old word, so the project's models
replace the word. A read with ``ce_in`` low leaves ``rd_out`` unchanged.

Memory clock gating
-------------------

Each wrapper gates each memory clock pin through ``ldpc_clock_gate``, enabled by the same net as that port's enable, so
a port can never be enabled while its clock is stopped. The test enable is ``scan_en``, as for the block's other gates,
so in mode ``shift`` every memory clock runs.

.. list-table::
   :header-rows: 1
   :widths: 22 16 62

   * - Memory
     - Gated pin
     - Enable
   * - Check state
     - ``rclk``
     - ``read_enable``: the loop's read at stage 0 (``ctrl_r0.valid``)
   * - Check state
     - ``wclk``
     - ``write_enable``: the loop's write-back at stage 9 (``ctrl_r8.valid``)
   * - Edge signs and decisions
     - ``clk``
     - ``enable``: the loop's read, the loop's write, or the output's granted read of that bank and part
   * - Channel LLRs
     - ``clk``
     - ``enable``: the decoded slot's read at stage 0, or the loading slot's write from the transposer

A stopped memory keeps its last read word in the project's models, but the kit's model of a clocked memory with its
enable low gives unknown data, so no unit may use read data except in the cycle after its read. The loop registers
the check-state, sign and LLR words at stage 1 and uses them only behind a valid stage 1, and the output unit
registers its sign word in the cycle after its grant and uses it only behind ``read_pending``.

Check-state loop
================

The loop reads a check word at clock edge 0 and writes it back at edge 9. The register stages between them are:

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Edge
     - Register stage
   * - 0
     - The macros sample the read addresses from the sequencer's address register (stage R0).
   * - 1
     - R1: read data of the 12 RFs, the selected sign RAM and the slot's two LLR RAMs, beside the macros; preload bits.
   * - 2
     - R2: forward rotators at the lanes.
   * - 3
     - R3: node processors, check-to-variable messages or unsatisfied-check count.
   * - 4
     - R4: node processors, sum, decision and variable-to-check messages, or flip decision.
   * - 5
     - R5: check-update units.
   * - 6
     - R6: reverse rotators.
   * - 7
     - R7: write staging toward the RFs.
   * - 8
     - R8: write staging at the RFs and sign RAMs.
   * - 9
     - The macros sample the write data from R8.

The sign word of the same variable group is read at edge 0 with the check words and written at edge 9 into the other
bank, which the loop does not read in that cycle. Nine is odd and bank parity follows time parity, so the two never
meet. The loop length is fixed, and the schedule below depends on it.

Schedule
--------

A check word must not be read again before its write has landed, so a repeat read must come 10 or more cycles after the
first. Block column ``j`` starts at position ``ks(j)`` and runs ``ks(j), ks(j) + 1, .. 35, 0, .. ks(j) - 1``. Between
column ``j - 1`` and column ``j`` the loop idles for ``b(j)`` cycles (a bubble). Block row ``i`` then meets its words
again after ``e(i) + b(j)`` cycles at the least, where

.. code-block:: text

   e(i) = (r(i,j-1) + ks(j-1) - r(i,j) - ks(j)) mod 36

and ``e(i) = 0`` means the words return after ``36 + b(j)`` cycles. A start is legal when every row has ``e(i) = 0`` or
``e(i) >= 10 - b(j)``, and when ``ks(j) - ks(j-1) - b(j)`` is even. The second rule keeps time parity and position
parity in step, so a sign write-back never meets a read in the same bank. Bubbles are even and ``ks(0) = 0``, so every
``ks(j)`` is even.

The schedule planner runs after reset and after every configuration packet. For each column ``j = 1 .. 35`` it takes the
first legal start in the order ``b = 0, 2`` and, for each ``b``, ``ks = 0, 2, .. 34``. With ``b = 2`` each row forbids 7
consecutive starts, at most 4 of one parity, so at most 16 of the 18 even starts are forbidden and a legal start always
exists. The planner therefore never needs a bubble above 2.

After column 35 the loop always idles for a closing bubble of 14 cycles before the next pass or the next frame. The
bubble is legal for any table, since 14 is even and at least 10. It is 14 and not 10 because the next pass's kind
depends on the flip count and the syndrome of the pass just ended. The last read of a pass is at ``T``, its check update
is registered at ``T + 5``, the syndrome and flip reductions at ``T + 6`` and ``T + 7``, and the decision at ``T + 8``.
The next read is at ``T + 15``, which leaves margin for two more register stages if timing closure needs them.

An iteration takes

.. code-block:: text

   cycles = 36 x 36 + b(1) + .. + b(35) + 14

which is at most 1,296 + 70 + 14 = 1,380 cycles, within the 1,400 allowed. The default table needs no bubble and takes
1,310 cycles an iteration. Three iterations take at most 4,140 cycles, within the 4,200 that the required throughput
allows. At 18,432 data bits every 4,200 cycles, that throughput is 4.4 Gb/s at 1.0 GHz and 5.3 Gb/s at 1.2 GHz.

Decoding
========

Every pass visits the 36 block columns in order 0 to 35. A node processor handles one variable and its four edges per
cycle in either mode. Each check is visited once per block column, so column 0 is every check's first visit of a pass
and column 35 its last.

Pass kinds
----------

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Kind
     - What it does
   * - F
     - Flipping pass. Reads each decision, flips it by the threshold rule, writes it into the frame's field. The min-sum
       fields of every check accumulate afresh from the decisions and the LLR magnitudes.
   * - M
     - Min-sum pass. Reads and writes edge signs; replaces each variable's contribution in the check state in place.
   * - D
     - Decision pass. A min-sum pass that writes each variable's decision into the frame's field in place of its edge
       signs. It runs when the pass reaches the iteration limit in min-sum mode, or after an M pass whose syndrome was
       zero.

A min-sum pass (M or D) is *seeded* when the pass before it was F or D. A seeded pass takes all four edge signs of a
variable from its decision in the frame's field, and each check's parity from the syndrome bit read at the check's
column-0 visit (the full syndrome of the previous pass).

Flipping mode
-------------

For a variable with LLR sign ``sgn`` and magnitude ``mag``:

1. The old decision is ``sgn`` in pass 1 of a frame, and the frame's field bit afterwards.
2. The syndrome bit of each of the four checks is read. At column 0 of pass 1 it comes from the channel-syndrome
   preload, and otherwise from the check state.
3. ``u`` is the number of the four syndrome bits that are 1. They are the live bits, so flips made earlier in the same
   pass count. The variable flips when ``u >= T(mag)``, where ``T(0..3)`` are the configured flip thresholds (each 1
   to 7; a threshold of 5 or more never flips).
4. The new decision is the old one XOR flip. A flip toggles the syndrome bit of all four checks.

The check update of each edge is:

.. code-block:: text

   syndrome' = syndrome_in XOR flip
   column 0:  min1' = mag, min2' = 3, index' = 0, parity' = decision
   otherwise: if mag < min1:      min2' = min1, min1' = mag, index' = j
              else if mag < min2: min2' = mag
              parity' = parity XOR decision

At the end of an F pass the parity of every check equals its syndrome bit, and the min fields hold the two smallest LLR
magnitudes of its 36 variables. This is the seed of the first min-sum pass.

Min-sum mode
------------

The offset is 1. For edge ``i`` of a variable in column ``j``, with the check state read for it:

.. code-block:: text

   s_old(i)   = decision            (seeded pass)
              = edge sign bit 4l+i  (otherwise)
   parity_in  = syndrome read       (seeded pass, column 0)
              = parity read         (otherwise)
   mag(i)     = min2 if index = j, else min1
   c2v(i)     = (parity_in XOR s_old(i)) ? -max(mag(i) - 1, 0) : +max(mag(i) - 1, 0)
   L          = llr + c2v(0) + c2v(1) + c2v(2) + c2v(3)      (llr as -3 .. 3)
   decision   = 1 if L < 0, 0 if L > 0, sgn if L = 0
   v2c(i)     = saturate(L - c2v(i), -3, 3)
   s_new(i)   = 1 if v2c(i) < 0, else 0;  m_new(i) = |v2c(i)|

A sum of 0 keeps the channel's hard decision. Where every magnitude of a frame is 0 (a read without soft information),
every message and sum is 0, so min-sum passes decide the LLR signs.

The check update of each edge replaces the variable's old contribution in place. The state does not hold the column of
min2, so the update is an approximation, and the model and the RTL both follow it exactly:

.. code-block:: text

   parity'   = parity_in XOR s_old(i) XOR s_new(i)
   if index = j:        min1' = min(m_new, min2), min2' = max(m_new, min2), index' = j
   else if m_new < min1: min2' = min1, min1' = m_new, index' = j
   else if m_new < min2: min2' = m_new
   syndrome' = decision (column 0), syndrome XOR decision (otherwise)

A minimum that belonged to a column other than ``index`` can only fall until that column is again ``index``. The frame
error rate that the model measures with this rule is recorded in its test output.

An M pass writes ``s_new`` as the edge signs. A D pass writes the decisions into the frame's field instead.

Syndrome and flip count
-----------------------

The syndrome of a pass is the OR of the syndrome bits written at column 35, where each check has its last visit. The
flip count of an F pass is the number of flips in it. Both are known a few cycles after the pass's last read.

Mode controller
---------------

The frame starts in flipping mode with pass 1. After pass ``p``:

.. list-table::
   :header-rows: 1
   :widths: 14 26 60

   * - Pass p
     - Condition
     - Next
   * - F
     - syndrome zero
     - frame ends, passed
   * - F
     - ``p`` = limit
     - frame ends, failed
   * - F
     - stalled (below)
     - switch: pass ``p + 1`` is a seeded min-sum pass, D if ``p + 1`` = limit, else M
   * - F
     - otherwise
     - pass ``p + 1`` is F
   * - M
     - syndrome zero, or ``p + 1`` = limit
     - pass ``p + 1`` is D
   * - M
     - otherwise
     - pass ``p + 1`` is M
   * - D
     - syndrome zero
     - frame ends, passed
   * - D
     - ``p`` = limit
     - frame ends, failed
   * - D
     - otherwise
     - pass ``p + 1`` is a seeded M, or a seeded D if ``p + 1`` = limit

Stall rule: after each F pass ``p >= 2`` that does not end the frame, a counter rises by one when the flip count of pass
``p`` is not below that of pass ``p - 1`` (greater or equal), and clears otherwise. When the counter equals the stall
window, the controller switches. The counter starts at 0 with each frame.

A switch needs the whole sign word, so it waits until the output has read the previous frame's field. The loop idles at
the pass boundary until then. Backpressure on the output therefore changes only the timing of a frame, never its result.

A frame never runs more passes than its limit, and the status always reports the syndrome of the decisions that are
sent. A D pass that fails below the limit (a decision pass can undo convergence) goes back to min-sum from the decisions
it wrote, as at the mode switch.

Frame flow
==========

Loading
-------

The input parser writes a frame's LLRs into the free slot while the other slot is decoded. A one-column transposer takes
36 beats in bit order and then writes 36 words in lane order; ``in_ready`` is low while it writes. Loading therefore
takes 2 x 1,296 cycles at full input rate, well within the 3,930 cycles that three iterations of the default table take.

While it writes the words, the parser accumulates the syndrome of the channel hard decisions into a 2,304-bit preload
(4 block rows x 36 words x 16 slots). Word ``k`` of column ``j`` is rotated for each block row ``i`` by
``(q(i,j) + c) mod 16`` and XORed into preload word ``(k + r(i,j)) mod 36``; in column 0 it is written in place of the
XOR. Column 0 of the frame's first pass takes its syndrome bits from the preload. The parser does not start the next
frame's preload until that column has been read.

Start of a frame
----------------

A loaded frame starts when the loop is idle (the closing bubble of the previous pass has passed), the planner is done,
the field it will use has been read out by the output, and no finished frame's status waits for the output. Frames take
field 0 and field 1 in turn, so frame ``n + 2`` waits for the output to finish reading frame ``n``. The last condition
keeps a status from ever being lost, and costs nothing while the output keeps up.

Syndrome weight
---------------

Every frame's status word reports the frame's syndrome weight (tetouan-ldpc interface, Status word). The weight is
counted where column 0 of the frame's first pass reads the preload, 36 words of 4 block rows x 16 slots at one word a
cycle. These words hold the syndrome of the channel hard decisions under the frame's table, so the count needs no copy
of the preload, and a padded or truncated frame gets the weight of the frame that is decoded.

The count has two registered stages. The first registers four 16-bit population counts of the preload word held in R1.
One cycle later the second adds their sum into a 12-bit accumulator, which clears when the frame starts. A 64-input
count in one cycle would need about 10 full-adder levels (about 978 ps at SS). The weight is complete about 42 cycles
after the frame starts, while a pass keeps the loop busy for at least 1,296 cycles.

The mode controller takes the accumulator's value into the frame's status record at each pass end (12 flops). The
accumulator does not change after column 0 of pass 1 until the next frame starts, so the record holds the weight when
the frame ends. The record then carries it through the output unit's two-entry status queue (24 flops) until the status
beat is sent. One weight register would not be enough, because the next frame can start and clear the accumulator while
two finished frames' statuses still wait for the output. The queue keeps the weights in an array of their own beside
the other status fields.

Output
------

The output unit reads a finished frame's field through sign RAM parts that the loop does not use in that cycle. The loop
uses at most one part of each bank per cycle and has priority. The output reads the 36 words of one block column into a
576-bit buffer, sends it as 9 beats in bit order, and goes on to the next column. After the 288 data beats of columns 0
to 31 it sends the status beat. Once it has read the field's last word it releases the field to the loop. Reading and
sending do not overlap, so a frame takes the output 1 + 32 x (36 + 2 + 9) + 2 = 1,507 cycles when nothing waits, well
within a frame period.

The output registers have a one-beat skid buffer behind them. The skid registers load every new beat, and hold it
only while the output stalls, so ``out_ready`` enables the 64 data registers, ``out_last``, ``out_valid`` and the
skid's valid bit and nothing else.

Status bit 31, the high-error flag, is 1 when the weight at the head of the status queue is 288 or more. It is part of
the status beat, so both registers of bit 31, the output register and the skid register behind it, take it with the
beat, and a status beat held under back-pressure in either keeps it.

Nothing waits when ``out_ready`` stays high and no other frame is decoding, so the loop leaves every sign RAM part
to the output. The ports see this time from the first data beat on, since column 0 is read before that beat, and the
status beat then follows the first data beat by 31 x (36 + 2 + 9) + 9 = 1,466 cycles.

Reset
=====

``rst_n`` is a synchronous, active-low reset of the whole block. One register samples it, and its output resets the
units over a whole cycle, because the pin's 550 ps budget leaves too little to reach 15,800 registers directly. Two
more registers sample the pin beside it, one for each stream, and gate ``in_ready`` and ``out_valid`` at the ports, so
both fall in the cycle after the first edge that samples ``rst_n`` low and stay low until the first cycle after it
rises (tetouan-ldpc interface, Reset). The copies are placed next to their stream's pins. At 1.2 GHz the output
budget leaves 253 ps after the clock for the register, the gate and the wire to the east edge, which the shared
register at the centre of the reset tree could not meet (-65 ps at the first placement). The units themselves enter
and leave reset one cycle after the pin. Hold ``rst_n`` low for at least two cycles.

Reset returns the configuration to its defaults, empties both LLR slots, drops any frame being loaded, decoded or sent,
and restarts the planner on the default table. ``in_ready`` rises when the planner is done, at most 1,312 cycles after
the edge that samples ``rst_n`` high. Memory contents are not cleared, and no result depends on them: column 0 of a
frame's first pass builds every check afresh, pass 1 takes its decisions from the LLRs, and a field is only read after a
pass has written it.

RTL units
=========

The RTL is SystemVerilog, one module per file in ``rtl/``, with types and constants in ``ldpc_pkg``. The files are
listed in compile order in ``rtl/files.f``.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Module
     - Function
   * - ldpc_decoder
     - Top: the 22 macro wrappers, the sign RAM access mux, the units below.
   * - ldpc_input_parser
     - Skid buffer, packet decode, beat count with padding and dropping, configuration writes.
   * - ldpc_config_regs
     - Shift table, iteration limit, flip thresholds, stall window, with clamping and defaults.
   * - ldpc_transposer
     - 36 beats in bit order to 36 words in lane order.
   * - ldpc_channel_syndrome
     - 2,304-bit preload, its four rotators, and its read port for column 0 of pass 1.
   * - ldpc_schedule_planner
     - ``ks(j)`` and ``b(j)`` for the 36 columns.
   * - ldpc_input
     - The input side: parser, configuration, transposer, preload, planner, LLR slot state.
   * - ldpc_sequencer
     - Loop addresses (RF words, rotations, sign and LLR rows), column and pass timing, frame start and end.
   * - ldpc_mode_controller
     - Pass kinds, stall counter, limit, status of each frame with its syndrome weight.
   * - ldpc_loop_datapath
     - Stages R1 to R8: read registers, rotators, node processors, check-update units, write staging, and the
       syndrome weight count.
   * - ldpc_rotator
     - A 16-slot barrel rotator, forward or reverse.
   * - ldpc_node_processor
     - One lane: flip decision or min-sum sum, decision and messages.
   * - ldpc_check_update
     - One lane and block row: new check state.
   * - ldpc_output
     - Field reader, 576-bit corner turn, status queue and status beat, output skid buffer.
   * - ldpc_check_ram, ldpc_sign_ram, ldpc_llr_ram
     - Macro wrappers.
   * - ldpc_clock_gate
     - Clock-gate wrapper around the kit's ICG cell, with ``scan_en`` as its test enable.

Floorplan and clocking
======================

The outline, the macro places, the power grid and the clock structure are derived from the first synthesis in
tetouan-ldpc floorplan, grid and clock. Port budgets count from the mean clock arrival at the registers, so the port
registers must be clocked within 30 ps of that mean.

The layout is synthesized, placed, clocked and repaired at 0.833 ns and serves both grades. At SS a stage has
833 - 30 = 803 ps. The port budgets are the same at both grades, because they stand for wires and logic outside the
block, so at 1.2 GHz a port path keeps 403 ps inside the block on the input stream and 253 ps on the output stream,
before the clock's arrival. The check-state loop stays exactly 9 cycles at both grades.

The compact derivative is synthesized, placed, clocked and repaired at 1.0 ns from the same RTL, on an outline fixed by
its slot (65% starting utilization) with the same pins at their heights. It keeps the data flow, the memory roles, the
clock structure and the scan flow of the release layout, and its own drop is limited to 1.14% per rail, so that a top
grid of release 1.1's kind, carrying 1.22 times the current density in the smaller slot, keeps the path from the bump
within 3%.

Spare cells
-----------

Both layouts carry spare cells for a fix in the metal and via layers alone. They are placed by the flow, not written in
the RTL: nothing reads them, and the netlist that synthesis writes holds none. A group of 15 LVT cells (two each of
``INVx2``, ``BUFx2``, ``NAND2x1`` and ``NOR2x1``, one each of ``NAND3x1``, ``NOR3x1``, ``AOI22x1``, ``OAI22x1``,
``XOR2x1`` and ``DFFHQNx1``, and the ``TIELOx1`` that holds every other input of the group low) stands at each point of
a 21 um checkerboard lattice, and every standard-cell site outside the memories and their keep-outs lies within 25 um
of a complete group. The spare flop is the plain flop, created after the scan chains are stitched, so that it is on no
chain and off the clock tree. tetouan-ldpc floorplan, grid and clock (Spare cells) gives the lattice, the placement
step and the check.

Power
=====

The memories' Liberty views charge every edge of a memory clock pin whether or not the port is enabled, about
2.69 mW a pin at 1.0 GHz, so the gating above saves power in every cycle in which a port is idle. In the workload,
with frames of 3,930 cycles, the 34 memory clock pins are idle about 5.3 pin-cycles a cycle.

.. list-table::
   :header-rows: 1
   :widths: 30 12 20 20 18

   * - Memories
     - Clock pins
     - Active share
     - Idle pins a cycle
     - Saving at 1.0 GHz
   * - Check state, read and write
     - 24
     - about 0.99 each
     - about 0.3
     - about 0.7 mW
   * - Edge signs and decisions
     - 6
     - 2.27 of 6 a cycle
     - 3.7
     - about 10.0 mW
   * - Channel LLRs, decoded slot
     - 2
     - about 0.99
     - 0.02
     - small
   * - Channel LLRs, loading slot
     - 2
     - 1,296 of 3,930
     - 1.3
     - about 3.6 mW
   * - All
     - 34
     -
     - about 5.3
     - about 14 mW

The sign memories' active share counts the loop's read and write and the output's 1,152 reads a frame. The expected
workload power is therefore at most 163 mW at 1.0 GHz in either slot and 195 mW at 1.2 GHz, with about 3 mW left for
the gates, their enable wiring and the changed tree. These figures are estimates, because the memory power rests on
the memories' Liberty views and the specification's per-memory estimates.

With no frame in flight all 34 memory clocks stop. A configured decoder that waits for data, with the clock running,
then draws its flops, clock tree and leakage, estimated at 25 mW at 1.0 GHz and the typical corner. The idle power is
measured from reset through a configuration packet and the schedule planner's run that follows it, over the next
2,000 idle cycles, and must stay at or below 30 mW.

References
==========

- *Partly Parallel Overlapped Sum-Product Decoder Architectures for Quasi-Cyclic LDPC Codes*, IEEE Transactions on
  Circuits and Systems I, vol. 58, no. 1, 2011: section II-A for the quasi-cyclic structure, section II-B for the min-sum
  update, section III-B for parity checking concurrent with the node updates, section III-C for pipelined access to
  synchronous memory, and section IV for message quantization.
- *Efficient high throughput decoding architecture for non-binary LDPC codes*, International Journal of Engineering &
  Technology 7 (2.8), 2018. Its non-binary decoder is background only; nothing here follows it.
