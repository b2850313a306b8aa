Synthesis by unit against the plan
==================================

Run ``synth-099758e``: ``make synth`` on commit 099758e (the RTL with the
registered reset), at the slow corner with LVT and SLVT cells and every
register kept. The counts come from ``scripts/unit_area.py --depth 4`` on
``build/synth/ldpc_decoder.v`` and are grouped under the units of the plan's
estimate table. Memories are counted apart.

.. list-table::
   :header-rows: 1
   :widths: 34 12 12 42

   * - Unit of the plan
     - Plan
     - Synthesis
     - Instances
   * - Input parser, configuration, planner
     - 3,000
     - 4,266
     - ``u_input.u_parser`` 276, ``u_config`` 1,859, ``u_planner`` 1,929, slot state 202
   * - Input transposer
     - 7,000
     - 3,945
     - ``u_input.u_transposer``
   * - Channel syndrome
     - 9,000
     - 10,435
     - ``u_input.u_syndrome``
   * - Address generators, syndrome tree, flip counter, mode controller
     - 3,000
     - 2,589
     - ``u_sequencer``, with ``u_mode_controller`` 254
   * - Node processors
     - 9,000
     - 7,078
     - ``u_datapath.g_lane[*].u_node``
   * - Rotators, check-update units, loop registers
     - 16,500
     - 18,025
     - ``u_datapath`` outside the node processors; synthesis flattens the 64 check-update units and 8 rotators into it
   * - Output
     - 3,000
     - 1,959
     - ``u_output``
   * - Memory wrappers and top
     - 0
     - 1,366
     - 768 inverters that drive the check-state write masks, sign-RAM muxes, reset register
   * - Total
     - 51,000
     - 49,663
     - 8,151 um2 of cells, 15,771 registers

The total is 1.4% over the requirements' estimate of 49,000 cells, so the planned size stands and the specification
keeps it. The transposer is half its estimate because it shifts its buffer instead of multiplexing it (one clock gate
a lane), and the configuration registers take the difference on the input side: the 144 shift entries each have a
clock gate and reset to the default table.
