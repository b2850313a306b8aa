High-error flag, a metal-only ECO on the spares
===============================================

Release 3.2 puts a high-error flag in status bit 31: 1 when the frame's syndrome weight is 288 or more, that is when
one check in eight or more is unsatisfied. It is wired from the spare cells of release 3.1's layouts, with no cell
added, removed, moved or resized, so that only metal and via masks change. ``rtl/``, the testbench, the model and the
flow of release 3.1 stay as they are. The RTL, model, interface, testbench and case changes are patches in ``eco/``,
which ``make eco-sources`` applies to a copy in ``build/eco/src``.

The patch
---------

In the output unit, ``status_word[31]`` becomes ``head_weight >= 288``. Both registers of bit 31, ``out_data`` and
``skid_data``, load the status beat through ``beat_data``, so both take the flag on their new-beat side, and a beat
that ``out_data`` holds under back-pressure keeps its bit 31 (design review case M2). The model sets the bit, and the
case generator builds frames of exact weight. The back-pressure case gains frames of weight 288, 288, 286, 286 and
2,304, and its run drops ``out_ready`` in the first cycle of the last data beat of every odd frame, so that those
frames' status beats leave from ``skid_data``. The bench checks bit 31 of every status beat against the weight, and
fails if no flagged status beat was pushed while ``out_ready`` was low.

.. list-table:: Patched bench and its failing designs
   :header-rows: 1

   * - Run
     - Result
   * - ``make eco-bench``
     - all 12 runs pass on the patched RTL
   * - ``make eco-bench-bad``, flag stuck at 0
     - fails in minsum, limits, backpressure, weight_queue and stalls seed 1 (frame 0: flag 0, expected 1 with weight
       354)
   * - ``make eco-bench-bad``, threshold at 290
     - fails in backpressure (frame 3: flag 0, expected 1 with weight 288)
   * - ``make eco-bench-bad``, flag on ``out_data``'s held side
     - fails in backpressure and three stall runs (an output beat changed while ``out_ready`` was low)
   * - ``make eco-bench-bad``, workload case in the back-pressure run
     - fails: no flagged status beat was pushed while ``out_ready`` was low
   * - ``make eco-model-test``
     - 69 passed, the weights 286 and 288 among them
   * - Sign-off coverage and mutants on the patched sources
     - 99.29% of lines, 98.69% of branches; 29 of 30 mutants (96.7%), 17 of 20 in control (85%), the release's four
       survivors

The stage
---------

``make eco`` runs on release 3.1's routed database of each layout (``flow/eco_spares.tcl``, ``flow/eco_route.tcl``,
``scripts/eco_splice.py``, then the flow's final report and GDS). It finds the nets that the change reads by query: the
``QN`` nets of the head weight's bits 11 to 5 (``u_output.queue_weight[11:5]``), of the state register and of
``skid_valid``, and the column beat term of bit 31, which is the one AND-OR gate (``AO32``) that both bit-31 registers
read within four levels. That term is low when a data beat with bit 31 set is pushed and high on every status beat of
release 3.1, so the change masks it while a status beat with the flag is pushed:

=====================  ========  ==========================================================================
Gate                   Spare     Function
=====================  ========  ==========================================================================
``eco_weight_low``     NAND3x1   ``w7 | w6 | w5``, from the three ``QN`` nets
``eco_weight_8``       INVx2     ``w8``
``eco_weight_high``    NAND3x1   ``w11 | w10 | w9``
``eco_flag``           AOI22x1   flag low: not (``w8 & (w7 | w6 | w5)`` or ``w11 | w10 | w9``)
``eco_skid_valid``     INVx2     ``skid_valid``
``eco_status_high``    NOR3x1    ``state[2] & !skid_valid & flag``
``eco_status_flag``    NAND3x1   low in state STATUS (4) with the skid empty and the flag set
``eco_flagged_beat``   NAND2x1   the beat term masked, inverted
``eco_flagged_beat_n`` INVx2     the masked beat term, to every former sink of the beat term
=====================  ========  ==========================================================================

The beat path gains a NAND2 and an inverter, and the ``out_ready`` path, which selects between the held and the new
beat, gains nothing. The two gates of the beat path pick their spares first, from the group nearest the centre of the
cells that the change joins, and each other gate takes the first free spare of its type in groups ordered by that
distance.

.. list-table:: The stage on release 3.1's layouts
   :header-rows: 1

   * - Figure
     - Release layout
     - Compact layout
   * - Spares used, groups
     - 9, groups 26 (6), 32 (2) and 31 (1)
     - 9, groups 19 (6), 24 (2) and 20 (1)
   * - Changed nets
     - 24: 9 new, 12 that gained a pin, 3 tie nets
     - 24: 9 new, 12 that gained a pin, 3 tie nets
   * - Other nets equal to release 3.1's, entry for entry
     - 58,232 of 58,232
     - 58,487 of 58,487
   * - Routing of the changed nets
     - 0 violations, 0 antenna violations
     - 0 violations, 0 antenna violations

The route takes about 30 s. Every other net is special in the scratch session, held as 1,151,696 shapes on the release
layout, and the splice check fails if any other net's entry, a cell or any other section differs from the start
(``make eco-splice-bad`` leaves one changed net off its list and must see it fail).

What failed on the way
~~~~~~~~~~~~~~~~~~~~~~

The first version decoded the status beat from ``state[2]`` alone, which is enough in every reachable state, since
the state register counts to 4. Sign-off's equivalence failed on the release layout with ``1 of 15876 registers' next
states differ from the synthesised netlist: u_output.skid_data[31]``, because it compares next states from every start
state, states 5 to 7 among them, where the RTL pushes no beat. The change now decodes state 4 whole, with one NAND3
more (9 spares in three groups where the first used 8 in two), and equivalence passed on both layouts. The output
register's bit had passed before, because its load enable already holds it in those states.

Sign-off (run ``release-da6e743``)
----------------------------------

A fresh clone of commit da6e743 with an empty HOME ran ``make signoff THREADS=14`` with ``SIGNOFF_FLAGS="--release
--record"``. It rebuilt release 3.1's layouts (DEFs equal to those signed off at 3.1, MD5 855bace3... and
4abac134...), applied the ECO to each, and every own check passed on both ECO layouts (equivalence and its failing
case, cells, floorplan, clock report, scan shift, idle power 20.04 mW on the release layout, spare check with the
ECO's record and its failing case, splice check's failing case, GDS XOR and its failing case). The three sign-offs
refused the flags together ("write [the record] in a run of your own"), so the same clone then ran each ECO
configuration alone with ``--record``: **SIGNOFF PASS** for ``ldpc_decoder_eco``, ``ldpc_decoder_1200_eco`` and
``ldpc_decoder_compact_eco`` (28 checks each, frozen among them, ``nets_rerouted`` 24 each, equal to the stage's
list). The sign-offs with the release bars (``--release``) on the ECO configurations were not run after that, for
want of time; that item is open. The first run, ``release-7cce357``, failed power, drop, goals and record on all three
ECO configurations because the configurations named the workload run without its case folder; commit da6e743 fixed
that line.

.. list-table:: Release 3.1 (run release-002d05b) against release 3.2 (run release-da6e743, --record sign-offs)
   :header-rows: 1

   * - Figure
     - 1.0 GHz
     - 1.2 GHz
     - Compact
   * - Setup slack, ps
     - +178.6 / +178.7
     - +11.6 / +11.7
     - +157.3 / +157.2
   * - Hold slack, ps
     - +10.8 / +10.8
     - +10.8 / +10.8
     - +9.9 / +9.9
   * - Workload power, mW
     - 148.85 / 148.85
     - 177.93 / 177.93
     - 148.63 / 148.63
   * - Worst drop, %
     - 0.659 / 0.659
     - 0.787 / 0.787
     - 0.667 / 0.667
   * - Placed cells
     - 57,759 / 57,759
     - the same
     - 57,804 / 57,804

The worst ``out_ready`` path at 1.2 GHz is ``out_ready`` to ``u_output.out_data[29]`` before and after, +11.6 and
+11.7 ps; after the ECO the bit-31 path from ``out_ready`` to ``u_output.out_data[31]`` has +20.9 ps, and ``skid_data[31]``
has +160.8 ps from ``u_output.state[2]`` (sign-off of ``ldpc_decoder_1200_eco`` in run ``release-da6e743``). The
slack of ``out_data[31]`` before the ECO was not read out of release 3.1's report, which this machine no longer holds.
The ECO layouts of runs ``release-7cce357`` and ``release-da6e743`` are the same files (DEF MD5 8d68951f... release,
f4633d2a... compact).
