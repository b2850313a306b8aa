Sign-off from a clean checkout
==============================

Run ``clean-4f84318``: ``make signoff THREADS=8`` in a fresh clone of commit 4f84318, with an empty build folder. The
target synthesized the frozen RTL, built the layout to GDS, ran the whole sign-off, and then the project's own checks.
It took 29 minutes on 8 threads. ``make handoff`` then wrote the hand-off views in 12 seconds.

Commit 4f84318 differs from the layout of run ``scan-buffers`` (runs/routed_layout.rst) only in that the scan-out port
buffers are tied to the supplies when they are inserted, which the CI check at global placement had found missing
(16 supply pins). The clock-tree stage had connected them before, so the routed layout and every figure came out the
same.

Sign-off's verdict::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS ldpc_decoder: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The project's own checks on the same layout::

    PASS hold buffers: 5212 cells, 417.3 um2, 4.1% of standard-cell area (limit under 10%)
    PASS vt mix: 1227 SLVT cells, 2.1% of standard cells (limit 32%)
    PASS outline: 195.480 x 293.220 um, height/width 1.5000
    PASS utilization: 0.531 of the core at the floorplan (target 0.53)
    PASS scan chains: lengths [1971, 1971, 1972, 1971, 1971, 1972, 1971, 1972], 0 flops off the chains
    PASS  clock-report
    PASS  scan-sim
    PASS  xcheck

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - scan-buffers
     - clean-4f84318
   * - Setup slack, func, SS
     - +173.7 ps
     - +173.7 ps
   * - Hold slack, func and shift, FF
     - +5.9 ps
     - +5.9 ps
   * - Clock skew at the flops (sign-off)
     - 31.8 ps
     - 31.8 ps
   * - Static drop
     - 1.64%
     - 1.64%
   * - Power on the workload
     - 172.7 mW
     - 172.7 mW
   * - Placed cells
     - 58,792
     - 58,792

Run ``clean-17ed90a`` repeated it on commit 17ed90a, after the report scripts were made to share the code that reads
the cell views and loads a stage at both corners. It gave the same verdict (SIGNOFF PASS, 29 checks), the same figures
to the last digit, the same own checks, and ``make handoff`` wrote every view. It took 31.5 minutes.

The bench then gained checks of the 36-cycle input hold, of a reset inside a configuration packet and during the
planner, and of the pace of the worst-case table (commits 8b87205 and 0c16758). Run ``bench-0c16758`` repeated the
checks that read the bench, on the layout of ``clean-17ed90a``
(``--only lock,design,bench,coverage,mutants,gatesim,goals``)::

    PASS  bench        15 of 15 items passed, 64 s
    PASS  coverage     3 of 3 items passed, 78 s
    PASS  gatesim      24 of 24 items passed, 558 s
    PASS  mutants      2 of 2 items passed, 706 s
    PASS  goals        2 of 2 items passed, 0 s

with the same figures (coverage 99.3% of lines and 98.9% of branches, mutants 96.7% and 85%, frame 3,930 and
iteration 1,310 cycles). The layout checks do not read the bench, and the power check reads only the workload run,
whose case did not change.

Not run here: a DRC pass over the windows that sign-off's sample left out (it checks 120 of 600), and a drop analysis
fed from a bump map.
