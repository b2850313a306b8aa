Spare cells
===========

Release 3.1 adds groups of spare cells to both layouts, so that a logic fix after the masks are made can be wired in
the metal and via layers alone, and spreads the memory clock tap buffers that stacked at one tree point of the compact
layout. The RTL, the floorplans, the grids and the clock structure are release 3.0's. The groups and their check are
described in tetouan-ldpc floorplan, grid and clock (Spare cells).

Placement
---------

``flow/spare_cells.tcl`` runs as the first step of placement repair, after global placement and scan stitching. It
places one group of 15 LVT cells at each kept point of a 21 um checkerboard lattice, three rows high, and detailed
placement legalizes them. The first layouts were built from commit 80830c8, the released ones from 87c909c.

.. list-table:: Spare groups of release 3.1 (``make check-spares``)
   :header-rows: 1

   * - Figure
     - Release layout
     - Compact layout
   * - Lattice points kept, groups
     - 63
     - 48
   * - Spare cells, area
     - 945, 109.3 um2
     - 720, 83.3 um2
   * - Share of placed cells, of their area
     - 1.6%, 1.1%
     - 1.2%, 0.8%
   * - Placed cells with, without the spares
     - 57,759, 56,814
     - 57,804, 57,084
   * - Largest move out of a keep-out
     - 22.5 um
     - 22.2 um
   * - Largest distance from a site to a group
     - 24.5 um at (115.7, 78.4) um
     - 23.8 um at (114.9, 91.7) um
   * - Leakage of the spares, TT
     - 0.001 mW
     -

The plan estimated 42 and 30 groups from the free area. The lattice has more, because it runs one pitch past the top
and east edges and keeps every point with a free row within 21 um, points over the sign and channel memories among
them. The placed counts leave out fill, decap and tap cells and the memories. The leakage is sign-off's Liberty
leakage of the 945 spares of the release layout at TT (``report_power -instances``).

What failed on the way
~~~~~~~~~~~~~~~~~~~~~~

- The first trial placed points only inside the core and moved every point over a memory to the nearest free row. That
  gave 70 groups, moves of up to 113 um into the west half, and a largest distance of 40.1 um: the top lattice row
  lies at 274.1 um, 18 um below the core's top. The lattice now runs one pitch past the far edges, and a point is kept
  only if a free row lies within 21 um.
- Measured to the farthest cell of a group, the reach came to 25.8 um, because a group spreads about 2.5 um. The check
  measures to a group's centre, and a group's cells stay within 2.8 um of it after legalization.
- The pin channels between the channel memories are soft keep-outs that hold only repair buffers, and their sites lie
  up to 112 um from a group. The reach is measured over the sites outside the keep-outs, and the check prints the
  figure over every site beside it.
- The first built layouts left the spare flops' clock pins open: the step tied only pins of signal type, and ``CLK`` is
  a clock pin. Sign-off's structure check failed on 48 undriven clock pins of the compact layout, and the step now ties
  clock pins too.

Tap buffers
-----------

Release 3.0 placed each memory's tap buffer beside its clock gate at the gate's tree point. Seven gates of the compact
layout shared one point near (51, 61) um, and their seven ``BUFx12f`` buffers stood within 3 um, which made the
layout's worst drop (0.987% on VSS). The finishing stage of the tree now sets each buffer up to 8 um from its gate
toward its memory pin, and predicts the wire from there. Drop map of VSS on the compact layout, worst drop in each
20 um square in mV (``scripts/drop_map.py`` on sign-off's ``ir/VSS.voltage.csv``), rows from y = 40 um to 80 um and
columns from x = 0:

.. list-table::
   :header-rows: 1

   * - Square
     - x 0
     - x 20
     - x 40
     - x 60
     - x 80
   * - y 80, release 3.0
     - 2.0
     - 2.3
     - 2.5
     - 1.9
     - 2.4
   * - y 80, release 3.1
     - 1.9
     - 2.3
     - 2.6
     - 1.9
     - 2.8
   * - y 60, release 3.0
     - 4.3
     - 4.5
     - **6.9**
     - 4.6
     - 3.6
   * - y 60, release 3.1
     - 4.3
     - 4.5
     - 4.3
     - 4.5
     - 3.3
   * - y 40, release 3.0
     - 4.4
     - 4.6
     - 5.0
     - 4.7
     - 2.6
   * - y 40, release 3.1
     - 4.4
     - 4.6
     - 4.4
     - 4.7
     - 2.6

The worst point on VSS fell from 6.9 mV (0.987%, run ``release-21e38bb``) to 4.7 mV (0.667%, run
``signoff-87c909c``), and it now lies with the check-state memories, as in release 2.1. The clock report passed on
both layouts (0 failed).

Sign-off
--------

Run ``release-002d05b`` is ``make signoff THREADS=14 SIGNOFF_FLAGS=--release`` in a fresh clone of commit 002d05b with
an empty HOME. It built both layouts from the RTL to GDS, and their DEFs equal those of the working tree byte for byte
(MD5 855bace3... and 4abac134...). Run ``signoff-87c909c`` is the compact configuration's whole sign-off with
``--record`` on the same compact DEF in the working tree (SIGNOFF PASS, 28 checks). A check of the 1.2 GHz
configuration's slack and electrical groups on the release layout (``--only slack,electrical``) came first, since the
worst path at that grade had 21.6 ps.

.. list-table:: Release 3.0 (run ``release-21e38bb``) against release 3.1
   :header-rows: 1

   * - Figure
     - 1.0 GHz, 3.0
     - 1.0 GHz, 3.1
     - 1.2 GHz, 3.0
     - 1.2 GHz, 3.1
     - Compact, 3.0
     - Compact, 3.1
   * - Setup slack, SS
     - +188.6 ps
     - +178.6 ps
     - +21.6 ps
     - +11.6 ps
     - +157.5 ps
     - +157.3 ps
   * - Hold slack, FF
     - +4.5 ps
     - +10.8 ps
     - +4.5 ps
     - +10.8 ps
     - +9.3 ps
     - +9.9 ps
   * - Workload power, TT
     - 148.45 mW
     - 148.85 mW
     - 177.45 mW
     - 177.93 mW
     - 148.88 mW
     - 148.63 mW
   * - Static drop, VDD and VSS
     - 0.625%, 0.658%
     - 0.626%, 0.659%
     - 0.748%, 0.787%
     - 0.748%, 0.787%
     - 0.882%, 0.987%
     - 0.628%, 0.667%
   * - Placed cells (sign-off)
     - 57,513
     - 57,759
     - 57,513
     - 57,759
     - 57,257
     - 57,804
   * - Cell area (sign-off)
     - 10,234 um2
     - 10,301 um2
     - 10,234 um2
     - 10,301 um2
     - 10,195 um2
     - 10,269 um2

The worst setup path at both grades of the release layout now runs from ``out_ready`` to ``u_output.out_data[29]``,
and lost 10 ps at 1.2 GHz. The worst hold path moved from ``in_data[0]`` to a scan link inside the transposer. The
clock report passed on both layouts. The skew across flops at SS is 31.5 ps on the release layout and 44.8 ps on the
compact one (33.6 ps before), and the memory pins lie within -37.9 to +74.9 ps (release layout, sign bank 0 part 2)
and -40.7 to +72.7 ps (compact layout, channel memories of slot 1) of their flops, against 80 ps. Both gaps grew (they
were +40.5 and +60.5 ps), since a tap buffer set toward its pin lands the pin's arrival with more error in the
prediction of the stage.

The equivalence step now proves the placed netlist (``3_place.v``), spare cells included, against the RTL. Searches
of both new netlists passed in about 30 s, and their certificates are kept in commit 5c1871f.

Run ``release-002d05b`` took 121 minutes (05:42 to 07:43 UTC, beside other jobs on the machine) and gave **SIGNOFF
PASS** with the release bars for ``ldpc_decoder``, ``ldpc_decoder_1200`` and ``ldpc_decoder_compact`` (28 checks each;
``lock`` is not applicable in a clone without the lock folder). Every own check passed on both layouts:
``check-cells``, ``check-final-floorplan``, ``clock-report``, ``scan-sim``, ``xcheck``, ``idle-power`` (20.04 mW on the
release layout and 19.63 mW on the compact one, against 19.50 and 19.86 mW in release 3.0), ``check-spares`` and
``check-spares-bad``. The log's lines::

  SIGNOFF PASS ldpc_decoder: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS ldpc_decoder_1200: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS ldpc_decoder_compact: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  check-spares-bad: the check failed on the compact layout without group 05, as it must

Not run for release 3.1: the hand-off views (``make handoff``), which release 3.2 builds from its ECO layouts, and a
flat timing of a top that holds either layout.
