Memory clock gating
===================

Release 3.0 gates each of the 34 memory clock pins with its port's own enable, in the memory wrappers, and builds both
layouts and all three configurations again from that RTL with release 2.1's floorplans and grids. The memories'
Liberty views charge 1.345 pJ at each edge of a clock pin whether or not the port is enabled, so release 2.1 paid
2.69 mW a pin at 1.0 GHz in every cycle, busy or idle.

Baseline
--------

Sign-off's per-instance power of release 2.1's layouts (run ``release-e6fe682``, ``power/instances.tsv`` of each
configuration), split by ``scripts/power_groups.py``. The memory estimates are the specification's per-memory figures
that sign-off adds on top of Liberty (45 mW at 1.0 GHz, 54 mW at 1.2 GHz). The clock tree holds the trunk, the tree
buffers, the memory taps and the clock gates, and flops and logic equal sign-off's sequential and combinational figures.

.. list-table:: Workload power of release 2.1, mW
   :header-rows: 1

   * - Group
     - ``ldpc_decoder``
     - ``ldpc_decoder_1200``
     - ``ldpc_decoder_compact``
   * - Memories, Liberty
     - 94.65
     - 112.93
     - 94.85
   * - Memories, estimates
     - 45.00
     - 54.00
     - 45.00
   * - Flops
     - 18.90
     - 22.65
     - 18.88
   * - Clock tree
     - 8.05
     - 9.65
     - 7.95
   * - Logic
     - 6.99
     - 8.37
     - 7.10
   * - Total
     - 173.59
     - 207.60
     - 173.77

Idle power
----------

``make idle-power`` simulates the final netlist from reset through a configuration packet that writes every register
with its default value, waits for ``in_ready`` to rise after the packet, which it does only when the planner has
finished (design review case P4), then dumps 2,000 cycles with ``in_valid`` low and ``out_ready`` high. The power
engine reads that window with the final parasitics and the typical libraries at 1.0 GHz, and the check fails above
30 mW. The memories count at their Liberty power alone. Every pin of the netlist took its activity from the dump
(100% annotated), but for the ungated clock tree, whose pins take the clock's definition.

On release 2.1's layouts, built from commit e6fe682 in the release run's clone, the check failed as it must::

    planner done: in_ready up 354 cycles after the configuration packet's last beat (cycle 864)
    window: cycles 865 to 2864, 864.250 ns to 2864.250 ns
    memory clock pins: 34, 34 toggling, 2.000 edges a cycle each on average
    idle power: 111.78 mW total, memories 94.30, sequential 10.23, clock 7.22, combinational 0.045 mW
    idle power: FAIL 111.78 mW is above the idle limit of 30 mW

The compact layout gave 111.63 mW. Of the 94.30 mW of memories, 91.46 mW is the 34 clock pins at 2.69 mW each and
2.84 mW leakage.

Gates and the tree
------------------

Each memory wrapper instantiates ``ldpc_clock_gate`` for each clock pin, with the port's enable as its enable and
``scan_en`` as its test enable. Synthesis gives 50,218 cells at 0.833 ns (50,010 before) and 50,965 at 1.0 ns for the
compact layout (49,979 before). The 12 bench runs and the four-state reset run pass on the RTL.

The trunk script now takes the 34 memory clock gates off the clock, and the finishing script hangs each gate on the
tree with a ``BUFx12f`` tap buffer behind it (design review cases P1 and P2). The first tree of release 3.0's layout
(run ``tree-first-d1a78bc``, with a first version of the tap scripts that was not committed), which used release 2.1's
tap points and delays and allowed 30 ps for the gate, failed the clock report at the tree
stage on three memory pins::

    g_check_row[0].g_check_part[0].u_check_ram.u_macro       rclk   slow   122.6    26.0   148.6    71   247.8  -103.4  FAIL
    g_check_row[3].g_check_part[1].u_check_ram.u_macro       rclk   slow   141.0    26.0   167.0    71   251.9   -87.6  FAIL
    g_llr_slot[1].g_llr_half[1].u_llr_ram.u_macro            clk    slow   230.4    92.5   322.9    74   244.9    83.2  FAIL

The timing of the slot 1 channel memory's chain showed the cause. From its tree net to the memory pin it took
93 ps at SS: 1 ps of stub, 24 ps in the gate, 19 ps in the tap buffer and 49 ps on the 65 um wire to the pin. The
placement estimate times that wire at about 0.036 kohm/um, nearly twice the M5 value that the tap model assumed, so
the model chose nets that landed early. The two early check-state pins had been moved onto the trunk, because the
8 ps charged for each gate already on a net outweighed the error of a later net. The channel memory had no net within
80 um early enough: the nearest tree drivers arrive at 131 to 137 ps.

Three changes followed. A gate may now be hung beside any buffer that a tree net feeds as well as beside the net's
driver, which gives far memories earlier points within reach (1,119 points instead of 551 nets on release 3.0's
layout). Two more passes move each gate with the measured gate and buffer delays, the wire resistance fitted to the
tap wires as they stand (0.0364 kohm/um after the second pass) and the flops' arrivals measured again, since the gates
load the upper tree nets and move the flops by up to 15 ps. Each gate already on a net costs 2 ps instead of 8.

.. list-table:: Memory clock pins with their modeled latency against their flops, worst gap, ps
   :header-rows: 1

   * - Layout
     - Release 2.1
     - First tree (tree stage)
     - Release 3.0 (final, clock report)
   * - Release, SS and FF
     - within 52.5
     - -103.4 to +83.2, 3 failed
     - -48.1 to +40.5
   * - Compact, SS and FF
     - within 47.9
     -
     - -55.0 to +60.5

The clock report of each final layout gives, for every memory clock pin, its gate, its tap buffer and the arrivals at
both, at SS and FF, and fails a pin that is not driven through a tap buffer behind a clock gate. Flop skew rose from
22.1 to 31.5 ps at SS on release 3.0's layout and from 24.7 to 33.6 ps on the compact one, within the 80 ps limit,
and insertion stays below 279 ps and 284 ps against 350 ps.

Enable paths into the gates
---------------------------

A gate is clocked earlier than its memory pin by its own delay, the tap buffer's and the wire's, so the enable paths
into the gates are a class of their own in the stage reports. At 1.2 GHz on release 3.0's layout, SS:

.. list-table:: Worst enable path into a memory clock gate, ps
   :header-rows: 1

   * - Stage
     - Release layout (0.833 ns)
     - Compact layout (1.0 ns)
   * - Placement, ideal clock (``3_place``)
     - +263.8, ``u_datapath.ctrl_stage[584]`` to a check-state write gate
     - +383.1, ``u_datapath.ctrl_stage[530]`` to a sign gate
   * - After the tree (``4_cts``)
     - +131.7, ``u_datapath.ctrl_stage[584]`` to ``g_sign_bank[1].g_sign_part[1]``'s gate
     - +215.9, ``u_input.u_transposer.writing`` to a slot 0 channel gate

The class loses about 130 ps to the early gate clock after the tree and keeps the largest margin of the block's
classes, so no enable path needed repair.

Equivalence
-----------

The new RTL gave both layouts new placed netlists, so CI's replay refused the kept certificates of release 2.1
(design review case P3), and the searches that follow a refusal ended with no answer in all 40 tries on the new
netlists, at 1 to 4 threads and budgets of 300 to 600 s. The checker's logs named the cause. No stage of the
synthesis ladder was read, because the stage netlists instantiate the memories and define none of them, and the
search alone paired the registers by name without their polarity. Every register is read from a QN pin, which the
ladder marks as inverted, so the search found no relation. With the black boxes appended to every stage, the ladder
was read but its 21 steps used up the budget with 98,595 points undecided.

The equivalence step now gives the search the last stage of synthesis alone, with the memories' black boxes defined in
it, and the ladder cut to that stage with its whole register map. Placement keeps that stage's instance names, so one
step relates every register. The claim is the same as before. The searches passed on both new netlists in every try:

.. list-table:: Searches guided by the last stage of synthesis
   :header-rows: 1

   * - Netlist
     - Threads
     - Searches
     - Time, s
     - Exit
   * - Release 3.0, release layout
     - 3, 1, 3
     - 3
     - 15, 21, 14
     - 0
   * - Release 3.0, compact layout
     - 3, 1, 3
     - 3
     - 15, 21, 14
     - 0

The certificates of the ``make equivalence`` searches are kept in ``tools/equivalence/`` (``make equivalence-keep``)
and replay in about 10 s. ``make equivalence-bad`` fails on both layouts, as it must. A search with no certificate of
release 3.0's netlist with one AND gate turned into an OR gate ended with no answer after three searches of 300 s
(exit 2), so the step failed on it, but the search did not name the difference.

Sign-off
--------

Run ``signoff-6075ead``: ``signoff run`` of each configuration with ``--record``, one at a time, on the layouts built
from commit 6075ead (release layout at 0.833 ns, compact layout at 1.0 ns), with the project's own checks on the same
layouts. No ECO stage was needed.

::

    SIGNOFF PASS ldpc_decoder_1200: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
      power_mw=177.45 period_ns=0.833 setup_slack_ns=0.0216 hold_slack_ns=0.004462
    SIGNOFF PASS ldpc_decoder: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
      power_mw=148.45 period_ns=1 setup_slack_ns=0.1886 hold_slack_ns=0.004462
    SIGNOFF PASS ldpc_decoder_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
      power_mw=148.88 period_ns=1 setup_slack_ns=0.1575 hold_slack_ns=0.009301
    PASS  check-cells, check-final-floorplan, clock-report, scan-sim, xcheck, idle-power (release and compact)

``make handoff`` and ``make check-views`` followed on the same layouts, with the compact views under the cell name
``ldpc_decoder_compact`` (0 failed on both). The tightest lines of the views against sign-off::

    1200   fast    in_data[0]    hold          123.3       0   152.6     21.3      4.5
    1000   fast    in_data[38]   hold          123.1       0   155.8     24.7      9.3   (compact)

The worst setup path at 1.2 GHz is ``out_ready`` to ``u_output.skid_valid`` (+21.6 ps, +20.3 ps before). The worst
hold path is ``in_data[0]`` to ``u_input.u_parser.beat_data[0]`` at FF (+4.5 ps, +11.4 ps before). In mode ``shift``
the worst path is ``scan_en`` to the test enable of a sign memory's gate (+8,731.7 ps at SS).

.. list-table:: Power before and after by group, mW (sign-off's workload at the typical corner; idle by ``make idle-power``)
   :header-rows: 1

   * - Group
     - 1.0 GHz, 2.1
     - 1.0 GHz, 3.0
     - 1.2 GHz, 2.1
     - 1.2 GHz, 3.0
     - Compact, 2.1
     - Compact, 3.0
   * - Memories, Liberty
     - 94.65
     - 69.66
     - 112.93
     - 82.96
     - 94.85
     - 69.79
   * - Memories, estimates
     - 45.00
     - 45.00
     - 54.00
     - 54.00
     - 45.00
     - 45.00
   * - Flops
     - 18.90
     - 18.93
     - 22.65
     - 22.69
     - 18.88
     - 18.84
   * - Clock tree
     - 8.05
     - 7.94
     - 9.65
     - 9.51
     - 7.95
     - 8.26
   * - Logic
     - 6.99
     - 6.92
     - 8.37
     - 8.29
     - 7.10
     - 7.00
   * - Workload total (goal)
     - 173.59
     - 148.45 (163)
     - 207.60
     - 177.45 (195)
     - 173.77
     - 148.88 (163)
   * - Idle, typical corner
     - 111.78
     - 19.50
     -
     - 22.81
     - 111.63
     - 19.86

The memories' Liberty power fell by 25.0 mW at 1.0 GHz, about 9.3 of the 34 clock pins a cycle. The specification
expected about 14 mW, because it took the loop as busy in about 99% of cycles. In the workload's activity the
check-state memories' read and write pins run in 85.2% of cycles, the sign memories' in 32.6% and the channel
memories' in 56.8%. The check-state pins are then idle about 3.6 pin-cycles a cycle where the specification counted
0.3, the sign pins 4.0 (3.7) and the channel pins 1.7 (1.3). The clock tree lost 0.1 mW: the 34 gates and their tap buffers replace the 34 tap buffers of release 2.1, and the
gated tap wires switch less. Idle, the memories draw only their leakage (2.84 mW), and the 34 memory clock pins show
no edge in the window.

The compact layout's drop rose although its power fell: 0.882% on VDD and 0.987% on VSS against 0.706% and 0.744%
before, within its 1.14% limit. Its worst points lie at the tap buffers ``macro_tap_17`` and ``macro_tap_0`` near
(51, 61) um, where seven tap buffers (``BUFx12f``) and their gates stand within 3 um of one another, at one tree
point. On the release layout the
drop fell to 0.625% and 0.658% at 1.0 GHz and 0.748% and 0.787% at 1.2 GHz, with its worst points at check-state
memories as before. Spreading the gates of one tree point was not tried.

What was not checked: the idle figure at 1.2 GHz has no limit of its own (the 30 mW limit is at 1.0 GHz) and was run on
the release layout only; the idle run has no cell delays, so glitches on the gated clocks are not counted; and the
DRC deck ran on one sample of windows in each whole run, not on the whole die.

Release run
-----------

Run ``release-21e38bb``: ``make signoff THREADS=14 SIGNOFF_FLAGS=--release`` in a fresh clone of commit 21e38bb with an
empty HOME, outside the working tree, 02:10 to 03:40 UTC (89 min). It built both layouts from the RTL to GDS side by
side, signed off the three configurations one at a time with the release bars, and ran the project's own checks on
each layout (exit 0). The clone has no lock folder beside it, so ``lock`` was not applicable there; CI runs
``signoff lock``.

::

    SIGNOFF PASS ldpc_decoder: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS ldpc_decoder_1200: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    PASS  check-cells, check-final-floorplan, clock-report, scan-sim, xcheck (release)
    idle power: 19.50 mW total, memories 2.84, sequential 10.25, clock 6.37, combinational 0.045 mW
    PASS  idle-power (release)
    SIGNOFF PASS ldpc_decoder_compact: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    PASS  check-cells, check-final-floorplan, clock-report, scan-sim, xcheck (compact)
    idle power: 19.86 mW total, memories 2.84, sequential 10.23, clock 6.75, combinational 0.042 mW
    PASS  idle-power (compact)

Both DEFs of the run equal those that run ``signoff-6075ead`` signed off: MD5 8f5a67aaf384c7a6274df22e37a87bb2
(release layout) and 520c19855b72e5edaba152e62d02dc25 (compact layout). The run's script went on to the 1.2 GHz idle
figure and the hand-off, and was stopped there to land; both had run in the working tree on the same layouts.
Releases 2.0 and 2.1 stay commits 657571c and 161ae8b.

CI
--

CI (``.ci/run``, fresh clone, empty HOME, ``THREADS=8``) passed all 24 steps on commit 12d6052 in 1,370 s of wall time
(run ``ci-12d6052``, 03:43 to 04:06 UTC, nothing else running), and on commit 6f4a7d3 in 1,671 s of steps beside a
whole sign-off (run ``ci-6f4a7d3``). The equivalence steps replayed the new certificates in 14 and 20 s. Against
release 2.1's run ``ci-70b148f`` (985 to 1,022 s), these steps took longer:

.. list-table:: Steps that moved, s
   :header-rows: 1

   * - Step
     - ``ci-70b148f``
     - ``ci-12d6052``
   * - ``signoff-sources`` (lock, design, bench, coverage, mutants)
     - 313
     - 383
   * - ``flow-to-global-placement``, release and compact
     - 48, 42
     - 69, 68
   * - ``signoff-early``, release and compact
     - 196, 183
     - 286, 275

CI is therefore over its 20-minute aim by about 3 minutes. The cause of each step's growth was not isolated, and no
step was moved out of CI.
