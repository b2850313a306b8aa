Release 3.3: hard reads in min-sum, and the flag in the sources
===============================================================

A frame of hard reads, whose LLRs all have magnitude 0, was reported passed with the all-zero word whenever it
switched to min-sum. With every magnitude 0, each check's min1 is 0, every check-to-variable message is 0, and so is
every sum. The rule "L = 0 decides 0" then set every decision to 0, the all-zero word satisfies every check, and the
decision pass passed. Release 3.3 decides a sum of 0 by the LLR's sign bit, which the node processor registers beside
the sum at R3 (tetouan-ldpc specification, Min-sum mode). Such a frame now runs to its limit and is reported failed
with its channel hard decisions.

The change is in the node processor of all 16 lanes, too many gates for the spare cells, so both layouts were built
again. Release 3.2's high-error flag (status bit 31), a metal-only ECO until now, was folded into ``rtl/``, the model,
the bench and the cases at the same time, so the layouts, sign-off and CI all read the delivered sources. ``eco/``
keeps the ECO outside the build; it runs at commit 30ef2c3.

Tests
-----

The length case ends with two hard-read frames of the default table, with 8 and 4 wrong signs. The first stalls in
flipping mode, switches at pass 8 and fails at pass 16 with its channel signs as data; the second converges in two
flipping passes. The generator refuses the case unless a copy of the model whose zero sum decides 0 sends the first
frame as the all-zero word and reports it passed. The bench fails the length case if none of its hard-read frames
switches and fails.

.. list-table:: Failing designs of the bench (``make bench-bad``)
   :header-rows: 1

   * - Design
     - Run
     - First error
   * - ``zero_sum_decides_0.patch``
     - length
     - frame 4 data beat 0: 00000000000000000, expected 046fba8dc1fb7672d (38 bits differ)
   * - ``flag_stuck.patch``
     - backpressure
     - frame 1 high-error flag 0, expected 1 with weight 356
   * - ``flag_290.patch``
     - backpressure
     - frame 3 high-error flag 0, expected 1 with weight 288
   * - ``flag_held_side.patch``
     - backpressure
     - frame 1 high-error flag 0, expected 1 with weight 356
   * - ``single_weight.patch``, ``held_weight.patch``, ``uncleared_weight.patch``
     - weight_queue
     - frame 0 weight 90, expected 8; frame 0 weight 2304, expected 8; frame 1 weight 2312, expected 2304

The back-pressure run on the workload case still fails for want of a flagged status beat from the skid register. With
a harmless patch in place of the list, the target failed (``+test=length passed``), as it must. The model's tests of
the rule passed, and their failing case with the old rule found frames passed with other data (72 tests in all).

The rule changed three cases, which were generated again: the data of failing frames in ``limits`` and ``zeros``, and
the second frame of ``minsum``. That frame's decision pass used to fail below the limit and min-sum resumed to pass at
pass 9. With the new rule it runs on to fail at the limit. Among 11,156 frames of a search with 80 to 140 wrong signs
(window 1, firm, hard, soft and low-noise channels), 20 resumed after a failing decision pass and all 20 failed at
the limit. Two more searches for a frame that resumes and then passes (50 to 140 wrong signs, about 10 and 6 minutes
on six processes) found none. The case now takes a frame of the same kind that fails at the limit of 16
(``FFFFMDMMMMMMMMMD``), so the seeded pass after a failing decision pass is still exercised.

What failed on the way
~~~~~~~~~~~~~~~~~~~~~~

- The hard-read frames first had a case and a bench run of their own. The whole sign-off of ``ldpc_decoder`` on
  84de420 failed its design check on 13 runs (``bench/runs``, at most 12), so they moved into the length case.
- ``make check-views`` failed on the release layout's netlist (``63 without scan``). These were the first hand-off
  views built with spare cells, and the check counted the 63 plain spare flops as scan flops left out. The check now
  counts spare flops apart, and the compact bad case holds a plain flop that is not a spare, on which it fails.

Layouts
-------

Both layouts were built from the sources of commit 873a739 (the RTL of 7b93e29) with 7 threads each, side by side, in
under two minutes of wall time (22:52 to 22:54 UTC), with release 3.1's floorplans, grids, clock scripts and spare
groups. The flow's final report gave +4.7 ps of setup at 0.833 ns on the release layout and +176.3 ps at 1.0 ns on
the compact one. The equivalence searches of both placed netlists against the RTL passed at the first try, and their
certificates are kept in tools/.

Run ``signoff-873a739`` is ``make LAYOUT=release signoff-layout`` and ``make LAYOUT=compact signoff-layout`` with
``SIGNOFF_FLAGS=--record`` and 14 threads, one after the other::

  SIGNOFF PASS ldpc_decoder: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS ldpc_decoder_1200: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS ldpc_decoder_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every own check passed on both layouts (``check-cells``, ``check-final-floorplan``, ``clock-report``, ``scan-sim``,
``xcheck``, ``idle-power``, ``check-spares`` and ``check-spares-bad``), and so did ``make handoff`` and ``make
check-views`` of both (0 failed).

.. list-table:: Release 3.2 (ECO layouts, run release-da6e743) and release 3.3 (run signoff-873a739)
   :header-rows: 1

   * - Figure
     - Release 3.2
     - Release 3.3
   * - Setup slack at SS, 1.0 GHz
     - +178.7 ps
     - +179.0 ps
   * - Setup slack at SS, 1.2 GHz
     - +11.7 ps
     - +12.0 ps
   * - Setup slack at SS, compact
     - +157.2 ps
     - +178.9 ps
   * - Hold slack at FF, release layout
     - +10.8 ps
     - +10.8 ps
   * - Hold slack at FF, compact
     - +9.9 ps
     - +8.7 ps
   * - Workload power, 1.0 GHz
     - 148.85 mW
     - 148.63 mW
   * - Workload power, 1.2 GHz
     - 177.93 mW
     - 177.67 mW
   * - Workload power, compact
     - 148.63 mW
     - 148.72 mW
   * - Worst drop, 1.0 GHz
     - 0.659%
     - 0.659%
   * - Worst drop, 1.2 GHz
     - 0.787%
     - 0.788%
   * - Worst drop, compact
     - 0.667%
     - 0.666%
   * - Idle power, release layout at 1.0 GHz
     - 20.04 mW
     - 19.85 mW
   * - Idle power, compact
     - 19.63 mW (release 3.1, run release-002d05b; not recorded for 3.2)
     - 19.58 mW

The worst setup path is ``out_ready`` to ``u_output.out_last`` in every configuration. At 1.2 GHz, bit 31's paths
have +34.1 ps (``out_ready`` to ``out_data[31]``) and +264.8 ps (to ``skid_data[31]``), and the node processors'
decision registers, which take the new zero test, have +266.8 ps at worst. At 1.2 GHz the idle power is 23.24 mW
(``make idle-power IDLE_PERIOD_NS=0.833``, no limit of its own).

.. list-table:: Own checks of run signoff-873a739
   :header-rows: 1

   * - Check
     - Release layout
     - Compact layout
   * - Placed cells, with and without the 945 and 720 spares
     - 57,773, 56,828
     - 57,441, 56,721
   * - Hold buffers, SLVT share
     - 2.5% (3,086), 2.4%
     - 2.2% (2,755), 2.7%
   * - Flop skew, SS and FF
     - 27.0, 19.4 ps
     - 33.9, 25.6 ps
   * - Insertion, SS
     - 119.7 to 282.1 ps
     - 116.5 to 276.8 ps
   * - Memory pins against their flops
     - -36.9 to +51.0 ps
     - -30.8 to +58.6 ps
   * - Port registers against the mean, SS and FF
     - 14.6, 10.9 ps
     - 19.5, 13.9 ps
   * - Scan chains
     - 8 of 1,968 to 2,001 flops
     - 8 of 1,968 to 1,995 flops
   * - Spare reach
     - 24.02 um
     - 24.22 um

Release run
-----------

Run ``release-21cef98`` ran ``make layouts THREADS=7`` and then ``make signoff THREADS=14 SIGNOFF_FLAGS=--release``
in a fresh clone of commit 21cef98 with an empty HOME, from 00:29 to 01:14 UTC (44 minutes). Both DEFs equal those
of run ``signoff-873a739`` byte for byte (SHA-256 bc11ed4b... for the release layout, 7c5cc1e2... for the compact
one), and so do the setup, hold and power figures of the three configurations. The log's lines::

  SIGNOFF PASS ldpc_decoder: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS ldpc_decoder_1200: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS ldpc_decoder_compact: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

``lock`` is not applicable in a clone without the lock folder; CI runs sign-off's lock check. Every own check passed
on both layouts, idle power 19.85 and 19.58 mW. The hand-off views were not built in this clone; those of run
``signoff-873a739`` were built from the same DEFs.

CI passed all 23 steps on commit 21cef98 in 682 s (run ``ci-21cef98``, runs/ci.rst).

Not run in this record: a flat timing of a top that holds either layout.
