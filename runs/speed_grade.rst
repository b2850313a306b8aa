1.2 GHz grade
=============

The 1.2 GHz grade is a new layout of release 1.1's function on release 1.1's outline and pins, built once at
0.833 ns and signed off under both configurations: ``ldpc_decoder`` (1.0 GHz) and ``ldpc_decoder_1200`` (1.2 GHz).
Release 1.1's patches were folded into the sources first (commit bd548c2), and CI passed on that commit in a fresh
clone with an empty HOME (14 steps, 15.4 min at 6 threads). The layout of the sign-off is built from commit 0613489.
Run ``signoff-0613489`` is the two whole sign-offs of that layout with ``--record``, which wrote runs/signoff.csv:

::

    SIGNOFF PASS ldpc_decoder_1200: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS ldpc_decoder: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Both gave every check of the whole run, and the project's own checks passed on the same layout (``make check-cells``,
``check-final-floorplan``, ``clock-report``, ``scan-sim``, ``xcheck``).

Release run
-----------

Release 2.0 is commit 657571c. Run ``release-4acd300`` built it from a fresh clone of commit 4acd300, whose files differ
from 657571c only in the README and two documents: ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` built the
layout from its RTL to GDS, signed it off under both configurations with the release bars, and ran the project's own
checks (59.4 min, exit 0). ``make handoff`` (20 s) and ``make check-views`` (0 failed) followed. The DEF of that run
equals the one that run ``signoff-0613489`` signed off (MD5 c5618451...). CI (``.ci/run``, 14 steps) passed on commit
657571c in a fresh clone with an empty HOME in 15.7 min at 4 threads, while the release run used the other cores.

::

    SIGNOFF PASS ldpc_decoder: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS ldpc_decoder_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  check-cells
    PASS  check-final-floorplan
    PASS  clock-report
    PASS  scan-sim
    PASS  xcheck
    figures: bench_frame_cycles=3930 bench_iteration_cycles=1310 synth_cells=50010 die_area_um2=57319
      core_area_um2=56268 cell_area_um2=10208 wire_length_um=4.4328e+05 power_mw=207.6 period_ns=0.833
      setup_slack_ns=0.020255 hold_slack_ns=0.011398 timed_endpoints=84970 exceptions=1 excepted_endpoints=0

Each configuration's record check compared the run's figures with those that run ``signoff-0613489`` wrote into
runs/signoff.csv (16 of 16 items each).

First placement
---------------

The first placement at 0.833 ns was run ``place-3a8029e``: the folded RTL, synthesized with the full and half adder
cells barred, on the frozen outline and pins, with scan flops, clock gates, 5% OCV and the uncertainty. The table gives
the worst setup path of each class at SS from ``flow/report_timing.tcl`` (placement parasitics, ideal clock, the
1.2 GHz constraints), then the same after the RTL changes below (``place-f06effe``) and at global route
(``grt-f06effe``, repaired, the same report):

==========================  ================  ================  ================  ==============================================
Class                       place-3a8029e     place-f06effe     grt-f06effe       Worst path (place-3a8029e)
==========================  ================  ================  ================  ==============================================
Loop stage                  +92.5 ps          +138.6 ps         +118.4 ps         ``state_r2`` to a lane's ``message_r3``
Loop write-back             +180.9 ps         +229.6 ps         +249.6 ps         control stage to a check memory's mask
Memory read                 +340.3 ps         +339.3 ps         +338.9 ps         channel LLR memory to ``llr_r1``
Memory write                +180.9 ps         +229.6 ps         +170.7 ps         as the write-back
Weight count                +146.5 ps         +130.5 ps         +141.2 ps         ``weight_count`` to ``syndrome_weight``
Status record               +420.5 ps         +387.6 ps         +383.6 ps         sequencer state to ``status_weight``
Status queue                +164.8 ps         +244.6 ps         +238.8 ps         ``skid_valid`` to ``queue``
Input stream                +92.7 ps          +92.1 ps          +77.0 ps          ``in_data[46]`` to the parser's ``plan_start``
``in_ready``                +109.0 ps         +224.1 ps         +209.5 ps         ``reset_n`` to ``in_ready``
``out_ready``               +54.4 ps          +94.6 ps          +62.1 ps          ``out_ready`` to ``skid_last``
Output stream               **-65.4 ps**      +90.9 ps          +100.0 ps         ``reset_n`` to ``out_valid``
``scan_out``                +3.7 ps           +22.3 ps          +53.9 ps          ``state_r5`` to ``scan_out[0]``
Reset                       +130.9 ps         -65.3 ps          +54.2 ps          ``rst_n`` to ``reset_n``
==========================  ================  ================  ================  ==============================================

The loop, the memories and the weight paths (review cases S2 and S8) had 90 ps or more at the first placement, so no
loop stage moved and the accumulator kept one stage: the bar on adder cells, which the ECO's synthesis had, is enough.
Only the output stream missed. The flow's own report at global route, with the tree built and the ports counted from
the mean arrival, read +25.5 ps (``reset_n`` to ``out_valid``) before the RTL change and +36.7 ps (``out_ready`` to
``out_last``) after it.

Changes and their causes
------------------------

- ``out_valid`` was gated by the shared reset register, which sits at the centre of its 15,800-register tree and left
  the 253 ps of the output budget 65 ps short. ``in_ready`` and ``out_valid`` now take two more registers of
  ``rst_n``, which the placer puts beside their pins (commit f06effe). The reset class then read -65.3 ps at placement,
  from ``rst_n`` to the new output copy, which the repair of the placed design mends with buffers (+54.2 ps at global
  route); its 550 ps budget at the pin has the whole rest of the cycle.
- ``out_ready`` enabled 132 registers, the skid buffer's among them. The skid registers now load every beat and hold it
  only while ``skid_valid`` is set, so ``out_ready`` enables 67 registers (+54.4 to +94.6 ps at placement).
- Synthesis bars the full and half adder cells for the whole design (commit 3a8029e), so that no sum becomes a chain
  of them, as the accumulator had (-438.7 ps at 1.0 GHz in the ECO's first placement).
- The power grid changed for the drop (below).

Power grid
----------

The block's own drop at 1.2 GHz is held to 1.18% by a goal in ``signoff/ldpc_decoder_1200.toml`` (review case S1).
The configuration may not set ``ir_drop_pct`` under ``[limits]`` itself, since the locked file sets it: sign-off stopped
with ``SIGNOFF ERROR: ... limits.ir_drop_pct is already set, to another value, by an included file``, so the bar is a
goal on the same figure. The first whole sign-off at 1.2 GHz (``full-f06effe``, release 1.1's grid) failed it::

    FAIL  goals        4 of 5 items passed, 0 s
            fail ir_drop_pct: 1.8354 (at most 1.18)

The drop of every cell and memory pin, binned in 20 um squares (worst in each, VDD, mV), was highest at the
check-state memories in the south-west band, 9 to 13 mV, and 5 mV or less in the logic band and 2 mV or less in the
north. Each check-state memory draws about 9 mW (its Liberty power and the 2.4 mW estimate) over an 8.36 um width. The
current ran sideways along M6 to a core M7 strap 4 to 5 um away, and the M9 strap over the memory had no M7 below it.
With the grid rebuilt by script on the routed database and one layer's resistance set near zero at a time, M6 took
5.4 mV off the worst memory, M3 and M4 2.8 mV, M7 1.8 mV and M8 1.6 mV. The grid of commit 0613489:

- M8 and M9 keep 1.6 um straps at half the pitch, 5.4 um, with 1.1 um of spacing for the kit's wide-metal rule, so each
  rail has 35 or 36 M9 pins in place of 18.
- The core's M7 pairs lie under every other M9 pair, with no metal added.
- A grid of the check-state memories puts two M7 pairs over each one, with a halo of 1 um so that the core's M7 straps
  stay in the channels between the memory columns.
- Core M5 goes from 5.4 to 3.6 um. With the rest in place (``pdn-grid1``), the worst point had moved to the memory
  clock taps at the row ends of the channels between the memory columns, 3 um of rail from the only M5 pair there.

The south rows of the drop map, the worst VDD drop in each 20 um square from x = 0 to 200 um, in mV, before
(``pdn-base3``) and after (``pdn-grid2``); the empty square holds no cell::

    before  y 60   11.4  9.1  3.7 11.9  9.6  4.3  2.6  2.6  2.3  0.5
            y 40   11.9  9.7  3.7 12.4 10.2  6.0   .   1.6  1.8  0.4
            y  0   12.3 10.1  4.1 12.9 10.6  4.8   .   1.0  1.0  0.6
    after   y 60    5.7  5.5  3.2  5.6  5.5  3.6  1.3  1.5  1.8  0.1
            y 40    5.8  5.6  2.0  5.7  5.6  1.7   .   0.6  0.6  0.1
            y  0    5.9  5.6  1.4  5.7  5.6  1.7   .   0.4  0.4  0.3

Sign-off's power and drop check on routed copies of the layout (``--only power,ir``, 1.2 GHz power):

==========================  ==========  ==========  ===========  ==================================================
Run                         VDD         VSS         Power        Worst place
==========================  ==========  ==========  ===========  ==================================================
pdn-base3 (release grid)    1.838%      1.772%      207.6 mW     check-state memory, row 2 part 0
pdn-grid1 (without M5)      1.32%       1.49%       207.9 mW     memory clock taps at (84.9, 54.8)
pdn-grid2 (commit 0613489)  0.838%      0.879%      207.7 mW     check-state memories
==========================  ==========  ==========  ===========  ==================================================

Taking one part back at a time on the final grid gave 1.11% / 1.30% without the memories' own M7, 1.03% / 1.38%
with M5 at 5.4 um, and 1.10% / 1.18% with M8 and M9 at 10.8 um; the M7 move alone is worth at most 0.01 points now.
Global routing has no overflow on the new grid (one track on M6 before); M5's capacity falls 3.6% and M7's use rises
from 11.4% to 11.7%. Run ``signoff-0613489`` measured 0.838% (5.87 mV) on VDD and 0.880% (6.16 mV) on VSS at
1.2 GHz, both at check-state memories. On the new layout the setup slack at 1.2 GHz is +20.3 ps against +39.5 ps
on the layout of commit f06effe, on the same ``out_ready`` path, and the layout has 661 more hold buffers.

Before and after
----------------

============================  ===================  ===================  ===================
Figure                        Release 1.1, 1 GHz   New layout, 1 GHz    New layout, 1.2 GHz
============================  ===================  ===================  ===================
Run                           eco-12bfe1c          signoff-0613489      signoff-0613489
Setup slack, SS               +131.0 ps            +187.3 ps            +20.3 ps
Worst setup path              weight accumulator   ``out_ready``        ``out_ready``
Hold slack, FF                +10.5 ps             +11.4 ps             +11.4 ps
Skew at the flops, sign-off   31.6 ps              21.4 ps              21.4 ps
Power on the workload         173.1 mW             173.6 mW             207.6 mW
Static drop, VDD / VSS        1.54% / 1.48%        0.701% / 0.736%      0.838% / 0.880%
Hold buffers                  2,810 (2.4%)         3,595 (2.9%)         3,595 (2.9%)
SLVT cells                    2.5%                 2.7%                 2.7%
Synthesized cells             50,203               50,010               50,010
Placed cells                  56,329               57,263               57,263
Wire length                   447,048 um           443,281 um           443,281 um
DRC, LVS                      0, clean             0, clean             0, clean
Frame period, workload        3,930 cycles         3,930 cycles         3,930 cycles
User data rate                4.69 Gb/s            4.69 Gb/s            5.63 Gb/s
============================  ===================  ===================  ===================

What failed on the way
----------------------

- ``full-f06effe``, the first whole sign-off at 1.2 GHz, found no GDS: a ``make picture`` started while the final
  stage ran in the same build re-ran that stage, which deletes its results first, so the GDS of the first run was
  gone. The GDS was written again and ``--only drc,lvs`` passed (``decks-f06effe``). One make at a time works on a
  build folder.
- The same run failed the drop goal (above) and ``record``, which had no rows for ``ldpc_decoder_1200`` yet. The whole
  1.0 GHz run on that layout (``full-f06effe-1000``) failed only ``record``: its setup slack (+206.5 ps) was more than
  2% of the period from release 1.0's recorded +171.1 ps.
- A drop run of the study with the 1.0 GHz design file and the 1.2 GHz constraints failed ``power``: the workload ran
  ``clk`` at 1 ns against the constraints' 0.833 ns. This is review case S3; the 1.2 GHz configuration has its own
  design file at 0.833 ns.

Not checked
-----------

- Memory timing, power and latency rest on the memories' typical-only views and the specification's power estimates.
- The DRC deck ran on sign-off's sample of 120 of the die's 600 windows.
- Sign-off's RTL-to-netlist check rests 3 of 49,983 compare points (``u_datapath.flip_count[3:1]``) on 20,000 random
  cycles; the equivalence check proves the final netlist against the synthesized one.
- The drop is fed over the block's M9 straps with every strap at the supply, not from a bump map.
