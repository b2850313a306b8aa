Syndrome weight ECO (release 1.1)
=================================

Release 1.1 adds the syndrome weight to status bits 43:32 as an ECO on the routed release 1.0 database (commit
fad812c). ``make eco`` applies ``eco/*.patch`` to a copy of the sources, synthesizes the copy, computes the database
edits, and runs the ECO stage (``flow/eco.tcl``) on the release's ``6_final.odb``; the flow's final report and GDS
steps follow. All of ``make eco`` takes 75 s on 8 threads and gives the same DEF on every run. Run ``eco-12bfe1c`` signed
the result off: ``signoff run signoff/ldpc_decoder_eco.toml -j 8 --record`` on a copy of the ECO layout built from
commit 12bfe1c gave **SIGNOFF PASS** (29 checks, 24.7 min), and the project's own checks passed on the same layout.

Release run
-----------

Release 1.1 is commit 8c24168. Run ``release-8c24168`` rebuilt it from a fresh clone of that commit:
``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` built release 1.0 from its RTL to GDS, signed it off with the
release bars and ran its own checks, then built the ECO and signed it off with the release bars and ran the same checks
on it (56 min, exit 0). ``make handoff`` (15 s) and ``make check-views`` (0 failed) followed. The release 1.0 DEF of
that run equals run ``release-fad812c``'s byte for byte (MD5 3ea9bfd0...), and the ECO DEF equals the one that run
``eco-12bfe1c`` signed off (MD5 58692aee...). CI (``.ci/run``, 13 steps) passed on commit 183f668, whose files differ
from 8c24168 only in documents, in a fresh clone with an empty HOME in 9.7 minutes, and again (14 steps, with the
exception check's failing cases) on commit 6df57ff in 10.9 minutes.

::

    SIGNOFF PASS ldpc_decoder: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  check-cells
    PASS  check-final-floorplan
    PASS  clock-report
    PASS  scan-sim
    PASS  xcheck
    PASS  frozen       7 of 7 items passed, 233 s
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_frame_cycles=3930 bench_iteration_cycles=1310 synth_cells=50324 die_area_um2=57319
      core_area_um2=56268 cell_area_um2=10065 wire_length_um=4.4705e+05 power_mw=173.09 period_ns=1
      setup_slack_ns=0.13103 hold_slack_ns=0.010457 timed_endpoints=84960 exceptions=1 excepted_endpoints=0
    SIGNOFF PASS ldpc_decoder_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    PASS figures: cells_added = 534 in both
    PASS  eco-check-exceptions
    PASS  eco-check-cells
    PASS  eco-check-floorplan
    PASS  eco-clock-report
    PASS  eco-scan-sim
    PASS  eco-xcheck
    PASS  eco-signoff

The ECO's record check compared the run's figures with those that run ``eco-12bfe1c`` wrote into runs/signoff.csv.
Sign-off's gatesim check ran the ECO bench, weights included, on the ECO's synthesized and final netlists.

Patch
-----

Synthesis restructures many cones when its input changes, so a comparison by structure marked 6,080 of the release's
register inputs as changed. ``scripts/eco_patch.py`` therefore compares functions: it simulates the patched netlist
and the routed database's netlist on the same 8,192 random patterns, from leaves named alike in both (ports,
registers, memories, clock gates). That found exactly the inputs that the RTL change touches, and a net of the patched
cones whose signature the database already has is taken from the database instead of being copied. A match by
signature is no proof; sign-off's ``equiv`` and ``rtl`` checks proved the ECO netlist.

==============================================  =====================================================================
Item                                            Count
==============================================  =====================================================================
Changed register inputs                         24: ``u_output.out_data[43:32]`` and ``u_output.skid_data[43:32]``
New registers                                   69: 20 count, 1 count valid, 12 accumulator, 12 status record, 24 queue
Cells copied from the patched netlist           464 (107 XOR2, 61 MAJ, 48 AO32, 25 XNOR2 and others)
Nets taken from the database                    227
==============================================  =====================================================================

The first RTL patch widened the status record type, so the output queue's flattened bits ``queue[32:63]`` took new
meanings under the release's names and would all have been rewired. The patch now keeps the weight in an array of its
own beside the queue (``queue_weight``), and no register of the release changes its name or function.

Stage
-----

The stage removes the fill, copies the cones, removes what drives nothing, starts each new cell at the centre of the
placed pins it joins, legalizes with every start cell locked, joins each new flop to the leaf of the nearest scan flop
on the ungated tree and into the chain just ahead of that flop (so into the chain of its band), takes that flop's scan
enable, repairs, reroutes and fills. Its change report (``build/eco/layout/reports/eco_changes.txt``) and sign-off's
frozen figures agree:

==============================================  ==================  ==================
Figure                                          ECO stage           Sign-off frozen
==============================================  ==================  ==================
Cells added                                     534                 534
Cells removed                                   85                  85
Cells resized                                   3                   3
Cells moved                                     0                   0
Nets rerouted                                   837 wires removed   1,046 nets differ
==============================================  ==================  ==================

The 534 added cells are the 464 copied cells, the 69 flops and one hold buffer. The 85 removed cells are the
release's multiplexer of status bits 43:32 (36 OA332, 12 OA331, 12 AND3, 12 OAI22, 13 INV), which held the gating to 0
on the status beat inside it and drove nothing once the patched cones took the 24 register inputs. The three resized
cells were changed in place by the repair: two hold buffers became delay cells (``hold7839``, ``hold7954``) and an
inverter a smaller size (``rebuffer404``). Fourteen new cells were legalized more than 12 rows from their starts, at
most 8.6 um. Sign-off counts 209 more rerouted nets than the stage removed
wires of: the router also touched the wires of neighbouring nets while it routed the 837. It never stopped on a net
that the ECO had not touched, so nothing else was rerouted. ``make eco-check-exceptions`` holds the configuration's
frozen exceptions (the 85 removed cells and the 69 flops, which the clock tree check counts) to the change report, and
the counts to sign-off's (``PASS figures: cells_added = 534 in both`` and the same for the other three). It fails, as
``make eco-check-exceptions-bad`` shows in CI, on a change report with one removed cell that the list leaves out and on
sign-off figures that differ from the stage's.

::

    PASS  frozen       7 of 7 items passed, 190 s
            note: placement: frozen.except allows 85 changes
            note: clock_tree: frozen.except allows 69 changes

The new flops joined 15 leaves of the ungated tree (up to 12 on one leaf) and went into chains 3, 4 and 5 (36, 13
and 20 flops). Chain 4 has an odd number of new flops, so its ``scan_out`` is now the complement of its ``scan_in``.

Worst paths of the count
------------------------

Sign-off's worst setup path at SS is the accumulator, the second stage of the count (E4)::

    setup/func/SS  0.13103 ns (at least 0), u_datapath.weight_count[6]$_DFF_P_/QN to u_datapath.syndrome_weight[11]$_DFFE_PP_/D

``make eco-count-report`` times each stage of the weight from the ECO layout with extracted parasitics (the flow's own
timing, which reads this path 16 ps worse than sign-off)::

    population counts   21 ends  setup  458.5 ps  reset_n$_DFF_P_/QN -> u_datapath.weight_count_valid$_SDFF_PP0_/D
    population counts   21 ends  hold    65.2 ps  u_datapath.preload_r1[54]$_DFF_P_/QN -> u_datapath.weight_count[15]$_DFF_P_/D
    accumulator         12 ends  setup  115.4 ps  u_datapath.weight_count[11]$_DFF_P_/QN -> u_datapath.syndrome_weight[11]$_DFFE_PP_/D
    status record       12 ends  setup  452.5 ps  u_sequencer.state[1]$_SDFFE_PP0P_/QN -> u_sequencer.u_mode_controller.status_weight[3]$_DFFE_PP_/D
    status queue        24 ends  setup  159.2 ps  u_output.state[0]$_SDFFE_PP0P_/QN -> u_output.queue_weight[15]$_DFFE_PP_/D
    status beat         24 ends  setup  136.3 ps  out_ready -> u_output.out_data[38]$_DFFE_PP_/D

The accumulator path adds the four 5-bit counts and the 12-bit sum in 19 cells (XOR, AO32 and MAJ stages), 737 ps
after the flop's output. The population counts' own paths have 458 ps or more.

Before and after
----------------

==============================================  ========================  ========================
Figure                                          release-fad812c (1.0)     eco-12bfe1c (1.1)
==============================================  ========================  ========================
Setup, SS, mode func                            +171.1 ps                 +131.0 ps (the accumulator)
Setup, SS, mode shift (from ``scan_en``)        +8,713.5 ps               +8,712.4 ps
Hold, FF, both modes                            +10.5 ps                  +10.5 ps (the same path)
Timed endpoints                                 84,615                    84,960
Clock skew (sign-off)                           28.6 ps                   31.6 ps
Port registers from the mean (sign-off, SS)     13.1 ps                   13.2 ps
Insertion at SS, flops and memory pins          120 to 264 ps             120 to 268 ps
Mean arrival at the flops, SS / FF              231.5 / 146.2 ps          231.6 / 146.3 ps
Static drop, VDD / VSS                          1.54% / 1.48%             1.54% / 1.48%
Power on the workload                           172.9 mW                  173.1 mW
Cell area (sign-off)                            9,994.9 um2               10,065.3 um2
Placed standard cells                           55,880                    56,329
Flops                                           15,771                    15,840
Hold buffers, share of standard-cell area       2,809, 2.4%               2,810, 2.4%
SLVT cells                                      2.5%                      2.5%
Scan chains                                     1,953 to 1,982 flops      1,962 to 1,994 flops
Synthesized cells, sign-off's size count        49,663, 49,562            50,324, 50,203
Coverage, lines / branches                      99.3% / 98.9%             99.3% / 98.7%
Mutants, all / control                          96.7% / 85%               96.7% / 85%
DRC, LVS                                        0, clean                  0, clean
==============================================  ========================  ========================

Power rose 0.2 mW, within the plan's 0.5 mW. The synthesized count is that of the ECO's own synthesis of the whole
patched RTL, which bars the adder cells (below); only its cones of the changed registers entered the layout.

What failed on the way
----------------------

==============================================  =====================================================================
Failure                                         Cause and fix
==============================================  =====================================================================
6,080 changed inputs by structure               Resynthesis restructures cones: compare functions by simulation
New flops without outputs                       Registers read only by later registers' cones got no QN net: the
                                                patch now resolves every new register's inputs before its outputs
No scan flop on the nearest leaf                Some leaves drive only memories and clock gates: the flop now joins
                                                the leaf of the nearest scan flop on the ungated tree
18,763 nets to reroute                          Repair sized and moved cells across the die: the ECO's repair keeps
                                                to failing paths, moves no cell and swaps no pins
                                                (``tools/eco_repair.tcl``)
No fill for SLVT rows                           The stage named the LVT fill cells alone: it now fills with both
Accumulator -438.7 ps at placement              Synthesis mapped the sum to a chain of ten full-adder cells: the
                                                ECO's synthesis bars ``FAx1`` and ``HAxp5``, +31 ps at placement and
                                                +131.0 ps at sign-off
188 nets without parasitics                     New flops were named with bare brackets, which timing read as bus
                                                indices: they are now stored with escaped brackets like the release's
Frozen exceptions refused                       Sign-off refuses names that match no change: cells resized in place
                                                keep their places and are not listed
Power workload not found                        Sign-off names the ECO's runs with their case folder
                                                (``test=workload,case_dir=cases``)
==============================================  =====================================================================

The figures of the failed tries are in runs.csv (``eco-placement``, ``eco-dev1``, ``eco-layout1``).

Own checks
----------

All pass on the ECO layout: ``make eco-check-cells`` (2,810 hold buffers, 2.4%; SLVT 2.5%),
``make eco-check-floorplan`` (the frozen outline and pins; chains [1982, 1981, 1970, 1989, 1985, 1994, 1977, 1962],
0 flops off the chains), ``make eco-clock-report`` (spread 31.3 ps SS, 21.2 ps FF; 0 failed),
``make eco-scan-sim`` (every chain shifted, 0 wrong bits), ``make eco-xcheck`` (the four-state reset run on the
patched RTL), ``make eco-bench-bad`` (the weight queue run fails on each of three wrong designs) and
``make check-views`` on the ECO layout's hand-off views (0 failed).

Not checked or left open
------------------------

- DRC ran on sign-off's sample of 120 of the die's 600 windows, as for release 1.0.
- Sign-off's default mutant draw put no mutant on the new lines. Draws with seeds 2 and 3 put one each there
  (``weight_count_valid`` stuck at 0, bit 0 of a count stuck at 0), and both were caught. By reasoning, two mutants of
  the new logic would survive if drawn: the pass-end enable of the status record stuck at 1 (no frame starts, and so
  no weight changes, while a status waits in the sequencer) and the accumulator's load arm at frame start, which never
  meets a valid count (its line is the one new line that coverage misses).
- The weight is always even, so status bit 32 and the low bits of the record and queue are never 1 and a fault there
  can't be seen at the ports.
- The ECO's bench has twelve runs, sign-off's most: it drops the release's second random-stall seed to add
  ``weight_queue``.
