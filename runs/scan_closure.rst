Scan order, hold margin and scan_en timing
==========================================

These runs close the findings of a reading of the signed-off layout (run ``clean-17ed90a``): the chains were ordered
before the clock tree existed, hold at FF had 5.9 ps, and ``scan_en`` was timed in no sign-off mode. Each layout was
built by ``make final`` from the same netlist and timed by ``signoff run --only slack,electrical -D results=DIR`` on a
copy of it. Hold buffers were counted by ``make scan-hold-report``.

Cause
-----

In the layout of ``clean-17ed90a``, 3,453 of the 5,212 hold buffers sat on scan-only paths between flops under
different clock leaves (the cell that drives a flop's clock pin), 32 on the ``scan_in`` paths and none on links
between flops of one leaf::

    hold buffers                        count   area um2
    functional                           1727     141.64
    scan, different clock leaves         3453     272.69
    scan, from scan_in                     32       2.92
    total                                5212     417.25

    chain links                         count   buffered
    different clock leaves               7740       3005
    from port                               8          8
    same clock leaf                      8023          0

Half of the 15,771 links crossed leaves because the chains were ordered by place at global placement, before the
tree existed, so neighbours on different branches saw the skew between them as hold. That confirmed the cause.

Fix
---

``flow/scan_order.tcl`` restitches every chain after the tree is built and before hold repair. The flops are grouped
by clock leaf, the groups are cut by the height of their centres into eight bands of equal counts from south to
north, each band is visited from west to east, and the flops of a group nearest first. The chains keep their ports
and their west-to-east bands and stay within 2% of each other. Links across leaves fell from 7,740 to 773.

With the flow's hold margin unchanged at 10 ps (run ``restitch-m10``), the hold buffers fell to 2,141, but sign-off's
worst hold stayed at +5.9 ps, on ``scan_in[5]`` to the first flop of its chain. A flow margin of 15 ps
(``restitch-m15``) took 4,709 buffers, 2,122 of them on links inside one leaf group, and still left +5.1 ps on
``scan_in[7]``, with memory inputs at +8.6 ps. Sign-off reads these two kinds of path up to 10 ps below the flow's
estimate. The flow's constraints now repair them against 10 ps more (``scan_in`` 10 ps earlier, 18 ps of hold
uncertainty at the memory clock pins). With that, a margin of 12 ps (``restitch-m12``) left +9.8 ps on a
register-to-register path, and 13 ps (``restitch-m13``) left +10.5 ps. The margin is 13 ps: it leaves the few ps that
flat timing at the controller's top reads worse than the block alone, and costs fewer hold buffers than the
signed-off layout had at 10 ps.

==========================================  ==============  ============  ============  ============  ============
Figure                                      clean-17ed90a   restitch-m10  restitch-m15  restitch-m12  restitch-m13
==========================================  ==============  ============  ============  ============  ============
Flow hold margin                            10 ps           10 ps         15 ps         12 ps (+10)   13 ps (+10)
Hold buffers                                5,212           2,141         4,709         2,780         2,809
Their area                                  417.3 um2       173.8 um2     365.7 um2     236.5 um2     238.5 um2
Chain links across clock leaves             7,740           773           773           796           796
Worst hold, FF, mode func / shift           +5.9 / +5.9 ps  +5.9 / +5.9   +5.1 / +5.1   +9.8 / +9.8   +10.5 / +10.5
Worst setup, SS, mode func                  +173.7 ps       +170.1 ps     +158.5 ps     +157.7 ps     +171.1 ps
Flop-to-flop distance along the chains      28,208 um       29,492 um     29,493 um     29,287 um     29,287 um
Routed wire of nets that carry only scan    9,298 um        8,347 um      9,924 um      9,340 um      9,205 um
==========================================  ==============  ============  ============  ============  ============

"(+10)" marks the 10 ps more on the ``scan_in`` and memory-input paths. Power on the workload was 172.7 mW in
``clean-17ed90a`` and 172.9 mW in the closing run ``closure-c20f2e2``, which built the layout of ``restitch-m13`` again
from a clean checkout.

scan_en
-------

Both sign-off modes held ``scan_en`` by case analysis. Mode shift now leaves it free at the 10 ns period with the
control ports' 550 ps budget, so its network to the 15,771 scan multiplexers and the 340 clock gates' test enables is
timed there, beside the shift and functional paths. In ``restitch-m13`` its worst path at SS runs through a chain of
repair buffers to ``u_datapath.llr_r2[31]``'s scan multiplexer::

                              0.5500    0.8004 v input external delay
     1    0.7949    0.0154    0.0017    0.8021 v scan_en (in)
    ...
    13   25.3423    0.0687    0.0974    1.3920 v rebuffer1763/Y (BUFx4_ASAP7_75t_L)
                    0.0765    0.0128    1.4048 v u_datapath.llr_r2[31]$_DFF_P_/SE (SDFHx1_ASAP7_75t_L)
    ...
                                        8.7135   slack (MET)

The network settles 0.60 ns after the pin. Setup in mode shift has 8.71 ns, and its hold paths are met, so there was
nothing to fix. The tester's rule (change ``scan_en`` only at the shift period, within 550 ps after an edge, and
allow 0.60 ns) is in the integration notes, and the layout SDC's ten-cycle multicycle on ``scan_en`` now cites this
figure as its reason.

Run closure-c20f2e2
-------------------

The whole sign-off (``signoff run signoff/ldpc_decoder.toml -j 8 --record``) on the layout of ``restitch-m13``,
rebuilt from commit c20f2e2 in the working folder, took 27.6 minutes and wrote runs/signoff.csv::

    PASS  slack        36 of 36 items passed, 265 s
    PASS  ir           2 of 2 items passed, 1108 s
    PASS  goals        4 of 4 items passed, 0 s
    figures: ... power_mw=172.86 period_ns=1 setup_slack_ns=0.17107 hold_slack_ns=0.010457 timed_endpoints=84615 ...
    SIGNOFF PASS ldpc_decoder: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Timed endpoints rose from 68,504 to 84,615 because mode shift now times the functional paths beside the scan paths.
``make check-cells`` gave 2,809 hold buffers (2.4% of standard-cell area) and 2.5% SLVT cells, and
``make check-final-floorplan`` passed with chains of 1,953 to 1,982 flops. The clean checkout's run of the release
is in runs/release.rst.

Not checked
-----------

The scan shift run simulates the chains without delays. The hold margin at the top was not measured: no top exists.
