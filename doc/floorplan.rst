======================================
tetouan-ldpc floorplan, grid and clock
======================================

``ldpc_decoder`` is laid out flat in ASAP7: one core with 22 SRAM macros, about 50,000 standard cells before scan and
repair, one clock (``clk``) at 1.0 GHz or 1.2 GHz by speed grade, and signals on M2 to M7. One layout, built at
0.833 ns, serves both grades. It follows the data flow of the specification. The check-state loop fills a south band
with its memories along the south edge, the channel memories stand in the north-east, and the input logic takes the
north-west. This page gives the outline, the memory places, the pins, the power grid and the clock structure, and the
figures that the layout built from commit 0613489 reached. The compact derivative, a second layout of the same sources
in a narrower slot, is described at the end (Compact derivative). ``make place`` builds the floorplan, ``make cts``,
``make route``, ``make final`` and ``make gds`` the later stages, and ``make clock-report`` the clock report.

Outline
=======

The outline is a 2:3 rectangle (width to height) whose core holds the synthesized cells, with scan flops, and the
memories at 53% utilization. The first synthesis sized it: every cell was counted at the area of its scan twin, and
the die side was rounded to 20 sites (1.08 um) so that both sides stay on the site and row grids (First placement
of the RTL). The frozen RTL (49,685 cells) keeps it, at 53.1%, and so does the synthesis at 0.833 ns (50,010 cells),
at 53.3%.

The outline and the pins are frozen since the RTL freeze. ``flow/outline.json`` holds the die and the place, layer and
size of every signal pin, as the layout of run clean-17ed90a had them, and ``scripts/freeze_outline.py`` wrote it from
that layout. ``flow/floorplan.py`` takes the die and the pins from that file, whatever netlist it is given, and only
reports the utilization that the netlist reaches on it. ``make check-floorplan`` fails when the die or any pin differs
from the file, and its bad cases include a 2:3 outline of another size.

===================================  ==================  ==================  ===================
Figure                               First synthesis     Frozen RTL          Synthesis, 0.833 ns
===================================  ==================  ==================  ===================
Standard cells with scan flops       9,275 um2           9,301 um2           9,442 um2
Memories (12 + 6 + 4)                20,570 um2          20,570 um2          20,570 um2
Utilization of the core              53.0%               53.1%               53.3%
Die                                  195.48 x 293.22 um  195.48 x 293.22 um  195.48 x 293.22 um
Core (1.08 um margin)                193.32 x 291.06 um  193.32 x 291.06 um  193.32 x 291.06 um
===================================  ==================  ==================  ===================

Repair, the clock tree and hold buffers bring the cells of the 0.833 ns layout to 10,208 um2 by sign-off's count,
55.2% of the core with the memories (run signoff-0613489).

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
the lanes, and the channels stay free for wiring. The floorplan comparison at global placement (Floorplan comparison at
global placement) chose this spread arrangement of the check-state towers over one with both pairs side by side.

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
supply pins are the M9 straps, 35 of VDD and 36 of VSS. Each M7 pair lies under every other M9 pair, so that current
climbs to the pins without running along M8. Over each memory a grid of M5 straps reaches the memory's M4 supply pins
and joins the core's M6 straps, and each check-state memory also has two M7 pairs of its own, which join its M6 straps
to M8. M8 and M9 carry nothing else.

=====  ======================================  ==========  ==========
Layer  Use                                     Width (um)  Pitch (um)
=====  ======================================  ==========  ==========
M1     rails on the cell rows                  0.018       0.27
M2     rails on the cell rows                  0.018       0.27
M5     straps                                  0.12        3.6
M5     over each memory                        0.12        1.35
M6     straps                                  0.288       5.4
M7     mesh, under every other M9 pair         0.544       10.8
M7     over each check-state memory, 2 pairs   0.544       5.4
M8     mesh                                    1.6         5.4
M9     mesh, block pins                        1.6         5.4
=====  ======================================  ==========  ==========

The M8 and M9 straps are spaced 1.1 um apart, because straps of 1 um and wider need 1 um of spacing over a parallel
run longer than 1.8 um. A VDD and a VSS strap therefore lie 2.7 um apart, centre to centre, on M7, M8 and M9 alike.
The vias between M6 and M7 are spaced at 0.078 um and those between M8 and M9 at 0.114 um, because the default via
arrays break the deck's cut spacing there. The kit gives M8 and M9 no resistance, so the final report sets the
extraction rules' values (8.4e-3 and 8.9e-3 in the platform's units) before its drop analysis.

The grid was sized by its static drop. Sign-off feeds each rail over its M9 straps (the block's pins) at the workload's
power and the typical corner. The first grid, with the M7 to M9 mesh at 21.6 um and two M5 straps over each
check-state memory, dropped 4.7%, most of it in the loop band (Static drop on the first grid). Releases 1.0 and 1.1
had the mesh at 10.8 um, memory straps at 1.35 um and core M5 at 5.4 um, and dropped 1.54% on VDD and 1.48% on VSS at
173 mW.

At 1.2 GHz the block must keep its own drop within 1.18%, so that the top's grid of release 1.1 can stay as it is
(Integration notes, Power). The release grid dropped 1.84% on VDD and 1.77% on VSS at the 1.2 GHz power (207.6 mW).
The worst points were the twelve check-state memories, which draw about 9 mW each. Their current ran sideways along
M6 to a core M7 strap 4 to 5 um away, and the M9 strap above them had no M7 below it. The grid changed in four ways:

- The M8 and M9 straps keep their width at half the pitch, 5.4 um, which doubles the block's supply pins.
- The core's M7 pairs move under every other M9 pair, with no metal added.
- Each check-state memory gets two M7 pairs of its own, and its grid's halo of 1 um keeps the core's M7 straps in the
  channels between the memory columns.
- Core M5 goes from 5.4 to 3.6 um, so that each 10 um channel between the check-state memory columns holds two pairs.
  With the other three changes in place, the memory clock taps at the channels' row ends, 3 um of thin rail from the
  only pair, had become the worst points (1.32% on VDD and 1.49% on VSS).

Global routing of the new grid has no overflow, M5 loses 3.6% of its capacity, and M7 use rises from 11.4% to 11.7%.
The drop of the layout built from commit 0613489, from sign-off at each grade (run signoff-0613489):

=======  =====  =========  =====  ===================================  ========
Grade    Rail   Drop (mV)  Drop   Worst place                          Power
=======  =====  =========  =====  ===================================  ========
1.0 GHz  VDD    4.9        0.70%  check-state memory of row 0, part 0  173.6 mW
1.0 GHz  VSS    5.2        0.74%  check-state memory of row 3, part 1  173.6 mW
1.2 GHz  VDD    5.9        0.84%  check-state memory of row 0, part 0  207.6 mW
1.2 GHz  VSS    6.2        0.88%  check-state memory of row 3, part 1  207.6 mW
=======  =====  =========  =====  ===================================  ========

The limit is 3% at both grades, and the 1.2 GHz grade holds its drop to 1.18% as a goal. These figures are estimates,
since the memories' power rests on their typical-only views and on the specification's estimates per memory.

Clock
=====

The clock enters at the south-west corner, far from most of its loads, and reaches 15,842 flops, 340 register clock gates and
34 memory clock pins. It is built in four steps by ``flow/cts_trunk.tcl`` before the tree builder and
``flow/cts_finish.tcl`` after it.

Trunk
-----

A trunk of SLVT buffers (``BUFx12f``) runs from the clock pin to a distribution point in the loop band. The point is
the median position of the flops, kept 15 um below the channel memories, which puts it at (60.9, 110.3) um. The trunk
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

Memory clock gates and taps
---------------------------

Each memory clock pin is driven by its own clock gate in the memory wrapper (tetouan-ldpc specification, Memory clock
gating). A gate of the wrapper's size (``ICGx2``) driving the 25 fF of a memory clock pin directly would give about
96 ps of slew, over the 60 ps limit, and about 81 ps of delay at SS, so each gate drives a ``BUFx12f`` tap buffer
beside it, which drives the wire to the memory pin.

The 34 memory clock gates are taken off the clock before the tree is built, so the tree builder neither balances the
memory pins behind them as flops nor builds gated trees for them. Left to the tree builder, a memory pin would be
balanced as a register with no internal latency, and a channel memory's array clock would land about 92 ps after its
flops. After the tree is built, each gate is hung on it again. For each memory pin the flow finds the flops that it
exchanges data with (the fan-in registers of its inputs and the fan-out registers of its outputs), takes their mean
arrival at the slow corner, and subtracts the memory's modeled internal latency. That is the pin's target arrival. The
points where a gate can be hung are the driver of each tree net and each tree buffer that the net feeds, so that a
memory far from a net's driver can still take that net near one of its buffers. The flow picks the point within
80 um whose arrival, plus the gate, the tap buffer and the wire to the pin, is nearest the target, and places the gate
there, so that the tree sees one short stub. The tap buffer stands up to 8 um from the gate toward its memory pin (half
the distance for a nearer pin), and the wire is predicted from there. Placed beside their gates, the buffers of seven
gates that shared one tree point of the compact layout stood within 3 um of each other and made its worst drop point
(Compact derivative, Power grid). Nets that feed the registers' clock gates are
never taken, because they carry the early taps of the gated trees. Two more passes move each gate with the flops'
arrivals, the gate and buffer delays and the wire resistance as measured after the pass before. The gates load the
upper tree nets, so the flops' arrivals move by up to 15 ps between passes, and the wire from a tap buffer to its pin
times at about 0.036 kohm/um with the placement estimate, nearly twice the M5 value, so both are measured rather than
assumed. The stage writes each memory's gate, tap buffer and arrival, at SS and FF, to ``macro_taps.txt``, and the
clock report gives them for the final layout.

Because the gate is clocked earlier than its memory pin by its own delay, the tap buffer's and the wire's, the paths
that bring a port's enable to its gate are a timing class of their own. The stage reports of placement and of the tree
list their worst paths.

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
5% derates. The clock tree is the same at both grades. The figures below are those of the layout built from commit
0613489.

=============================================  =============  =============  ===========
Figure                                         Slow (SS)      Fast (FF)      Target
=============================================  =============  =============  ===========
Insertion, clock pin to flops, latest          261.2 ps       165.9 ps       350 ps
Insertion, earliest of flops and memory pins   120.3 ps
Memory clock pins, midpoints                   128 to 220 ps  83 to 142 ps
Mean flop arrival                              231.1 ps       146.2 ps
Skew across flops                              22.1 ps        16.8 ps        80 ps
Port registers, worst from the mean            11.1 ps        8.6 ps         30 ps
Memory pin plus latency, worst from its flops  52.5 ps        39.3 ps        80 ps
=============================================  =============  =============  ===========

Sign-off reads the same layout with a skew of 21.4 ps and its port registers within 11.3 ps of the mean in mode
func, at both grades.

Scan chains
===========

Every flop is swapped for its scan twin after the floorplan (``flow/scan_swap.tcl``), and eight chains are stitched
by place after global placement (``flow/scan_stitch.tcl``), each in a band of equal count from south to north, from
its ``scan_in`` on the west edge to a buffer before its ``scan_out`` on the east edge. That order comes before the
clock tree, so half the links joined flops under different clock leaves, and the skew between leaves took hold
buffers. Once the tree is built, ``flow/scan_order.tcl`` restitches every chain (Scan order, hold margin and scan_en
timing). The flops are grouped by the cell that drives their clock pin, the groups are cut into eight bands of equal
count by the height of their centres and visited from west to east, and a group's flops are visited nearest first.
Of the 15,834 links between flops, 810 then join different leaves. The chains hold 1,961 to 1,990 flops.

The flow repairs hold with a margin of 13 ps, and with 10 ps more on the ``scan_in`` and memory-input paths, which
sign-off reads up to 10 ps below the flow's estimate. Sign-off then reads at least 10 ps of hold at FF, which leaves
room for the few ps by which flat timing at the controller's top reads a block's hold worse than the block alone.

Spare cells
===========

Both layouts carry groups of spare cells, so that a logic fix after the masks are made can be wired in the metal and
via layers alone. A group holds what a small fix needs, in LVT cells of the sizes that the design uses:

=============  =====  =================================
Cell           Count  Use
=============  =====  =================================
``INVx2``      2      inversion, a hold delay pair
``BUFx2``      2      a long connection, hold delay
``NAND2x1``    2      any two-input function
``NOR2x1``     2      any two-input function
``NAND3x1``    1      a wider term
``NOR3x1``     1      a wider term
``AOI22x1``    1      a multiplexer or a masked term
``OAI22x1``    1      a multiplexer or a masked term
``XOR2x1``     1      a parity or a polarity fix
``DFFHQNx1``   1      a delayed or sticky bit
``TIELOx1``    1      holds every input of the group
=============  =====  =================================

Every input of a spare, the flop's clock and data among them, is held low by its group's tie cell, and every output is
left unconnected, so an unused spare draws only its leakage. Instances are named ``spare_G_CELL_K`` (group ``G``, two
digits) and the tie net ``spare_G_tie``.

The groups stand on a checkerboard lattice: the corners of a 21 um grid from the core's lower-left corner whose
column and row numbers add up to an even number, so that every point of the plane lies within 21 um (Manhattan) of a
lattice point. The lattice runs one pitch past the core's top and east edges, so that the sites along them are served
too. A point is kept if a free row lies within 21 um of it, free meaning outside the memories, their halos and the pin
channels' keep-outs. A kept point inside any of those moves to the nearest free row and is never dropped. The pin
channels between the channel memories hold only repair buffers, so their sites are not served.

``flow/spare_cells.tcl`` creates the groups in the placement stage, after global placement and scan stitching and
before repair and detailed placement, which legalizes them. Every spare but the flop is kept from repair by
dont_touch, and so is each tie net. The flop stays free, because the tree builder stops on a dont_touch flop. It is
created after scan stitching, so that the scan swap never turns it into a scan flop and no chain takes it, and it stays
the plain ``DFFHQNx1`` off the clock tree. A fix that uses it connects its clock to the nearest leaf net.

``make check-spares`` reads the final DEF. It counts the groups and their cells by type against the lattice points,
measures the largest distance from a site outside the keep-outs to the centre of the nearest complete group (limit
25 um), and fails if a spare input is on any net but its tie or a spare output drives a net. On an ECO layout it reads
the ECO's record of the spares it used and holds them to their recorded nets. ``make check-spares-bad`` removes one
group from the final DEF and must see the check fail. The figures of release 3.1's layouts (``make check-spares``):

==========================================  ==================  ==================
Figure                                      Release layout      Compact layout
==========================================  ==================  ==================
Lattice points and groups                   63                  48
Spare cells, area                           945, 109.3 um2      720, 83.3 um2
Share of placed cells and of their area     1.6%, 1.1%          1.2%, 0.8%
Placed cells with and without the spares    57,759 and 56,814   57,804 and 57,084
Largest move of a point out of a keep-out   22.5 um             22.2 um
Largest distance from a site to a group     24.5 um             23.8 um
==========================================  ==================  ==================

The placed counts leave out fill, decap and tap cells and the memories. The largest moves are those of points inside
the sign and channel memories, and the largest distances lie in the narrow rows between the check-state towers and the
sign memories.

1.2 GHz grade
=============

For the 1.2 GHz grade the block was laid out anew with release 1.1's function at 0.833 ns, and that layout is signed
off at 1.0 GHz and at 1.2 GHz. It keeps release 1.1's outline, pins and memory places, the clock structure (trunk,
tree, memory taps and modeled latencies) and the scan flow (swap, stitch, restitch and the hold margin), so those
sections above changed in their figures only. What changed:

- Synthesis and layout run at 0.833 ns, and synthesis bars the full and half adder cells for the whole design, since
  sums mapped to chains of adder cells missed the clock by far. The syndrome weight's accumulator was one of them.
- In the RTL, two more copies of the registered reset gate ``in_ready`` and ``out_valid``, and the placer puts them
  beside their stream's pins. At the first placement at 0.833 ns, the shared reset register at the centre of its tree
  left the output stream 65.4 ps short.
- The skid registers of the output unit now load every new beat, so ``out_ready`` enables 67 registers instead of 132.
- The power grid (Power grid).

Its figures come from run signoff-0613489 for slack, drop and power, and from the clock report and ``make check-cells``
on the same layout for the rest:

==============================================  ==================  ==================  ========================
Figure                                          1.0 GHz             1.2 GHz             Target
==============================================  ==================  ==================  ========================
Worst setup slack, SS                           +187.3 ps           +20.3 ps            at least 0 ps
Worst hold slack, FF                            +11.4 ps            +11.4 ps            at least 0 ps
Skew across flops, SS                           22.1 ps             22.1 ps             80 ps
Insertion, clock pin to flops, latest, SS       261.2 ps            261.2 ps            350 ps
Static drop, VDD and VSS                        0.70%, 0.74%        0.84%, 0.88%        3% (1.18% at 1.2 GHz)
Power on the workload, TT                       173.6 mW            207.6 mW
Hold buffers, share of standard-cell area       3,595 cells, 2.9%   3,595 cells, 2.9%   under 10%
SLVT cells, share of standard cells             1,552 cells, 2.7%   1,552 cells, 2.7%   under 32%
Flops per scan chain                            1,961 to 1,990      1,961 to 1,990
==============================================  ==================  ==================  ========================

At both grades the worst setup path at SS runs from ``out_ready`` to the register of ``out_last``, and the worst hold
path is a scan link between two configuration registers at FF. Release 1.1's layout, the syndrome weight ECO on
release 1.0, is rebuilt from commit 8c24168.

Compact derivative
==================

The compact derivative is a second layout of the same RTL, for a controller that places its eight decoders in one row
of slots as high as release 2.0's. It is built at 1.0 ns and signed off at 1.0 GHz under the configuration
``ldpc_decoder_compact``. Build it with ``LAYOUT=compact`` on any layout target (``make LAYOUT=compact place``,
``final``, ``gds``, ``clock-report``, ``handoff``); its files go to ``build/synth_compact`` and
``build/layout_compact``. The scripts are those of release 2.0's layout: only the outline and pin file, the floorplan
plan, the flow constraints and the placement density differ (``flow/config_compact.mk``).

Outline and pins
----------------

The slot is 160.92 x 293.22 um (2,980 sites, 149 steps of 20 sites), with the same 1.08 um core margin. Synthesis at
1.0 ns gives 9,436 um2 of cells with their scan twins, so the core starts at 64.9% with the memories. Every pin keeps
its layer and its height, and the east pins move to the new east edge (x = 160.878 um). ``flow/outline_compact.json``
holds them, written by ``scripts/slot_outline.py`` from ``flow/outline.json``.

Memories
--------

The channel memories keep their places at the core's top and their orientations, with their pin channels narrowed to
8 um, so they span x = 58.4 to 159.8 um and leave a strip 55.4 um wide in the north-west for the input units. The band
below them is at most 122.2 um high with the halos. It holds the four towers of check-state memories in two facing
pairs from x = 15 um, 12 um apart, and the sign memories in three columns of two east of them, which leaves the
south-west corner up to x = 13 um free for the clock and reset pins and the start of the clock trunk. The output unit
sits above the sign memories, beside the east pins.

=============================  ============================  ===========  =========================================
Memory                         Place                         Orientation  Pin channels
=============================  ============================  ===========  =========================================
Check state, 64x64 two-port    x 15.0 to 80.5 um, y 1 to 87  MY and R0    10 um within each pair, 12 um between
Edge signs, 256x64             x 91.6 to 157.8 um, y 1 to 89  R0, MY, R0   11.2 um in front of part 0, 12 um between
                                                                          parts 1 and 2
Channel LLRs, 2048x39          x 58.4 to 159.8 um, y 125.3   R180 and MX  8 um within each slot, 4 um between slots
=============================  ============================  ===========  =========================================

The other arrangement that the plan allows, the sign memories west and the towers east, was compared with this one at
global placement (runs/compact.rst). It pulled the output unit across the band to the sign memories, 100 um from its
pins, and gave more routing overflow. The placement density is 0.64, a little above what the cells fill of the loop
band's free area at global placement (0.59).

Power grid
----------

The grid script is the same, and its straps are set by pitch from the core's edge, so the narrower core takes 29 M9
straps of each rail in place of 35 and 36. The drop at the workload's power (173.8 mW, run ``signoff-compact-6fa39f3``)
is 4.9 mV (0.71%) on VDD and 5.2 mV (0.74%) on VSS, against the derivative's limit of 1.14%. The worst points are
again the check-state memories, at 4.5 to 5.2 mV in their 20 um squares, and every other square stays at 4.0 mV or
less, so no strap was added.

Clock and scan
--------------

The trunk runs from the clock pin to the flops' median in the loop band at (40.7, 110.3) um, 147.5 um in two
segments, and the tree, the memory taps and the scan chains are built as for release 2.0. The figures of the layout
built from commit 6fa39f3, from its clock report, ``make check-cells`` and run ``signoff-compact-6fa39f3``:

==============================================  ==================  ========================
Figure                                          Compact, 1.0 GHz    Target
==============================================  ==================  ========================
Worst setup slack, SS                           +141.4 ps           at least 0 ps
Worst hold slack, FF                            +11.5 ps            at least 0 ps
Insertion, clock pin to flops, latest, SS       276.1 ps            350 ps
Insertion, earliest of flops and memory pins    115.3 ps
Skew across flops, SS and FF                    24.7 ps, 16.9 ps    80 ps
Memory pin plus latency, worst from its flops   47.9 ps             80 ps
Port registers, worst from the mean, SS and FF  12.6 ps, 9.5 ps     30 ps
Static drop, VDD and VSS                        0.71%, 0.74%        1.14%
Hold buffers, share of standard-cell area       2,926 cells, 2.4%   under 10%
SLVT cells, share of standard cells             1,157 cells, 2.0%   under 32%
Flops per scan chain                            1,961 to 2,001      within 10%
==============================================  ==================  ========================

The worst setup path at SS runs from ``out_ready`` to the register of ``out_last``, as in release 2.0, and the worst
hold path lies between two loop stages (``word_r7`` to ``word_r8``) at FF.
