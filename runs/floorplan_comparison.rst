Floorplan comparison at global placement
========================================

The first floorplan follows the data flow: the four towers of check-state
memories stand on the south edge, one tower for each block row, in two facing
pairs, with the pairs spread over the west part of the loop band (plan
``spread``). The alternative puts both facing pairs side by side in the middle
of that span (plan ``cluster``), which shortens the way between block rows and
crowds their pin channels. Sign memories, channel memories, pins and all other
settings are the same. Both were run on the same netlist (49,006 cells) to
global placement, and the figures come from ``make compare-floorplan``, at the
slow corner in the functional mode with ideal clocks.

========================================  =========  =========
Figure                                    spread     cluster
========================================  =========  =========
Worst setup slack (ps)                    +28.7      +22.1
Setup TNS (ps)                            0          0
Worst loop slack, register to register    +202.7     +207.4
Global-route usage                        11.53 %    11.67 %
Global-route overflow (edges)             0          3
Longest clock pin to sink (um)            367.3      364.9
Worst hold slack, ideal clocks (ps)       -3.3       -2.1
========================================  =========  =========

The worst setup path of both plans starts at ``rst_n``, whose 550 ps budget
leaves 450 ps to reach 15,770 flops, so that figure follows the reset tree and
not the memories. The loop's worst paths lie inside the node processors
(``g_lane[*].u_node.message_r3`` to ``magnitude_new_r4``), where logic depth
sets the delay, and the two plans differ there by under 5 ps. The clock's
longest reach is a flop of ``u_datapath.llr_r1`` in the north-east in both
plans, set by the channel memories rather than by the towers.

The plans differ only in congestion, where the spread towers leave the
channels between block rows clear. The floorplan generator therefore keeps
``spread`` as its default.

An earlier pair of runs, on a netlist of 48,944 cells and with the first scan
stitching, gave +134.1 ps (spread) against +115.5 ps (cluster) for the loop
figure as it was then measured, which counted paths from ``rst_n`` as well,
and 0 against 35 overflow edges. Its worst setup slack (-109.9 and -102.1 ps)
was set by ``scan_out`` paths: the chains were cut in two columns, so some
ended across the die from their output pins. Stitching in eight bands from
west to east, which end beside the outputs on the east edge, removed them.

Not checked here: clock tree, routing and extracted timing. The memories have
only a typical view, so their figures are estimates.
