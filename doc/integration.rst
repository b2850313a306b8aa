=================
Integration notes
=================

``ldpc_decoder`` is delivered as a hard block for the flash controller's top level, which carries eight of them, four
per NAND channel. This page gives what you need to place, clock, power, connect and test the block there without reading
its flow. The behaviour at its ports is in tetouan-ldpc interface. The block has release 1.1's function with status
bit 31 and the min-sum rule of release 3.3, in a layout built at 0.833 ns on release 1.1's outline and pins. That one
layout is signed off at two speed grades, 1.0 GHz (sign-off configuration ``ldpc_decoder``) and 1.2 GHz
(``ldpc_decoder_1200``). Since release 3.0 each memory clock pin is gated with its port's enable. The views and figures
are those of the layouts built from commit 873a739 (release 3.3) and of their sign-off, run signoff-873a739.
Where they involve the memories, they rest on the memories' typical-only views, so those figures are estimates. A
second layout of the same sources, the compact derivative, fits a slot 160.92 um wide at 1.0 GHz. What differs for
it is given at the end (Compact derivative).

Views
=====

``make handoff`` builds every view of the layout into ``build/handoff/``. The layout views serve both grades, and each
grade has its own timing views and constraints:

.. list-table::
   :header-rows: 1
   :widths: 34 14 52

   * - View
     - Grade
     - Contents
   * - ``ldpc_decoder.gds``
     - both
     - Layout, with the memories as the kit's abstract cells
   * - ``ldpc_decoder.lef``
     - both
     - Abstract: outline, pins, and obstructions over the whole block on every metal layer
   * - ``ldpc_decoder.v``
     - both
     - Scan-inserted netlist
   * - ``ldpc_decoder_slow.spef``, ``ldpc_decoder_fast.spef``
     - both
     - Parasitics at SS and FF
   * - ``clock_report.txt``
     - both
     - Arrival at every memory clock pin and at its clock gate, spread at the flops, memory latencies and their
       source, at both corners
   * - ``ldpc_decoder_1000_slow.lib``, ``ldpc_decoder_1000_fast.lib``
     - 1.0 GHz
     - Timing views at SS (0.63 V, 100 C) and FF (0.77 V, 0 C)
   * - ``sdc_1000/``
     - 1.0 GHz
     - ``func.sdc`` at 1.0 ns, ``shift.sdc``, ``interface.sdc``, and ``views.sdc``
   * - ``ldpc_decoder_1200_slow.lib``, ``ldpc_decoder_1200_fast.lib``
     - 1.2 GHz
     - Timing views at SS and FF
   * - ``sdc_1200/``
     - 1.2 GHz
     - ``func.sdc`` at 0.833 ns, ``shift.sdc``, ``interface.sdc``, and ``views.sdc``

For a top at 1.0 GHz, take the shared views with ``ldpc_decoder_1000_*.lib`` and ``sdc_1000/``. For a top at 1.2 GHz,
take them with ``ldpc_decoder_1200_*.lib`` and ``sdc_1200/``. Keep each grade's Liberty views with its own constraint
folder, because both are timed at that grade's period.

In each constraint folder, ``func.sdc``, ``shift.sdc`` and ``interface.sdc`` are the grade's constraints as sign-off
reads them. The two folders differ only in the functional period, since the port budgets and the shift constraints
are the same at both grades. ``views.sdc`` holds the constraints that the grade's Liberty views were timed with: the
grade's clock and the port budgets, with ``scan_en`` free so that the views carry the arcs of both modes, and without
driving cells on the ports, which your top replaces with its own. Each Liberty view was written in a session with one
corner loaded.

The footprint (195.48 x 293.22 um), the 137 signal pins and their order, layers and places are those of release 1.1,
so your floorplan and routes to the block stay as they were. ``make check-views`` reads the views as the top will. It
holds the LEF's size and every signal pin's layer and rectangle to the frozen ones in ``flow/outline.json``, and it
reads each grade's Liberty views and constraint folder against that grade's period and port budgets, and its port arcs
against the port slack of that grade's sign-off report on the same layout. ``interface.sdc`` counts its budgets from
the mean clock arrival through the sign-off command's ``at_mean_arrival``, which names a register inside the block.
At the top, give the same budgets from the mean arrival of the table in Clock.

Placement
=========

The block is 195.48 x 293.22 um. Place every instance upright (orientation N), so that ``clk`` stays at the
south-west corner, the input stream on the west edge and the output stream on the east edge, as the views have them.
Only this orientation has been through sign-off. Keep all pins as the LEF has them and route no signal over the block.
Its M1 to M7 carry its own signals and M8 and M9 its power grid, so the LEF obstructs every layer over the whole block.

.. list-table::
   :header-rows: 1
   :widths: 34 12 10 44

   * - Ports
     - Edge
     - Layer
     - Place
   * - ``clk``
     - south
     - M5
     - 2.46 um from the south-west corner
   * - ``rst_n``
     - south
     - M5
     - 9.95 um from the west edge
   * - ``in_valid``, ``in_ready``, ``in_last``, ``in_data``
     - west
     - M4
     - 132.0 to 156.5 um from the south edge
   * - ``scan_en``, ``scan_in``
     - west
     - M4
     - 88.0 to 117.3 um
   * - ``out_valid``, ``out_ready``, ``out_last``, ``out_data``
     - east
     - M4
     - 94.5 to 108.7 um
   * - ``scan_out``
     - east
     - M4
     - 137.9 to 144.0 um

Clock
=====

The port budgets are the same at both grades: 400 ps on the input stream and on ``in_ready``, and 550 ps on the output
stream, on ``out_ready`` and on the control and scan ports. They count from the mean clock arrival at the block's
registers, not from ``clk`` at its pin. The block's registers see the edge an insertion delay after the pin, and this
delay is the layout's, so it is the same at both grades:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Figure, after the edge at ``clk``
     - SS
     - FF
   * - Mean arrival at the flops
     - 245.3 ps
     - 155.3 ps
   * - Earliest and latest flop
     - 215.3 to 282.1 ps
     - 136.5 to 179.3 ps
   * - Clock tree path in the Liberty view (min, max)
     - 117.6, 259.0 ps
     - 76.7, 166.4 ps

Your tree must therefore bring ``clk`` to the block's pin earlier than to the neighbouring registers by the mean
arrival at the same corner, for example by treating the pin as a sink whose insertion is that figure. If ``clk``
arrives with the neighbours' latency instead, every budget loses the block's insertion: inputs miss their setup by
it, and the outputs' hold gains it. The Liberty views carry the insertion twice: in each port arc, which counts from
the pin, and in the ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs of ``clk``, given above at the smallest
transition. Sign-off counts each budget from one reference register, the one nearest the mean, at 245.5 ps at SS and
162.0 ps at FF, midway between its early and late arrival. It launches from that register's late arrival and captures
at its early one, so its setup slack on the ports lies up to about 20 ps below what the views imply.

Reset
=====

``rst_n`` is synchronous and active low. One register samples it and then resets the block over a whole cycle, and two
more registers beside the stream pins sample it for the stream handshakes. Hold it low for at least two clock cycles.
It has the control ports' budget (550 ps). A reset of the decoder alone abandons any packet in flight on both streams
(tetouan-ldpc interface, Reset).

Modes
=====

.. list-table::
   :header-rows: 1
   :widths: 15 25 60

   * - Mode
     - Clock
     - Conditions
   * - func
     - 1.0 GHz or 1.2 GHz, by grade
     - ``scan_en`` = 0
   * - shift
     - 100 MHz
     - ``scan_en`` = 1 while the chains shift

Scan
====

Every flop but the spare flops is a scan flop, and the block has eight chains from ``scan_in[k]`` on the west edge to
``scan_out[k]`` on the east edge. Each scan flop has only an inverting output, so a chain inverts once per flop: a chain
of even length gives back the pattern shifted in, and one of odd length its complement. A buffer drives each
``scan_out``. The chains are the same at both grades.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Chain
     - Flops
     - ``scan_out`` against ``scan_in``
   * - 0
     - 2,001
     - the complement
   * - 1
     - 1,980
     - the same pattern
   * - 2
     - 1,980
     - the same pattern
   * - 3
     - 1,979
     - the complement
   * - 4
     - 1,991
     - the complement
   * - 5
     - 1,968
     - the same pattern
   * - 6
     - 1,984
     - the same pattern
   * - 7
     - 1,975
     - the complement

Shift at the 10 ns period at most. ``scan_en`` is also the test enable of the block's 374 clock gates, 34 of them in
front of the memory clock pins, so while it is high every gated register and every memory is clocked.

``scan_en`` feeds every scan multiplexer and clock gate through a buffer network. At SS its path with the least setup
slack ends at a memory clock gate 0.45 ns after the pin (sign-off's shift mode, run signoff-873a739). The tester must
keep this rule:

- Change ``scan_en`` only while the clock runs at the shift period, from the rising edge at the block's registers
  to 550 ps after it, and never while the clock runs at the grade's functional clock.
- The next rising edge at the block may then follow no sooner than 1.19 ns after the edge that it changed after,
  which includes the setup and the clock margin. The 10 ns shift period leaves 8.81 ns.
- Pulses at the grade's clock (1.0 GHz or 1.2 GHz) for an at-speed capture may start one shift period after the edge
  that ``scan_en`` fell after.

The layout times ``scan_en`` with ten functional cycles for setup for the same reason.

Power
=====

Every memory clock pin is gated with its port's enable, so the memories draw clock power only in the cycles in which
they are read or written, and a decoder with no frame in flight draws its flops, clock tree and leakage alone. Budget
each decoder of your controller with these figures:

.. list-table::
   :header-rows: 1
   :widths: 26 16 16 42

   * - Grade and slot
     - Workload
     - Idle
     - Source
   * - 1.0 GHz, release footprint
     - 148.6 mW
     - 19.9 mW
     - sign-off power of ``ldpc_decoder``; ``make idle-power``
   * - 1.2 GHz, release footprint
     - 177.7 mW
     - 23.2 mW
     - sign-off power of ``ldpc_decoder_1200``; ``make idle-power IDLE_PERIOD_NS=0.833``
   * - 1.0 GHz, compact slot
     - 148.7 mW
     - 19.6 mW
     - sign-off power of ``ldpc_decoder_compact``; ``make LAYOUT=compact idle-power``

The workload is the bench's sustained run of frames that converge in three flipping iterations, 3,930 cycles a frame,
at the typical corner with the final parasitics. It counts the memories at their Liberty power plus the
specification's power estimate of each memory (45 mW at 1.0 GHz, 54 mW at 1.2 GHz), which is counted whatever the
memory does. Idle is a configured decoder that waits for data with the clock running, over 2,000 cycles after the
planner has finished, at the typical corner, with the memories at their Liberty power alone, since none of them is
accessed. The memory figures rest on typical-only views and on those estimates, so every figure here is an estimate.
Release 2.1 drew 173.6 mW, 207.6 mW and 173.8 mW on the workload and about 112 mW idle at 1.0 GHz.

The supply pins are the M9 straps, 35 of VDD and 36 of VSS, each 1.6 um wide at a pitch of 5.4 um, so a VDD and a
VSS strap lie 2.7 um apart. The LEF gives them as pins. The specification's 3% static drop covers the whole path from
the bump, so the block's own drop and your grid's add. The block's drop below its straps, with every strap of a rail
at the supply's voltage, is:

.. list-table::
   :header-rows: 1
   :widths: 14 10 16 16 44

   * - Grade
     - Rail
     - Drop
     - Share
     - Left for your grid to the straps
   * - 1.0 GHz
     - VDD
     - 4.4 mV
     - 0.63%
     - 2.37%, 16.6 mV
   * - 1.0 GHz
     - VSS
     - 4.6 mV
     - 0.66%
     - 2.34%, 16.4 mV
   * - 1.2 GHz
     - VDD
     - 5.2 mV
     - 0.75%
     - 2.25%, 15.8 mV
   * - 1.2 GHz
     - VSS
     - 5.5 mV
     - 0.79%
     - 2.21%, 15.5 mV

These come from the workload's activity at the typical corner, 148.6 mW at 1.0 GHz and 177.7 mW at 1.2 GHz. The
memories' share rests on their typical-only views and on the specification's power estimates per memory (3.0, 1.5
and 2.0 mW for the channel, edge-sign and check-state memories at 1.0 GHz, and 3.6, 1.8 and 2.4 mW at 1.2 GHz), so
these figures are estimates.

Release 1.1 left your grid 1.46% on VDD and 1.52% on VSS at 173 mW. At 1.0 GHz the block now leaves it 2.37% and
2.34%. At 1.2 GHz a grid built to release 1.1's share and left unchanged carries about 1.03 times the current, so it
drops about 1.50% on VDD and 1.56% on VSS. The block leaves it 2.25% and 2.21% there, so the path from the bump stays
within about 2.25% on VDD and 2.35% on VSS. Connect every strap of both rails.

Release 3.3: status bit 31, hard reads and spare cells
======================================================

Release 3.3 builds both layouts again from sources that carry status bit 31 in the RTL and a new min-sum rule. The
outline, pins, floorplan, power grid and spare-cell groups are those of release 3.1, so a top that takes release 3.2's
views takes release 3.3's in their place. Release 3.3 is a full new layout, so every mask is new.

Status bit 31
-------------

Bit 31 of the status word is the high-error flag. It is 1 when the frame's syndrome weight (bits 43:32 of the same word)
is 288 or more, that is when one check in eight or more is unsatisfied, and 0 below that. A frame of weight 286 has it
clear and one of weight 288 has it set. Since release 3.2 the block sets the bit, and in earlier releases it was always
0. It has no setting of its own. A status beat that the block holds on ``out_data`` while ``out_ready`` is low keeps its
bit 31, like every other bit. Firmware that ignores the bit reads the same status as before, since the weight field is
unchanged.

Hard reads
----------

A frame of hard reads has LLRs that all have magnitude 0. If such a frame switches to min-sum, every min-sum sum is 0,
and a sum of 0 now decides the LLR's sign bit (tetouan-ldpc specification, Min-sum mode). The frame then runs to the
iteration limit and is reported failed (status bit 22 clear) with its channel hard decisions as its data. Releases up
to 3.2 reported such a frame passed with the all-zero word. Firmware should treat such a frame as the failure it
reports.

Spare cells and spare map
-------------------------

Both layouts carry groups of spare cells for later metal-only changes: 63 groups of 15 LVT cells (945 cells) on the
release layout and 48 groups (720 cells) on the compact one, on a 21 um checkerboard lattice, so that every
standard-cell site outside the memories' keep-outs lies within 25 um of a complete group. Each spare's inputs are tied
to its group's tie cell and its outputs are left open. The spare flop is a plain flop on no scan chain, with its clock
pin tied. ``make handoff`` puts ``spare_map.csv`` beside each layout's views, with one row for each spare cell giving
its instance name, cell, the position of its origin in um in the block's coordinates, its group, and its state, used
or free. Release 3.3 uses no spare, so every row is free. The spares draw under 0.01 mW of leakage at the typical
corner.

Compact derivative
==================

The compact derivative is the same function in a slot of 160.92 x 293.22 um, signed off at 1.0 GHz under the
configuration ``ldpc_decoder_compact`` (run ``signoff-873a739``, on the layout built from commit 873a739). Use
it where eight decoders stand in one row of slots as high as the block. Everything above holds for it, but for what
this section gives.

Views
-----

``make LAYOUT=compact handoff`` builds its views into ``build/handoff_compact/``. Every view carries the cell name
``ldpc_decoder_compact``, so that a library or a top can hold both layouts. The RTL and the ports keep their names.

.. list-table::
   :header-rows: 1
   :widths: 46 54

   * - View
     - Contents
   * - ``ldpc_decoder_compact.gds``
     - Layout, top cell ``ldpc_decoder_compact``
   * - ``ldpc_decoder_compact.lef``
     - Abstract: 160.92 x 293.22 um, pins, and obstructions over the whole block on every metal layer
   * - ``ldpc_decoder_compact.v``
     - Scan-inserted netlist, module ``ldpc_decoder_compact``
   * - ``ldpc_decoder_compact_slow.spef``, ``ldpc_decoder_compact_fast.spef``
     - Parasitics at SS and FF
   * - ``ldpc_decoder_compact_1000_slow.lib``, ``ldpc_decoder_compact_1000_fast.lib``
     - Timing views at SS and FF, 1.0 GHz
   * - ``sdc_1000/``
     - ``func.sdc`` at 1.0 ns, ``shift.sdc``, ``interface.sdc``, and ``views.sdc``, as for release 2.0's 1.0 GHz grade
   * - ``clock_report.txt``
     - Arrival at every memory clock pin and at its clock gate, spread at the flops, memory latencies and their source

``make LAYOUT=compact check-views`` holds the LEF's size and pins to ``flow/outline_compact.json``, the cell name of
every view, and the Liberty views to the derivative's sign-off report.

Placement and pins
------------------

Place every instance upright (orientation N). Every pin has release 2.0's layer and height, in the same order, so the
routes from the channel interface and the buffer manager keep their heights. ``clk`` and ``rst_n`` stay on the south
edge at 2.46 and 9.95 um, and the west pins stay at x = 0.042 um. The east pins (``out_*`` and ``scan_out``) lie on
the new east edge, at x = 160.878 um.

Clock
-----

The port budgets are those of the 1.0 GHz grade, counted from the mean arrival at the block's registers:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Figure, after the edge at ``clk``
     - SS
     - FF
   * - Mean arrival at the flops
     - 240.6 ps
     - 153.7 ps
   * - Earliest and latest flop
     - 204.0 to 276.8 ps
     - 129.8 to 179.0 ps
   * - Clock tree path in the Liberty view (min, max)
     - 114.3, 253.9 ps
     - 74.6, 166.1 ps

Sign-off's reference register for the budgets arrives at 240.2 ps at SS and 159.5 ps at FF.

Scan
----

The eight chains are stitched anew on this layout:

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Chain
     - Flops
     - ``scan_out`` against ``scan_in``
   * - 0
     - 1,995
     - the complement
   * - 1
     - 1,986
     - the same pattern
   * - 2
     - 1,985
     - the complement
   * - 3
     - 1,984
     - the same pattern
   * - 4
     - 1,968
     - the same pattern
   * - 5
     - 1,976
     - the same pattern
   * - 6
     - 1,994
     - the same pattern
   * - 7
     - 1,970
     - the same pattern

At SS the path of ``scan_en`` with the least setup slack (8.67 ns in sign-off's shift mode) ends at a channel memory's
clock gate 0.55 ns after the pin. The rule of Scan holds with that slack, so the next rising edge may follow no sooner
than 1.33 ns after the edge that ``scan_en`` changed after.

Power
-----

The supply pins are the M9 straps, 29 of VDD and 29 of VSS, 1.6 um wide at a pitch of 5.4 um. The slot draws the same
current as release 2.0's footprint at 1.0 GHz through 82% of its area, so a top grid of release 1.1's kind carries 1.22
times the current density and drops about 1.78% on VDD and 1.85% on VSS. The block's own drop is limited to 1.14% for
that reason, and it reaches:

.. list-table::
   :header-rows: 1
   :widths: 14 16 16 54

   * - Rail
     - Drop
     - Share
     - Left for your grid to the straps
   * - VDD
     - 4.4 mV
     - 0.63%
     - 2.37%, 16.6 mV
   * - VSS
     - 4.7 mV
     - 0.67%
     - 2.33%, 16.3 mV

These come from the workload's activity at the typical corner, 148.7 mW, with the memories at the specification's
estimates, so they are estimates. The worst points lie at check-state memories, at (19, 15) um on VDD and at (76, 44) um
on VSS. A top grid of release 1.1's kind carries 0.86 times the current that it carried at release 2.1's 173.8 mW, so it
drops about 1.53% on VDD and 1.59% on VSS, and the path from the bump stays within about 2.16% on VDD and 2.26% on VSS.
Connect every strap of both rails.
