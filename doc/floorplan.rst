======================================
tetouan-ldpc floorplan, grid and clock
======================================

``ldpc_decoder`` is laid out flat in ASAP7: one core with 22 SRAM macros, about 49,000 standard cells before scan and
repair, one clock (``clk``) at 1.0 GHz, and signals on M2 to M7. The layout follows the data flow of the specification.
The check-state loop fills a south band with its memories along the south edge, the channel memories stand in the
north-east, and the input logic takes the north-west. This page gives the outline, the memory places, the pins, the power
grid and the clock structure, and the figures that the layout reached. ``make place`` builds the floorplan, ``make cts``,
``make route``, ``make final`` and ``make gds`` the later stages, and ``make clock-report`` the clock report.

Outline
=======

The outline is a 2:3 rectangle (width to height) whose core holds the synthesized cells, with scan flops, and the
memories at 53% utilization. The first synthesis sized it: every cell was counted at the area of its scan twin, and
the die side was rounded to 20 sites (1.08 um) so that both sides stay on the site and row grids
(runs/first_placement.rst). The frozen RTL (49,685 cells) keeps it, at 53.1%.

The outline and the pins are frozen since the RTL freeze. ``flow/outline.json`` holds the die and the place, layer and
size of every signal pin, as the layout of run clean-17ed90a had them, and ``scripts/freeze_outline.py`` wrote it from
that layout. ``flow/floorplan.py`` takes the die and the pins from that file, whatever netlist it is given, and only
reports the utilization that the netlist reaches on it. ``make check-floorplan`` fails when the die or any pin differs
from the file, and its bad cases include a 2:3 outline of another size.

===============================================  ==================  ==================
Figure                                           First synthesis     Frozen RTL
===============================================  ==================  ==================
Standard cells with scan flops                   9,275 um2           9,301 um2
Memories (12 + 6 + 4)                            20,570 um2          20,570 um2
Utilization of the core                          53.0%               53.1%
Die                                              195.48 x 293.22 um  195.48 x 293.22 um
Core (1.08 um margin)                            193.32 x 291.06 um  193.32 x 291.06 um
===============================================  ==================  ==================

Repair, the clock tree and hold buffers bring the cells to 9,995 um2 by sign-off's count, 54.3% of the core with the
memories (run ``closure-c20f2e2``).

Memories
========

Every memory is upright (R0, MY, R180 or MX), carries a 2 um halo, and faces its partner across a pin channel.

=============================  =====  ============================  ===========  ========================================
Memory                         Count  Place                         Orientation  Reason
=============================  =====  ============================  ===========  ========================================
Check state, 64x64 two-port    12     south edge, x 15 to 96 um,    MY and R0    one tower of three for each block row,
                                      towers of three                            under its rotators and check updates;
                                                                                 the pairs face across 10 um channels
Edge signs, 256x64             6      south-east, x 118 to 184 um   R0, MY, R0   two banks of three beside the output
                                                                                 unit; parts 1 and 2 face across 12 um
Channel LLRs, 2048x39          4      north-east, y from 125 um     R180 and MX  two slots as facing pairs, clock and
                                                                                 pins at the south end, next to the lanes
=============================  =====  ============================  ===========  ========================================

The 167 um channel memories take the whole north-east. Their pin channels (14 um) carry soft placement blockages from
24 um above their south end to the core's top edge, so that the read and write registers stay at the south end, beside
the lanes, and the channels stay free for wiring. The floorplan comparison at global placement (runs/) chose this spread
arrangement of the check-state towers over one with both pairs side by side.

Pins
====

Pins lie on M4 (west and east edges) and M5 (south edge). The pin placer put them within the regions below at the first
layout, and they are frozen where that placed them (Outline).

========================================  ======  ====================  ===========================
Ports                                     Edge    Region given          Frozen places
========================================  ======  ====================  ===========================
``clk``                                   south   0.5 to 2.5 um         2.46 um, south-west corner
``rst_n``                                 south   4 to 10 um            9.95 um
``in_valid``, ``in_ready``, ``in_last``,  west    45% to 95% of height  132.0 to 156.5 um (45-53%)
``in_data``
``scan_en``, ``scan_in``                  west    30% to 40%            88.0 to 117.3 um
``out_valid``, ``out_ready``,             east    3% to 45%             94.5 to 108.7 um (32-37%)
``out_last``, ``out_data``
``scan_out``                              east    45% to 50%            137.9 to 144.0 um
========================================  ======  ====================  ===========================

Power grid
==========

The grid (``flow/pdn.tcl``) has rails on M1 and M2, straps on M5 and M6, and a mesh on M7, M8 and M9. The block's
supply pins are the M9 straps. Over each memory a grid of M5 straps reaches the memory's M4 supply pins and joins the
core's M6 straps. M8 and M9 carry nothing else.

=====  =======================  ==========  =========
Layer  Use                      Width (um)  Pitch (um)
=====  =======================  ==========  =========
M1     rails on the cell rows   0.018       0.27
M2     rails on the cell rows   0.018       0.27
M5     straps                   0.12        5.4
M5     over each memory         0.12        1.35
M6     straps                   0.288       5.4
M7     mesh                     0.544       10.8
M8     mesh                     1.6         10.8
M9     mesh, block pins         1.6         10.8
=====  =======================  ==========  =========

The vias between M6 and M7 are spaced at 0.078 um and those between M8 and M9 at 0.114 um, because the default via
arrays break the deck's cut spacing there. The kit gives M8 and M9 no resistance, so the final report sets the
extraction rules' values (8.4e-3 and 8.9e-3 in the platform's units) before its drop analysis.

The grid was sized by its static drop. Sign-off feeds each rail over its M9 straps (18 of them, the block's pins) at
the workload's power (172.9 mW, of which the memory estimates of the specification are 45 mW) and the typical corner.
The first grid, with the M7 to M9 mesh at 21.6 um and two M5 straps over each check-state memory, dropped 4.7%, most
of it in the loop band (runs/ir_grid.rst). With the mesh at 10.8 um and memory straps at 1.35 um:

=====  ==========  ======  ============================================  ======
Rail   Drop (mV)   Drop    Worst place                                   Limit
=====  ==========  ======  ============================================  ======
VDD    10.7        1.54%   check-state memory of row 2, part 0           3%
VSS    10.4        1.48%   check-state memory of row 2, part 0           3%
=====  ==========  ======  ============================================  ======

These figures are from run ``closure-c20f2e2`` at 172.9 mW and are estimates, since the memories' power is the
specification's estimate.

Clock
=====

The clock enters at the south-west corner, far from most of its loads, and reaches 15,771 flops, 340 clock gates and
34 memory clock pins. It is built in four steps by ``flow/cts_trunk.tcl`` before the tree builder and
``flow/cts_finish.tcl`` after it.

Trunk
-----

A trunk of SLVT buffers (``BUFx12f``) runs from the clock pin to a distribution point in the loop band. The point is
the median position of the flops, kept 15 um below the channel memories, which puts it at (60.7, 110.3) um. The trunk
has one buffer at the pin and one every 90 um or less, so the 167 um from the pin take two segments and three
buffers. Its nets are routed on M6 and M7 with a non-default rule of double spacing. The layers' width table
(0.032, 0.16, 0.288 um and up) has no double width, so the rule takes 0.16 um, the next legal width; at double width
the router writes the wire as a taper without the rule. The trunk cells and nets are kept from repair.

Tree
----

The gated branches are built first: each of the 340 clock gates gets its own tree on its output. The tree builder then
builds the tree below the distribution point with a skew bound of 40 ps, SLVT buffers from ``BUFx4f`` to ``BUFx12f``,
and its own non-default rule on the upper half of its levels. Because the gated trees already stand, it sees their
delay and taps each gate early enough to balance its registers against the others. In a trial that built both in one
call from the distribution point, the gated branches came out up to 100 ps late, and the flops spread over 95 ps at
the slow corner.

Memory taps
-----------

The memory clock pins are taken off the clock before the tree is built, so the tree builder neither balances them as
flops nor puts them on a macro tree of their own. After the tree is built, each pin is hung on it again. For each pin
the flow finds the flops that it exchanges data with (the fan-in registers of its inputs and the fan-out registers of
its outputs), takes their mean arrival at the slow corner, and subtracts the memory's modeled internal latency. That
is the pin's target arrival. It then picks a net of the tree within 80 um whose arrival, plus a ``BUFx12f`` tap buffer
and the wire to the pin, is nearest the target, and puts the tap buffer beside that net's driver, so that the tree sees
one short stub. Nets that feed clock gates are never taken, because they carry the early taps of the gated trees. A
second pass moves each tap once, with the arrivals and buffer delays measured after the first.

Memory latency
--------------

The kit's memory views give no internal clock latency, so each type gets a modeled one
(``scripts/macro_latency.py``). The model is the clock line that the memory needs inside: from its clock pin, which
lies at one corner, to the far corner of its array, as a repeated M4 line with the platform's wire values
(20.3 ohm/um, 0.189 fF/um, ``setRC.tcl``). It is built from one size of the kit's LVT buffers, in as many equal
segments as give the shortest delay while every edge stays within 60 ps, the clock slew limit at the pins. Each stage
is the buffer's NLDM delay at its load and input slew, plus the wire's Elmore delay (0.38 RC for the wire, 0.69 RC for
the next input). The fastest line for every type is built from ``BUFx12f``. The same line is timed at the fast corner
for the clock report there.

=================  =======================  ===========  ========  =============  =============
Memory             Line, pin to far corner  Segments     Slew      Slow (SS)      Fast (FF)
=================  =======================  ===========  ========  =============  =============
fakeregfile_64x64  34.0 um                  1            15.4 ps   26.0 ps        17.4 ps
fakeram_256x64     58.4 um                  1            23.5 ps   32.3 ps        22.8 ps
fakeram7_2048x39   185.0 um                 2            42.0 ps   92.5 ps        68.7 ps
=================  =======================  ===========  ========  =============  =============

A memory is therefore clocked early by its latency, as seen by the timer. That eases hold on its inputs, whose views
ask 50 ps, and costs the same on their setup.

Clock figures
-------------

The clock report (``make clock-report``, ``flow/clock_report.tcl``, written to ``build/layout/clock/``) times the final
layout with extracted parasitics at both corners. Arrivals are midway between the early and late arrival with the
5% derates. The figures below are from run ``closure-c20f2e2`` (runs/scan_closure.rst).

=============================================  =============  =============  ===========
Figure                                         Slow (SS)      Fast (FF)      Target
=============================================  =============  =============  ===========
Insertion, clock pin to flops, latest          263.8 ps       166.6 ps       350 ps
Insertion, earliest of flops and memory pins   120.2 ps
Memory clock pins, midpoints                   128 to 216 ps  83 to 139 ps
Mean flop arrival                              231.5 ps       146.2 ps
Skew across flops                              27.6 ps        21.2 ps        80 ps
Port registers, worst from the mean            15.1 ps        11.7 ps        30 ps
Memory pin plus latency, worst from its flops  62.7 ps        54.0 ps        80 ps
=============================================  =============  =============  ===========

Sign-off reads the same layout with a skew of 28.6 ps and its port registers within 13.1 ps of the mean in mode func.

Scan chains
===========

Every flop is swapped for its scan twin after the floorplan (``flow/scan_swap.tcl``), and eight chains are stitched
by place after global placement (``flow/scan_stitch.tcl``), each in a band of equal count from south to north, from
its ``scan_in`` on the west edge to a buffer before its ``scan_out`` on the east edge. That order comes before the
clock tree, so half the links joined flops under different clock leaves, and the skew between leaves took hold
buffers. Once the tree is built, ``flow/scan_order.tcl`` restitches every chain: the flops are grouped by the cell
that drives their clock pin, the groups are cut into eight bands of equal count by the height of their centres and
visited from west to east, and a group's flops are visited nearest first. Of the 15,771 links, 796 then join
different leaves. The chains hold 1,953 to 1,982 flops (runs/scan_closure.rst).

The flow repairs hold with a margin of 13 ps, and with 10 ps more on the ``scan_in`` and memory-input paths, which
sign-off reads up to 10 ps below the flow's estimate. Sign-off then reads at least 10 ps of hold at FF, which leaves
room for the few ps by which flat timing at the controller's top reads a block's hold worse than the block alone.

Release 1.1 ECO
===============

Release 1.1 changes the routed release 1.0 layout by the syndrome weight ECO (``make eco``, ``flow/eco.tcl``) and
keeps its outline, pins, memories, grid, trunk and tree. The ECO's 464 logic cells and 69 flops were placed in the
free sites left by the fill, with every cell of release 1.0 locked, each starting at the centre of the placed pins that
it joins: the two stages of the count beside the loop's read registers in the north-west of the loop band, the status
record by the mode controller, and the queue in the output unit. The 85 cells of the release's status bits 43:32 were
removed. Each new flop hangs on the leaf of the nearest scan flop of the ungated tree (15 leaves, up to 12 new flops
on one) and enters that flop's chain just ahead of it, so it joins the chain of its band: chains 3, 4 and 5 took 36,
13 and 20 flops and now hold 1,989, 1,985 and 1,994. Its figures, from run ``eco-12bfe1c``:

==============================================  ==============  ==============  =======
Figure                                          Slow (SS)       Fast (FF)       Target
==============================================  ==============  ==============  =======
Insertion, clock pin to flops, latest           268.2 ps        166.6 ps        350 ps
Skew across flops                               31.3 ps         21.2 ps         80 ps
Memory pin plus latency, worst from its flops   62.6 ps         54.0 ps         80 ps
Static drop, VDD and VSS                        1.54%, 1.48%                    3%
==============================================  ==============  ==============  =======

Sign-off reads the ECO layout with a skew of 31.6 ps. runs/eco.rst gives the worst paths of the count and the changes
cell by cell.
