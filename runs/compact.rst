Compact derivative
==================

The compact derivative is a new layout of release 2.0's RTL in the cost-down controller's slot of 160.92 x 293.22 um
(47,185 um2), signed off at 1.0 GHz under the configuration ``ldpc_decoder_compact``. It is synthesized at 1.0 ns
from the same sources (50,001 cells, 28,576 um2, against 50,032 cells and 28,583 um2 at 0.833 ns; synthesis takes
about 10 s, so CI holds both), and placed in the slot with release 2.0's pins at their heights, the east pins on the
new east edge (``flow/outline_compact.json``, written by ``scripts/slot_outline.py``). Its starting utilization is
0.649.

Release run
-----------

Release 2.1 holds release 2.0's layout with both its grades and the compact derivative. Run ``release-e6fe682`` built
it from a fresh clone of commit e6fe682 with an empty HOME, outside the working tree:
``make signoff THREADS=7 SIGNOFF_FLAGS=--release`` built both layouts from the RTL to GDS side by side (5 min), signed
them off one configuration at a time with the release bars, and ran the project's own checks on each layout (exit 0).
``make handoff`` and ``make check-views`` followed for each layout (0 failed on both). The run took 195 min in all,
because the DRC samples below ran beside it; each sign-off took 51 to 62 min instead of about 26. The clone has no
lock folder beside it, so sign-off's ``lock`` check was not applicable there; CI runs ``signoff lock`` instead.

::

    SIGNOFF PASS ldpc_decoder: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS ldpc_decoder_1200: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    PASS  check-cells (release)
    PASS  check-final-floorplan (release)
    PASS  clock-report (release)
    PASS  scan-sim (release)
    PASS  xcheck (release)
    SIGNOFF PASS ldpc_decoder_compact: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    PASS  check-cells (compact)
    PASS  check-final-floorplan (compact)
    PASS  clock-report (compact)
    PASS  scan-sim (compact)
    PASS  xcheck (compact)
    figures (ldpc_decoder_compact): synth_cells=49979 die_area_um2=47185 cell_area_um2=10161
      wire_length_um=4.6856e+05 power_mw=173.77 period_ns=1 setup_slack_ns=0.14143 hold_slack_ns=0.011474

Both DEFs of the run equal the ones signed off before: release 2.0's layout has the MD5
c56184511d870dc91ef2f97e993dca92, that of release 2.0 and run ``signoff-0613489``, and the compact layout
90e39455a18fc5442beb33dd22687538, that of run ``signoff-compact-6fa39f3``. Each configuration's ``record`` check
compared the run's figures with its rows in runs/signoff.csv (16 of 16 items each). The RTL-to-netlist check rested 2
compare points on random cycles on release 2.0's layout (``u_datapath.flip_count[1]``, ``[2]``) and 3 on the compact
one (``flip_count[1]`` to ``[3]``); its equivalence check proved each final netlist against the synthesized one.

Floorplan study
---------------

Both arrangements of the plan were built by ``flow/floorplan.py`` (plans ``checks-west`` and ``signs-west``) and run
to global placement on the same netlist, at commit c34b8a3 with 7 threads (runs ``floorplan-checks-west`` and
``floorplan-signs-west``). The channel memories stand at the core's top in two facing pairs with 8 um pin channels, so
the band below them is 122.2 um high. The south-west corner is free of memories and halos up to x = 13 um. The towers
of check-state memories keep release 2.0's 10 um pin channels, and the sign memories keep their 12 um channel between
parts 1 and 2. The 23 um left in the band is split between the gap between the two tower pairs (12 um) and the
channel in front of the sign memories' part 0 (11.2 um). The figures are from ``make compare-floorplan`` at the slow
corner in the functional mode (1.0 GHz constraints, scan flops, clock gates, 5% OCV, 30 ps uncertainty, ideal clock).
Density is the cell area over the area outside the memory halos in each region: the north-west strip west of the
channel memories, the output corner (the east 40 um above the band's memories), and the rest of the band below the
channel memories.

==========================================  ====================  ====================
Figure                                      checks-west           signs-west
==========================================  ====================  ====================
Worst setup slack (ps)                      -22.7                 +147.3
Worst loop slack, register to register      +244.3                +221.6
Global-route usage                          17.19 %               18.34 %
Global-route overflow (edges)               1                     4
Density, north-west strip                   0.487                 0.480
Density, loop band                          0.586                 0.578
Density, output corner                      0.492                 0.604
Longest clock pin to sink (um)              343.0                 343.7
==========================================  ====================  ====================

.. image:: compact_checks_west_gp.png
   :width: 45%

.. image:: compact_signs_west_gp.png
   :width: 45%

The worst setup path of ``checks-west`` runs from the output stream's reset copy ``output_reset_n`` to ``out_valid``.
At global placement that register lay beside the reset pin in the south-west, about 190 um from ``out_valid``,
and after repair the path had +78.5 ps at detailed placement (below). The loop's worst path in both lies inside a lane's node processor, so the arrangement moves it by
only 23 ps. The two differ in where the output unit goes: with the sign memories east, it sits beside the east pins
and above the memories it reads. With them west, the placer pulled it across the band to the sign memories at the
west edge, 100 um from its pins, and the output corner filled with loop logic to 0.60. The overflow of ``checks-west``
is one edge in the channel of the first tower pair, and that of ``signs-west`` four edges in the band above the sign
memories. ``checks-west`` was carried to routing: it keeps release 2.0's data flow, the output stream stays short,
and its band has the lower usage.

The placement density of the derivative is 0.64 (``flow/config_compact.mk``). The cells fill 0.49 to 0.59 of the free
area in each region at global placement, so a target a little above the loop band's fill spreads them without
pushing logic into the gaps between the memory columns.

First layout
------------

``make LAYOUT=compact final gds`` at 8 threads built the chosen arrangement from the netlist to GDS in 2 min 38 s
(layout of commit 6fa39f3, the first whose flow takes the layout's own settings file). The worst path of each class
at detailed placement, from ``flow/report_timing.tcl`` (placement parasitics, ideal clock, 1.0 GHz constraints):

==========================  ===========  ==============================================================
Class                       Slack        Worst path
==========================  ===========  ==============================================================
Loop stage                  +271.7 ps    a lane's ``message_r3`` to ``magnitude_new_r4``
Loop write-back             +449.1 ps    control stage to a check memory's write mask
Memory read                 +510.2 ps    sign memory to ``sign_r1``
Weight count                +251.5 ps    ``weight_count`` to ``syndrome_weight``
Input stream                +164.7 ps    ``in_valid`` to the parser's ``in_ready``
``out_ready``               +209.2 ps    ``out_ready`` to ``out_data``
Output stream               +78.5 ps     ``output_reset_n`` to ``out_valid``
==========================  ===========  ==============================================================

Global routing after repair left 6 gcell edges one track over on M6 (17.88% of the tracks used), all at the east
edge of the check-state memory of row 0, part 1 (x = 22.8 um, y = 35 to 47 um). They are wires from the lane logic
that the placer put west of the first tower, in the strip beside the clock and reset pins, crossing the memory on M6,
the only horizontal layer above it that is not blocked. Detailed routing ended with 0 violations and sign-off's
routing check passed. Release 2.0's layout has no overflow at 13.08%.

One attempt to remove the overflow failed. A soft blockage over the corner strip west of the first tower (run
``exp-corner``, the same netlist and settings) kept the lane logic out of it, but the logic then crowded the tower
pair's channel and the band above it: global routing left 12 edges over (on M3, M5, M6 and M7 at y = 71 to 83 um) at
18.84% usage. The floorplan without the blockage was kept. The same trial first stopped at the clock tree, because
placement's repair had put a slew buffer on a scan link and the scan restitch took only a flop or a port there. The
restitch now takes such a buffer off the link, and removes it when the link was all that it drove (commit cb4de59);
the chosen layout has no such buffer, so its restitch is unchanged.

Sign-off
--------

The first whole sign-off of ``ldpc_decoder_compact`` on this layout (run ``full-compact-6fa39f3``, 26.8 min at
8 threads) passed every check but ``record``, which needs a row of the configuration in runs/signoff.csv:

::

    SIGNOFF FAIL ldpc_decoder_compact (not signed off): 28 passed; failed: record; not applicable: frozen, antenna,
      rebuilt, levels, faults
        error run: runs/signoff.csv has no row for ldpc_decoder_compact: run once with --record, and commit it

Run ``signoff-compact-6fa39f3`` repeated it on the same layout with ``--record`` (25.7 min), which wrote the
configuration's rows into runs/signoff.csv, with the same figures:

::

    SIGNOFF PASS ldpc_decoder_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: bench_frame_cycles=3930 bench_iteration_cycles=1310 synth_cells=49979 die_area_um2=47185
      core_area_um2=46209 cell_area_um2=10161 wire_length_um=4.6856e+05 power_mw=173.77 period_ns=1
      setup_slack_ns=0.14143 hold_slack_ns=0.011474 timed_endpoints=84970 exceptions=1 excepted_endpoints=0

The worst setup path at SS is ``out_ready`` to ``out_last`` (+141.4 ps), the worst hold path at FF a loop stage
(``word_r7`` to ``word_r8``, +11.5 ps), shift mode has 8.74 ns of setup on ``scan_en``, and the drop is 0.744% at
173.8 mW. The DEF that both runs read has the MD5 90e39455... .

No timing, electrical or drop violation was left, so no ECO stage was run on the routed database. The project's own
checks on the same layout passed: ``make LAYOUT=compact check-cells`` (hold buffers 2.4%, SLVT 2.0%),
``check-final-floorplan`` (utilization 0.649, chains 1,961 to 2,001), ``clock-report`` (0 failed) and ``scan-sim``
(all eight chains shifted, 0 wrong bits).

Power grid and drop
-------------------

The grid script was not changed. Its straps are set by pitch from the core's edge, so the compact core gets 29 M9
straps of each rail, which sign-off takes as the supply pins. The drop map (``scripts/drop_map.py`` on sign-off's
``ir/VDD.voltage.csv``, worst VDD drop in each 20 um square, mV, x = 0 to 160 um) shows the check-state memories as
the hot spots, as in release 2.0, and nothing above 4.9 mV:

::

    y   120    1.6   1.5   1.3   1.2   1.9   1.0   1.0   0.6
    y   100    1.8   1.6   2.4   2.2   2.2   1.5   2.0   1.3
    y    80    2.9   1.4   1.9   3.6   2.3   2.0   1.9   1.2
    y    60    4.8   4.6   4.6   4.7   1.6     .   2.7   1.3
    y    40    4.9   4.7   4.7   4.8   3.6     .   1.0     .
    y    20    2.1   1.8   3.5   3.2   1.7     .   1.6   1.3
    y     0    4.9   4.7   4.8   4.8   1.8     .   0.4     .
    worst 4.9 mV, 0.706% of 0.7 V

VSS reads 5.2 mV (0.744%) at the same places. Both are within the derivative's 1.14%, so the grid stayed as it is.

Release 2.0 against the derivative
----------------------------------

Release 2.0's column is its 1.0 GHz sign-off (run ``signoff-0613489``) and the own checks on that layout; the
derivative's is run ``signoff-compact-6fa39f3`` and the own checks on its layout.

==========================================  ======================  ======================
Figure                                      Release 2.0, 1.0 GHz    Compact, 1.0 GHz
==========================================  ======================  ======================
Die                                         195.48 x 293.22 um      160.92 x 293.22 um
Die area                                    57,319 um2              47,185 um2
Synthesis                                   50,010 cells, 0.833 ns  49,979 cells, 1.0 ns
Cells placed, with scan and repair          57,263                  56,682
Standard-cell area                          10,208 um2              10,161 um2
Global-route usage, overflow                13.08%, 0               17.88%, 6 edges
Wire length                                 443,280 um              468,558 um
Worst setup slack, SS                       +187.3 ps               +141.4 ps
Worst hold slack, FF                        +11.4 ps                +11.5 ps
Skew across flops (sign-off)                21.4 ps                 24.5 ps
Insertion, latest flop, SS                  261.2 ps                276.1 ps
Memory pin plus latency from its flops      52.5 ps                 47.9 ps
Power on the workload                       173.6 mW                173.8 mW
Static drop, VDD and VSS                    0.70%, 0.74%            0.71%, 0.74%
Hold buffers                                3,595 (2.9%)            2,926 (2.4%)
SLVT cells                                  2.7%                    2.0%
==========================================  ======================  ======================

The derivative saves 10,134 um2 a decoder. Its setup margin at 1.0 GHz is smaller because it is built and repaired at
1.0 ns, while release 2.0's layout is built at 0.833 ns. In both, the worst path runs from ``out_ready`` to
``out_last``. Its wire is 6% longer and its tracks are busier in the narrower band, and it meets every limit of the
1.0 GHz grade with the tighter drop limit.

DRC on more windows
-------------------

Sign-off's DRC runs the flow's KLayout deck on a sample of 102 of the compact die's 510 windows of 10 um. Run
``drc-compact`` drew four more samples of the compact layout (DEF MD5 90e39455..., built again from commit e6fe682
in the working tree), each with ``signoff run signoff/ldpc_decoder_compact.toml --only drc --seed N -j 4`` (seeds 3
and 4) or ``-j 3`` (seeds 2 and 5) and an ``--out`` folder of its own, side by side with the release run; they took
36 to 45 minutes each.

====  =======  =======  ==========================================================
Seed  Windows  Verdict  Markers in rules that stock blocks break too (not judged)
====  =======  =======  ==========================================================
1     102      pass     109,827 in 12 rules (the release run)
2     102      pass     114,288 in 13 rules
3     102      pass     112,792 in 12 rules
4     102      pass     112,215 in 13 rules
5     102      pass     112,816 in 13 rules
====  =======  =======  ==========================================================

The five samples together draw 510 windows with repeats. If the draws are independent and uniform they cover about
two thirds of the die (1 - 0.8^5); how many distinct windows they hold was not measured. The windows that no sample
drew have not been through the deck.

Equivalence in CI
-----------------

On the machine kind of the release run, the equivalence checker's search of a placed netlist against the RTL ended
with no answer in most searches, and CI failed there on commits fbbe618 and 402a525 (README, Status). Of 28 searches
of the two placed netlists on the evening of 2026-12-21, 4 passed: release 2.0's netlist once (204 s, one thread) and
the compact one three times (86 to 108 s); tools/README.rst lists the settings tried. The certificates of the first
passing search of each netlist are kept in ``tools/equivalence/`` with the checksums of the reference and netlist
they prove, and the equivalence step replays them before any search.

Run ``ci-2b7df1b``: ``bash .ci/run`` with ``THREADS=8`` and an empty HOME in a fresh clone of commit 2b7df1b, 19:53
to 20:21 UTC. All 24 steps passed; the equivalence steps' lines of its log are kept with the certificates
(``tools/equivalence/ci-2b7df1b.log``). The CI's own lines::

    -- flow-to-global-placement passed in 70 s
    -- equivalence passed in 10 s
    -- equivalence-bad passed in 6 s
    -- signoff-early passed in 524 s
    -- flow-to-global-placement-compact passed in 60 s
    -- equivalence-compact passed in 10 s
    -- equivalence-bad-compact passed in 6 s
    -- signoff-early-compact passed in 281 s
    24 passed, 0 failed

Run ``ci-adf7b99``: the same on commit adf7b99, the head after the equivalence step's last change, 20:27 to 20:50
UTC with nothing else running. All 24 steps passed, in 1,390 s of steps (23 min); the equivalence steps took 10 and
7 s, their failing cases 6 and 4 s, the early sign-offs 424 s (both grades) and 181 s (compact), and sign-off's
checks on the sources 395, 77 and 10 s.

Run ``ci-a6eb299``: the same on commit a6eb299, where the early sign-offs of a layout's configurations run side by
side, 21:02 to 21:18 UTC with nothing else running. All 24 steps passed, in 985 s of steps (16 min): the early
sign-offs 202 s (both grades) and 187 s (compact), the equivalence steps 6 and 7 s, their failing cases 4 s each, and
sign-off's checks on the sources 301, 48 and 11 s.

Run ``ci-70b148f``: the same on commit 70b148f, whose failing cases count only the checker's refusal of the
certificate, 21:21 to 21:38 UTC. All 24 steps passed, in 1,022 s of steps (17 min).

Each failing case turns the placed netlist's first two-input AND gate into an OR gate and replays the kept
certificate with no search: the checker refused the certificate on both layouts, and the step failed as it must. The
step's proof of a changed netlist rests on the search again until a new certificate is kept (README, open points).

What was not run
----------------

The DRC deck ran on five samples of windows, not on the whole die (above). The derivative was not timed flat with a
top, and only orientation N was signed off.
