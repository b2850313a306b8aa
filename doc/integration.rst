=================
Integration notes
=================

``ldpc_decoder`` is delivered as a hard block for the flash controller's top level, which carries eight of them, four
per NAND channel. This page gives what you need to place, clock, power, connect and test the block there without reading
its flow. The behaviour at its ports is in tetouan-ldpc interface. The views and figures are those of release 1.1,
the syndrome weight ECO on the release 1.0 layout. Figures are from run eco-12bfe1c and rest on the memories'
typical-only views where they involve the memories, so those are estimates.

Views
=====

``make handoff`` builds every view of the ECO layout into ``build/handoff/``:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - Contents
   * - ``ldpc_decoder.gds``
     - Layout, with the memories as the kit's abstract cells
   * - ``ldpc_decoder.lef``
     - Abstract: outline, pins, and obstructions over the whole block on every metal layer
   * - ``ldpc_decoder_slow.lib``, ``ldpc_decoder_fast.lib``
     - Timing views at SS (0.63 V, 100 C) and FF (0.77 V, 0 C), each written in a session with one corner loaded, with
       ``scan_en`` free so that they carry the arcs of both modes
   * - ``ldpc_decoder.v``
     - Scan-inserted netlist
   * - ``ldpc_decoder_slow.spef``, ``ldpc_decoder_fast.spef``
     - Parasitics
   * - ``func.sdc``, ``shift.sdc``, ``interface.sdc``
     - Constraints of both modes as sign-off reads them
   * - ``clock_report.txt``
     - Arrival at every memory clock pin, spread at the flops, memory latencies and their source, at both corners

``make check-views`` reads these views as the top will and compares their port arcs with the budgets and with
sign-off's port slack on the same layout (runs/eco.rst). ``interface.sdc`` counts its budgets from the mean clock
arrival through the sign-off command's ``at_mean_arrival``, which names a register inside the block. At the top, give
the same budgets from the mean arrival of the table in Clock.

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

The port budgets (400 ps on the input stream and on ``in_ready``, 550 ps on the output stream, on ``out_ready`` and on
the control and scan ports) count from the mean clock arrival at the block's registers, not from ``clk`` at its pin.
The block's registers see the edge an insertion delay after the pin:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Figure, after the edge at ``clk``
     - SS
     - FF
   * - Mean arrival at the flops
     - 231.6 ps
     - 146.3 ps
   * - Earliest and latest flop
     - 200.0 to 268.2 ps
     - 125.0 to 166.6 ps
   * - Clock tree path in the Liberty view (min, max)
     - 118.2, 245.8 ps
     - 78.6, 154.2 ps

Your tree must therefore bring ``clk`` to the block's pin earlier than to the neighbouring registers by the mean
arrival at the same corner, for example by treating the pin as a sink whose insertion is that figure. If ``clk``
arrives with the neighbours' latency instead, every budget loses the block's insertion: inputs miss their setup by
it, and the outputs' hold gains it. The Liberty views carry the insertion twice: in each port arc, which counts from
the pin, and in the ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs of ``clk``, at the pin's transition.
Sign-off counts each budget from one reference register, whose arrival midway between early and late is the mean
(231.6 ps at SS, 151.6 ps at FF by its own reading). It launches from that register's late arrival and captures at its
early one, so its port slack lies up to a few tens of ps below what the views imply (runs/eco.rst).

Reset
=====

``rst_n`` is synchronous and active low. One register samples it and then resets the block over a whole cycle; hold it
low for at least two clock cycles. It has the control ports' budget (550 ps). A reset of the decoder alone abandons
any packet in flight on both streams (tetouan-ldpc interface, Reset).

Modes
=====

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Mode
     - Clock
     - Conditions
   * - func
     - 1.0 GHz
     - ``scan_en`` = 0
   * - shift
     - 100 MHz
     - ``scan_en`` = 1 while the chains shift

Scan
====

Every flop is a scan flop, and the block has eight chains from ``scan_in[k]`` on the west edge to ``scan_out[k]`` on
the east edge. Each scan flop has only an inverting output, so a chain inverts once per flop: a chain of even length
gives back the pattern shifted in, and one of odd length its complement. A buffer drives each ``scan_out``.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Chain
     - Flops
     - ``scan_out`` against ``scan_in``
   * - 0
     - 1,982
     - the same pattern
   * - 1
     - 1,981
     - the complement
   * - 2
     - 1,970
     - the same pattern
   * - 3
     - 1,989
     - the complement
   * - 4
     - 1,985
     - the complement
   * - 5
     - 1,994
     - the same pattern
   * - 6
     - 1,977
     - the complement
   * - 7
     - 1,962
     - the same pattern

Shift at the 10 ns period at most. ``scan_en`` is also the test enable of the block's 340 clock gates, so while it is
high every gated register is clocked.

``scan_en`` feeds every scan multiplexer and clock gate through a buffer network that takes 0.60 ns from the pin to
its last load at SS (sign-off's shift mode, run eco-12bfe1c). The tester must keep this rule:

- Change ``scan_en`` only while the clock runs at the shift period, from the rising edge at the block's registers
  to 550 ps after it, and never while the clock runs at 1.0 GHz.
- It then settles within 0.60 ns, so the next rising edge at the block may follow no sooner than
  1.25 ns after the edge that it changed after. The 10 ns shift period leaves 8.7 ns.
- Pulses at 1.0 GHz for an at-speed capture may start one shift period after the edge that ``scan_en`` fell after.

The layout times ``scan_en`` with ten functional cycles for setup for the same reason.

Power
=====

The supply pins are VDD and VSS, 18 straps each on M9 at a pitch of 10.8 um, and the LEF gives them as pins. The
specification's 3% static drop covers the whole path from the bump, so the block's own drop and your grid's add. The
block's drop below its straps, with every strap of a rail at the supply's voltage, is:

.. list-table::
   :header-rows: 1
   :widths: 15 20 20 45

   * - Rail
     - Drop
     - Share
     - Left for your grid to the straps
   * - VDD
     - 10.7 mV
     - 1.54%
     - 1.46%, 10.3 mV
   * - VSS
     - 10.4 mV
     - 1.48%
     - 1.52%, 10.6 mV

These come from the workload's activity at the typical corner, 173.1 mW, of which the specification's memory
estimates are 45 mW. Connect every strap of both rails.
