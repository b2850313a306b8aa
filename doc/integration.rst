=================
Integration notes
=================

``ldpc_decoder`` is delivered as a hard block for the flash controller's top level. This page says what you need to
place it, clock it, connect it and test it there. The behaviour at its ports is in doc/interface.rst.

Views
=====

``make handoff`` builds every view from a clean checkout into ``build/handoff/``:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - Contents
   * - ``ldpc_decoder.gds``
     - Layout, macros included as the kit's abstract cells
   * - ``ldpc_decoder.lef``
     - Abstract with pins and obstructions
   * - ``ldpc_decoder_slow.lib``, ``ldpc_decoder_fast.lib``
     - Timing views, each written in a session with one corner loaded
   * - ``ldpc_decoder.v``
     - Scan-inserted netlist
   * - ``ldpc_decoder_slow.spef``, ``ldpc_decoder_fast.spef``
     - Parasitics
   * - ``func.sdc``, ``shift.sdc``
     - Constraints of both modes
   * - ``clock_report.txt``
     - Arrival at every macro clock pin, spread at the flops, macro latencies and their source

Figures that involve the memories rest on their typical-only views and are estimates.

Clock and reset
===============

The clock enters at the south-west corner of the block, where the controller's clock root ends. Port budgets are
counted from the mean clock arrival at the block's registers, so your tree should bring ``clk`` to the pin with the same
latency as the neighbouring blocks' registers, and the block's own insertion (in the clock report) is balanced inside.

``rst_n`` is synchronous and active low. It is sampled by one register, which then resets the block over a whole cycle;
hold it low for at least two clock cycles. A reset of the decoder alone abandons any packet in flight on both streams
(doc/interface.rst, Reset).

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
     - ``scan_en`` = 1; eight chains from ``scan_in[7:0]`` on the west edge to ``scan_out[7:0]`` on the east edge. Each
       scan flop has only an inverting output, so a chain inverts once per stage; the chain lengths are in
       runs/scan_sim.rst.

Power
=====

The block's supply pins are on M9. M8 and M9 carry power only; signals use M1 to M7, so your top-level signal routing
may cross the block on M8 and above only where the block's power straps leave room. The static drop inside the block is
part of the specification's 3% for the whole path from the bump, so your grid above the block must stay within what the
block leaves (doc/floorplan.rst, Power grid).
