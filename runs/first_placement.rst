First placement of the RTL
==========================

This run took the full RTL from synthesis through detailed placement with the
``spread`` floorplan, scan flops swapped in after the floorplan and eight
chains stitched after global placement. It is the reference for the
floorplan and for the RTL's timing before the clock tree.

Synthesis
---------

Synthesis met its estimate of the 1,000 ps clock with 8 ps to spare::

    [FLOW-040] 49028 cells, 15770 of them registers, area 28420.7

The unit report (``build/synth/reports/units.txt``, cells and area from the
cell views, memories counted apart) is:

====================  ======  ==========  ========
Unit                  Cells   Area (um2)  Memories
====================  ======  ==========  ========
u_datapath            24,921  3,980.9     0
u_input               18,314  3,317.9     0
u_sequencer            2,442    378.6     0
u_output               1,944    373.5     0
u_check_ram              768     33.6     12
top level                548     31.8     0
u_sign_ram                69      9.2     6
u_llr_ram                  0      0.0     4
Total                 49,006  8,125.6     22
====================  ======  ==========  ========

Inside ``u_input`` the channel syndrome takes 10,191 cells, the transposer
3,980, the configuration registers 1,860 and the planner 1,823. The 768 cells
of ``u_check_ram`` are tie cells for the constant write mask of the twelve
check-state memories. The total is within 0.1% of the planned 49,000 cells.

Floorplan
---------

With scan flops the cells take 9,275 um2 and the memories 20,570 um2, so the
outline at 53% is 195.48 x 293.22 um (2:3), with a core of
193.32 x 291.06 um. ``make check-floorplan`` passes every target on the placed
design: utilization 0.530 at the floorplan, outline, halos and soft blockages,
memory orientations and facing pairs, pin edges, routing layers, and eight
chains of 1,971 or 1,972 flops.

Timing
------

Setup at the slow corner in the functional mode, ideal clocks, from
``make place-timing``:

=========================  ================  ========  ================
Stage                      Worst setup (ps)  TNS (ps)  Worst hold (ps)
=========================  ================  ========  ================
Global placement           +28.7             0         -3.3
Detailed placement         +30.1             0         -3.8
=========================  ================  ========  ================

Area after detailed placement is 30,486 um2 (54% of the core), with 1,268
SLVT cells among 52,864 (2.4%).

The worst paths all start at ``rst_n``. Its 550 ps input budget leaves 450 ps
for a tree of ten repair buffers to reach 15,770 flops, and the worst one ends
at ``u_input.u_parser.beat_load`` (+30.1 ps), then ``u_output.read_row[4]``
(+36.3 ps) and ``u_sequencer.u_mode_controller.pass_number[4]`` (+51.5 ps).
A local reset register in each unit would take this tree off the port's
budget.

The worst paths between registers, after detailed placement:

=======  ==========================================  ==========================================
Slack    Start                                       End
=======  ==========================================  ==========================================
+173.6   u_sequencer.fetch_column[1]                 u_sequencer.table_shift[28]
+175.7   u_sequencer.r0_valid                        u_output.position[5]
+202.8   u_datapath.g_lane[15].u_node.message_r3     u_datapath.g_lane[15].u_node.magnitude_new_r4
+208.4   u_datapath.ctrl_stage[315]                  u_datapath.syndrome_any
=======  ==========================================  ==========================================

The check-state loop keeps 200 ps of margin at this stage, and its
memory paths more (541.8 ps to ``raddr_in`` of the check-state memories,
412.9 ps to the sign memories, 464.9 ps to the channel memories).

Checks
------

- ``make ci-flow``: no unconstrained endpoint, every pattern of the
  constraints matches, memories legal, supplies connected. Passed.
- ``make equivalence``: the globally placed netlist, scan outputs removed and
  ``scan_en`` held at 0, is equivalent to the RTL. Passed in about a minute.
- ``make early``: lock, taps, sdc, constrained and exceptions in both modes
  passed (SIGNOFF PARTIAL, as an early run must be).

Not done or not checked
-----------------------

The clock is ideal, so hold is not repaired and the port budgets do not yet
count from the mean clock arrival. Two hold checks fail, by 3.8 and 2.5 ps,
both from a ``scan_in`` port (minimum input delay 0) straight into the first
flop of its chain, which stands beside the pin. Nothing is routed, so the overflow figure is the global
router's estimate at global placement and no DRC count exists. The shift
mode was held to its constraints by the early run only. Memory timing rests
on typical-only views and is an estimate.
