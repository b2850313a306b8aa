Release 1.0
===========

Release 1.0 is commit fad812c. Run ``release-fad812c`` rebuilt it from a fresh clone of that commit:
``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` built the frozen RTL (commit 099758e) to GDS and ran the whole
sign-off with the release bars and then the project's own checks, and ``make handoff`` and ``make check-views`` wrote
and read the hand-off views. The routed DEF equals that of runs ``restitch-m13`` and ``closure-c20f2e2`` byte for
byte (runs/scan_closure.rst). CI (``.ci/run``) passed on the same commit in a fresh clone with an empty HOME in 9.3
minutes (11 steps).

==============================================  ==========  ==========================================
Step                                            Time        Result
==============================================  ==========  ==========================================
``make signoff SIGNOFF_FLAGS=--release``        32.1 min    SIGNOFF PASS, 29 checks; own checks pass
``make handoff``                                14 s        every view written
``make check-views``                            2 s         0 failed
==============================================  ==========  ==========================================

Sign-off
--------

::

    PASS  slack        36 of 36 items passed, 302 s
    PASS  clocks       10 of 10 items passed, 920 s
    PASS  ir           2 of 2 items passed, 1230 s
    PASS  drc          3 of 3 items passed, 1560 s
    PASS  mutants      2 of 2 items passed, 1660 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_frame_cycles=3930 bench_iteration_cycles=1310 synth_cells=49663 die_area_um2=57319 core_area_um2=56268
      cell_area_um2=9994.9 wire_length_um=4.4096e+05 power_mw=172.86 period_ns=1 setup_slack_ns=0.17107
      hold_slack_ns=0.010457 timed_endpoints=84615 exceptions=1 excepted_endpoints=0
    SIGNOFF PASS ldpc_decoder: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  check-cells
    PASS  check-final-floorplan
    PASS  clock-report
    PASS  scan-sim
    PASS  xcheck

Nothing is open: ``signoff/pending`` is empty and the bench has no pending row. Frozen, antenna, rebuilt, levels and
faults had nothing to judge: the configuration freezes nothing (no ECO), the kit has no antenna rules, no view is
committed, the block holds no hardened block, and the project lists no faults of its own.

Against the first sign-off
--------------------------

==============================================  ========================  ========================
Figure                                          clean-17ed90a             release-fad812c
==============================================  ========================  ========================
Setup, SS, mode func                            +173.7 ps                 +171.1 ps
Setup, SS, mode shift (worst path)              +9,173.7 ps               +8,713.5 ps (from ``scan_en``)
Hold, FF, both modes                            +5.9 ps                   +10.5 ps
Timed endpoints                                 68,504                    84,615
Clock skew (sign-off)                           31.8 ps                   28.6 ps
Port registers from the mean (sign-off, SS)     13.4 ps                   13.1 ps
Insertion at SS, flops and memory pins          115 to 282 ps             120 to 264 ps
Static drop, VDD / VSS                          1.54% / 1.64%             1.54% / 1.48%
Power on the workload                           172.7 mW                  172.9 mW
Cell area (sign-off)                            10,196.6 um2              9,994.9 um2
Placed standard cells                           58,792                    55,880
Hold buffers, share of standard-cell area       5,212, 4.1%               2,809, 2.4%
SLVT cells                                      2.1%                      2.5%
Scan chains                                     1,971 to 1,972 flops      1,953 to 1,982 flops
Chain links across clock leaves                 7,740                     796
Outline and pins                                195.48 x 293.22 um        the same, frozen
Synthesized cells, sign-off's size count        49,663, 49,562            49,663, 49,562
Coverage, lines / branches                      99.3% / 98.9%             99.3% / 98.9%
Mutants, all / control                          96.7% / 85%               96.7% / 85%
DRC, LVS                                        0, clean                  0, clean
==============================================  ========================  ========================

Sign-off's size check counts the same 49,562 cells, now against the planned 49,000 (at most 73,500) where the earlier
limits gave 98,000 (at most 147,000).

Views
-----

``make check-views`` read every view in ``build/handoff/`` against the frozen outline, the budgets in
``interface.sdc``, the clock report's mean arrival and sign-off's port slack of this run::

    PASS lef obstructions: M1 to M7 over the whole outline, also obstructed above: M8 M9
    PASS slow lib budgets: 272 port arcs within their budgets from the mean arrival 231.5 ps
    PASS fast lib delays: every clock-to-output below the slow view's
    PASS lib against sign-off: sign-off's 6 worst port slacks within 60 ps of the Liberty figures'
    PASS netlist chains: lengths [1982, 1981, 1970, 1953, 1972, 1974, 1977, 1962]
    check_views: 0 failed

=======  ============  ===========  =======  ======  =========  ==============  ==========
Corner   Port          Arc          Liberty  Budget  Mean       Slack it        Sign-off
                                                     arrival    leaves          slack
=======  ============  ===========  =======  ======  =========  ==============  ==========
SS       in_data[44]   setup        113.6    400     231.5      224.9
SS       in_valid      hold         163.8    0       231.5      59.7
SS       out_data[11]  clk-out max  368.5    550     231.5      283.0
SS       in_ready      clk-out max  524.5    400     231.5      277.0
SS       out_ready     setup        6.4      550     231.5      182.1           171.1
SS       out_valid     clk-out max  437.7    550     231.5      213.8           200.1
FF       in_data[44]   setup        50.4     400     146.2      373.4
FF       in_valid      hold         109.2    0       146.2      29.0
FF       out_ready     setup        -5.3     550     146.2      279.1           272.3
FF       scan_out[4]   clk-out min  188.0    0       146.2      33.8            42.7
=======  ============  ===========  =======  ======  =========  ==============  ==========

Figures are in ps. A Liberty setup value is the data delay from the pin to the capturing register plus its setup,
less that register's clock arrival. With the budget counted from the mean arrival, an input leaves
1000 - 30 - budget - mean - setup, so ``out_ready`` at SS leaves 1000 - 30 - 550 - 231.5 - 6.4 = 182.1 ps. Sign-off
launches the budget from its reference register's late arrival and captures at its early one, which is why its slack
lies up to a few tens of ps from the Liberty figure. Sign-off names only the worst port of each kind, so the other rows
have no sign-off figure.

What each view showed:

- LEF: 195.48 x 293.22 um; 137 signal pins, on M4 on the west and east edges and on M5 on the south edge, as the
  frozen outline has them; VDD and VSS as 18 M9 straps each. Every metal layer from M1 to M9 is obstructed over the
  whole block, M8 and M9 too, because the block's grid uses them; the M9 straps stay pins, and the top routes no
  signal over the block (integration notes, Placement).
- Liberty: one view at SS (0.63 V, 100 C) and one at FF (0.77 V, 0 C), each written with one corner loaded and no
  driving cell on the ports. ``clk`` is the clock pin, with ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs
  (118.2 and 241.6 ps at SS, 78.6 and 154.2 ps at FF, at the smallest transition). Every input has setup and hold,
  every output a late and an early clock-to-output, ``scan_en`` included, and every FF delay is below its SS one.
- Netlist: scan-inserted, 15,771 scan flops and no plain flop, eight chains as ``make scan-sim`` traces them.
- SDC: ``func.sdc``, ``shift.sdc`` and ``interface.sdc`` equal the committed files. ``interface.sdc`` sources the
  sign-off command's helper for the mean arrival, so the integration notes give the budgets and the arrival as
  numbers for the top.
- Clock report: the arrival of all 34 memory clock pins at both corners, the flops' mean (231.5 ps at SS, 146.2 ps at
  FF) and spread (27.6 and 21.2 ps), and each memory type's modeled latency with its source.

The GDS and SPEF views were written but not read, and no top-level tool has read the LEF or Liberty views.
