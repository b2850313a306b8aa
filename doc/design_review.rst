=============
Design review
=============

The plan was reviewed before design work against the requirements alone, by working concrete cases through it: area and
pin counts against the floorplan, timing budgets across boundaries and corners, the clock and power plans, and the
design's own hazards. A second reading of the plan later added cases 8 to 11, and a reading of the signed-off layout,
its constraints and its hand-off views after the RTL freeze added cases 12 to 16. Cases E1 to E5 cover the ECO of
release 1.1, which adds the syndrome weight to the status word of the signed-off release 1.0 layout. Cases S1 to S8
cover the 1.2 GHz grade, a new layout of release 1.1's function on the same footprint, signed off at both grades.
Cases C1 to C5 cover the compact derivative, a new layout of release 2.0's sources in a slot 160.92 um wide. Cases
P1 to P4 cover the memory clock gating of release 3.0, which gates each of the 34 memory clock pins with its port's
enable and builds both layouts again. Cases M1 to M7 cover the spare cells of release 3.1 and the metal-only ECO of
release 3.2 on them, which puts a high-error flag in status bit 31. Each
row gives the failing case, its severity, the fix or the reason for none, and the test or run that covers it. Test
names are the bench's runs (``+test=NAME``) and the model's tests (``model/test_model.py``). The bench runs of cases E1
to E5 were those of the ECO's patched testbench and cases, which are now the bench and cases of the design.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 28 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 1
     - The planner could change start parity between columns. With ``ks(j) = 0``, ``r(i,j) = 5`` and ``r(i,j+1) = 4``
       in every row, ``ks(j+1) = 1`` is legal at ``b = 0``, and in cycles 36 to 44 each sign write-back (positions 27 to
       35 of column ``j``) meets a read (positions 1 to 9 of column ``j + 1``) in the same single-port bank.
     - high
     - A start is legal only if ``ks(j+1) - ks(j) - b`` is even, also at the wrap and at every restart. With ``b = 2``
       a legal start always exists.
     - Model: planner over 10,000 random tables and constructed worst cases, with a cycle-by-cycle bank check and a
       negative test without the parity rule. RTL assertion on sign banks. Bench ``config`` with the worst-case table.
   * - 2
     - A frame packet of the wrong length was decoded from stale data: a short packet left rows 972 to 1,295 with an
       older frame's LLRs; a long one wrote column 36 and wrapped the row address.
     - medium
     - The parser counts beats, pads a short packet with zero LLRs, drops beats past the 1,296th up to ``in_last``, and
       flags the length error.
     - Bench ``length``: short, long and header-only frames, then a normal frame.
   * - 3
     - Output backpressure changed the result: with ``out_ready`` low for 6,000 cycles a frame due to switch kept
       flipping and failed, while the same data with ``out_ready`` high passed.
     - medium
     - The loop waits at the pass boundary until the previous field has been read, then switches.
     - Bench ``backpressure``: ``out_ready`` held low across a switch, compared with the model.
   * - 4
     - A frame that reached its limit in min-sum ran ``limit + 1`` passes (12,384 cycles against 11,200 at limit 8).
     - medium
     - The pass that reaches the limit writes decisions. A decision pass follows only a pass that converged below the
       limit.
     - Bench ``limits``: a frame failing at its limit in min-sum; the status gives the pass count.
   * - 5
     - Configuration values at their limits broke decoding: a threshold of 0 inverts a clean frame, a limit of 0 sends
       a stale field, a window of 0 switches with another frame's seed.
     - medium
     - The parser clamps the limit, the window and each threshold to at least 1.
     - Bench ``zeros``: a configuration of zeros, then frames checked against the model.
   * - 6
     - The lane count could break the plan: 12 lanes need 1,728 busy cycles an iteration; 18 and 24 need wider words
       than the memory list allows. Unit estimates were low.
     - medium
     - ``LANES = 16``. The first synthesis corrects the planned size; nothing is added or removed to meet it.
     - First synthesis cell count by unit in runs/.
   * - 7
     - The output budget seemed not to close: at 350 ps insertion, ``out_data`` would arrive at 452 ps against 420 ps.
     - none
     - No fix. Port budgets count from the mean clock arrival, so insertion cancels. The port registers must be clocked
       within 30 ps of the mean.
     - Sign-off's port-budget and clock checks on the routed layout, both modes.
   * - 8
     - With every ``r(i,j)`` equal the planner could choose a closing bubble of 0, so the next pass started before the
       flip count and syndrome of the last were known: a decision pass wrote edge signs, and a switch restarted the
       seed.
     - high
     - The closing bubble is a fixed 14 cycles; the pass's results are registered by ``T + 8`` and the next read is at
       ``T + 15``. Worst iteration 1,380 cycles.
     - Model test of the closing-bubble rule; bench ``minsum`` (switch and decision pass) and ``config`` with a table of
       equal shifts.
   * - 9
     - The 12-bit check state cannot replace a contribution exactly: the column of min2 is not stored, so a rising
       minimum can be kept or lost.
     - medium
     - The specification defines the approximation (sort min2 with the new value at the indexed column; elsewhere only
       insert smaller values), and the model and RTL follow it exactly.
     - Bench ``minsum`` and ``limits`` compare min-sum passes with the model bit for bit; the model measures the frame
       outcomes with the rule.
   * - 10
     - A decision pass can undo convergence (a decision recomputed with a changed message), and the frame then had no
       defined way on.
     - medium
     - A decision pass that fails below the limit resumes min-sum as a seeded pass, with edge signs from the decisions
       and each check's parity from its new syndrome bit.
     - Specification's mode-controller table; bench ``minsum`` where the model finds such a frame.
   * - 11
     - After a reset in mid-packet, a held LLR beat could be taken as a header and load a configuration.
     - medium
     - The interface specification requires the source to abandon the packet and start with a header after reset, and
       the sink to discard a frame without its status beat.
     - Bench ``reset``: reset in mid-packet on both streams, a header in the first cycle after reset.
   * - 12
     - The planned size stood as a ceiling of twice the estimate (98,000 cells), and the floorplan generator sized the
       core from the netlist, so a larger netlist would have moved the frozen outline and every pin with it.
     - low
     - The limits name 49,000 cells as the planned size. The generator takes the die and the 137 pins from the frozen
       outline file, whatever netlist it is given, and ``make check-floorplan`` fails when either moves.
     - ``make check-floorplan`` and its bad cases, one a 2:3 outline of another size; sign-off's goal on die area.
   * - 13
     - The chains were ordered by place before the clock tree existed: 7,740 of 15,771 chain links joined flops under
       different clock leaves, 3,453 of the 5,212 hold buffers sat on those links, and hold at FF had 5.9 ps.
     - medium
     - Each chain is restitched after the tree so that neighbours share a clock leaf (773 links across leaves), within
       the same eight west-to-east bands. Hold buffers fell to 2,141 at the same margin.
     - ``make scan-hold-report`` before and after (runs/scan_closure.rst); chains in ``make check-final-floorplan``
       and the scan shift run.
   * - 14
     - Both sign-off modes held ``scan_en`` by case analysis, so its network to every scan multiplexer and clock-gate
       test enable was timed in no mode, and the flow's ten-cycle multicycle on it had no figure behind it.
     - medium
     - Shift mode leaves ``scan_en`` free at the 10 ns period. Its network settles 0.60 ns after the pin at SS; the
       integration notes give the tester's rule, and the multicycle's reason cites the figure.
     - Sign-off slack in mode shift (setup from ``scan_en`` at SS, hold at FF); runs/scan_closure.rst.
   * - 15
     - Hold at FF had 5.9 ps, less than the few ps by which flat timing at the controller's top reads a block's hold
       worse than the block alone. A flow margin of 15 ps doubled the hold buffers and still left 5.1 ps.
     - low
     - Flow margin 13 ps, with 10 ps more on the ``scan_in`` and memory-input paths that sign-off reads up to 10 ps
       below the flow. Sign-off then reads 10.5 ps with fewer hold buffers than before the restitch.
     - Sign-off slack, hold at FF in both modes (runs/scan_closure.rst).
   * - 16
     - The timing views had no arc for ``scan_en``, and the integration notes asked for ``clk`` at the block's pin with
       the neighbours' latency, which takes the block's insertion off every input's hold budget.
     - medium
     - The views are timed with ``scan_en`` free. The integration notes give the insertion per corner that the top's
       tree must bring ``clk`` early by.
     - ``make check-views`` on the hand-off views (runs/release.rst).
   * - E1
     - The ECO sign-off's frozen check failed at placement on removed cells. Release 1.0 drives status bits 43:32
       through gating to 0 on the status beat, the patched cones replace those cells, and the check counts every start
       cell that is removed or moved as a failure unless it is listed.
     - high
     - Every cell that the ECO adds, removes, or resizes and moves, and every flop added to the clock tree, is listed
       with its reason under the ECO sign-off's frozen exceptions.
     - ECO sign-off run, frozen check with its exception list, compared with ``make eco``'s count (runs/eco.rst).
   * - E2
     - One weight register would be overwritten. With one-pass frames and ``out_ready`` high, frame ``N`` ends at
       about cycle 1,310 while the status beat of frame ``N - 1`` waits until about 1,509, and frame ``N + 1`` starts
       at about 1,498 and clears the accumulator. A single status register would send the weight of frame ``N`` in the
       beat of frame ``N - 1``.
     - high
     - The weight is a field of the status record and travels through the output's two-entry status queue.
     - Bench ``weight_queue``: six back-to-back one-pass frames of six different weights, with ``out_ready`` held low
       across two frame ends, every weight checked against the model.
   * - E3
     - The weight depends on the shift table. Hard 1s at variables 0 and 576 alone give a weight of 8 under the default
       table and 0 under a table of equal shifts.
     - medium
     - The weight is defined under the table the frame is decoded with (the one in force when its header was
       accepted), and the model computes it so.
     - Model: ``test_weight_matches_the_syndrome_of_the_hard_decisions`` (default and equal-shift tables, against a
       count over every check) and ``test_weight_of_two_hard_ones_depends_on_the_table``. Bench ``config``: the weight
       of every frame after each new table.
   * - E4
     - A 64-input population count in one cycle needs about 10 full-adder levels, about 978 ps at SS.
     - medium
     - Four 16-bit counts are registered, then summed into the accumulator one cycle later. The weight is complete
       about 42 cycles after the frame starts, against at least 1,296 busy cycles a pass.
     - ECO sign-off setup slack at SS, worst path through the count in runs/eco.rst.
   * - E5
     - Stitching the new flops into the shortest chain would cross bands.
     - low
     - The new flops are stitched by place into the chains of the bands where they lie, and the chains stay within 5%
       of one another.
     - Scan shift simulation of the ECO netlist and the floorplan and scan check on the ECO layout (runs/eco.rst).
   * - S1
     - The drop claim left out the top's share. The integration notes of release 1.1 leave the top 1.46% (VDD) at
       173 mW. At 1.2 GHz the block's own drop would be about 1.85% and the top's, at 1.2 times the current, about
       1.77%: 3.6% from the bump.
     - high
     - The block's own drop at 1.2 GHz is held to 1.18%, the lower of the two rails' shares (1.23% VDD, 1.18% VSS)
       that keep the top's grid as it is. M8 and M9 at half the pitch, M7 over each check-state memory, M5 at
       3.6 um. The integration notes give the top its share for each grade.
     - Sign-off's drop check of ``ldpc_decoder_1200`` with the goal ``ir_drop_pct`` at most 1.18 (runs/speed_grade.rst,
       Power grid); the integration notes' table for each grade.
   * - S2
     - The accumulator's figure belonged to another netlist: -36 ps holds for the ECO's synthesis, which barred
       full-adder cells, while a full-adder chain was -438.7 ps at placement at 1.0 GHz.
     - high
     - Synthesis bars the full and half adder cells for the whole design; the accumulator keeps one stage.
     - First placement at 0.833 ns, the weight count's worst path (+146.5 ps), and sign-off setup slack at SS
       (runs/speed_grade.rst).
   * - S3
     - One design file could not serve both periods: sign-off runs the bench at the design file's first clock period
       and fails power when the workload runs more than 1% slower than the constraints' period.
     - high
     - Each configuration has its own design file, ``design.json`` at 1.0 ns and ``designs/ldpc_decoder_1200.json``
       at 0.833 ns.
     - Both configurations' whole sign-off on the same layout, power included (runs/speed_grade.rst).
   * - S4
     - Removing the ECO's patches and configuration would break CI: the ECO's source sign-off, its wrong-design bench
       runs and the exception check's failing cases read them, and the hand-off pointed at the ECO layout.
     - high
     - The commit that folds the patches moves each of them: ``make bench-bad`` runs the three wrong designs on the
       folded RTL, ``make eco-check-exceptions-bad`` reads release 1.1's configuration from ``tests/cases``, and the
       hand-off reads the routed layout. Release 3.2's metal-only ECO replaced that stage and removed its check.
     - CI on the fold commit bd548c2 (14 steps passed); ``make bench-bad`` fails the weight queue run on each design.
   * - S5
     - Budgets scaled with the period would break the top's paths: the 550 ps output budget stands for the wire across
       the die, and at 458 ps the top's cross-die paths would lose 92 ps.
     - high
     - The 1.2 GHz limits keep 400 and 550 ps. The port paths become the critical class; the output handshake's reset
       gate and ``out_ready``'s fan-out were changed in the RTL for them.
     - Sign-off's port budgets and slack in both configurations; ``make check-views`` of each grade's Liberty views
       against the budgets.
   * - S6
     - Shift constraints built for one grade would carry its budgets into the other.
     - low
     - The budgets are equal in both grades, so ``shift.sdc`` and ``interface.sdc`` are shared unchanged.
     - Both configurations' ``sdc`` and ``constrained`` checks in mode shift.
   * - S7
     - With ``tb/pending`` added beside the empty ``signoff/pending``, every sign-off run stops with an error.
     - low
     - ``signoff/pending`` is removed in the commit that adds ``tb/pending``.
     - CI's lock, design and bench steps of both configurations on the fold commit bd548c2.
   * - S8
     - A second weight path was missed: the status queue's path from the output unit's state would be about -8 ps at
       0.833 ns.
     - low
     - Listed beside the accumulator; no change was needed.
     - First placement at 0.833 ns: status queue +164.8 ps, status record +420.5 ps (runs/speed_grade.rst).
   * - C1
     - The floorplan's candidates did not fit. The channel memories stand at the core's top, so the band below them is
       at most 122.2 um high, and a sign stack of three is 136 um with its halos. Release 2.0's row of towers and sign
       columns spans 184 um, and a variant with narrower channels left the tower pairs 4.65 um apart, with a tower
       over ``rst_n`` (9.95 um) and its halo over ``clk``.
     - high
     - The band is held to 122.2 um and the south-west corner to x = 13 um is kept free of memories and halos. The two
       candidates are sign columns of two east or west of the tower pairs, which fit at the new width; stacks of
       three are ruled out.
     - Floorplan comparison of ``checks-west`` and ``signs-west`` at global placement on the same netlist, with their
       pictures, densities and worst paths (runs/compact.rst); ``make check-final-floorplan`` on the chosen layout.
   * - C2
     - The density was understated. With halos and the pin-channel keep-outs counted, a 149.04 um slot (70%) left
       13,860 um2 for 10,208 um2 of cells (74%), 77% in the north-west strip and about 80% in the loop band.
     - high
     - The slot is 160.92 um (65%), with 8 um pin channels on the channel memories, and the derivative has its own
       placement density (0.64).
     - Global placement with the density of each region (north-west strip 0.49, loop band 0.59, output corner 0.49)
       and global routing with one overflowed edge; the routed layout with 0 router violations (runs/compact.rst).
   * - C3
     - The project's own checks held release 2.0's outline: the floorplan check fixed 53% utilization and a 1.5
       aspect, and the view check read release 2.0's outline file, so the derivative failed them.
     - medium
     - Each check takes the layout's outline and pin file, utilization band, cell name and grades from the make file
       (``LAYOUT=release`` or ``LAYOUT=compact``).
     - ``check-floorplan-bad``, ``check-cells-bad`` and ``check-views-bad`` on each layout in CI; the checks passing
       on both final layouts.
   * - C4
     - The drop share ignored the current density. Release 1.1's notes left the top 1.46% and 1.52% at 173 mW over
       57,319 um2, and the same current in the smaller slot raises the top's drop by the area ratio, so a block at
       1.48% would give 3.3% or more from the bump.
     - medium
     - The derivative's drop limit is 1.14%, what the top's scaled share (1.78% VDD, 1.85% VSS) leaves.
     - Sign-off's drop check of ``ldpc_decoder_compact``: 0.71% (VDD) and 0.74% (VSS) at 173.8 mW; the drop share in
       the integration notes (Compact derivative).
   * - C5
     - The hand-off names clashed: both layouts would write ``ldpc_decoder.lef``, ``ldpc_decoder.gds`` and
       ``ldpc_decoder_1000_slow.lib`` with one cell name and different sizes and arcs.
     - low
     - The derivative's views carry the cell name ``ldpc_decoder_compact`` and go to ``build/handoff_compact``; the RTL
       keeps ``ldpc_decoder``.
     - ``make LAYOUT=compact check-views``, which reads the cell name of every view, the outline and the pins, and
       its failing case ``check-views-bad``.
   * - P1
     - The released tree scripts undo the gates. The trunk script takes every ``clk``, ``rclk`` and ``wclk`` memory pin
       off its net before the tree, and the finishing script ties each to a tap buffer on the ungated tree, so the 34
       gates drive nothing: the workload stays near 174 mW and idle near 112 mW while the bench still passes. Left to
       the tree builder instead, a gated memory pin is balanced as a register with no internal latency, and a channel
       memory's array clock lands about 92 ps after its flops.
     - high
     - The taps move from the memory pins to the gates. The trunk script takes each memory clock gate off the clock,
       and the finishing script hangs it at the tree point that lands its memory's array clock on the memory's flops,
       with a tap buffer behind it.
     - Sign-off's power of each configuration against its goal; ``make idle-power`` on both layouts; the clock
       report's table of memory clock gates, which fails a memory pin that is not driven through a tap buffer behind
       a clock gate (runs/power.rst).
   * - P2
     - The wrapper's gate is too weak for a memory clock pin. An ``ICGx2`` driving 25 fF directly gives about 96 ps of
       slew at TT, over sign-off's 60 ps, and about 81 ps of delay at SS, which moves the slot 1 channel memories to
       about 92 ps from their flops.
     - high
     - The gate sits at its tree point and drives a ``BUFx12f`` tap buffer, which drives the wire to the memory pin.
       The gate adds about 24 ps at SS, so the tree points include each tree buffer's input as well as each net's
       driver, which gives the far memories earlier points within reach.
     - Sign-off's clocks and electrical checks; the clock report's memory-to-flop gaps for all 34 pins at SS and FF
       (runs/power.rst).
   * - P3
     - The new RTL voids both kept equivalence certificates. CI's replay refuses them for the new netlists and falls
       back to searches that end undecided most of the time on this machine kind.
     - medium
     - Every landing that changes a placed netlist carries the certificates of passing searches of both new netlists,
       in a commit of its own, run before the landing.
     - CI's equivalence steps replaying the new certificates, and ``equivalence-bad`` on each layout
       (runs/power.rst, Equivalence).
   * - P4
     - The idle window held the planner. A configuration packet restarts the schedule planner for up to 1,312 cycles,
       so up to 66% of a 2,000-cycle window after the packet is planner activity.
     - low
     - The idle window starts once ``in_ready`` rises after the packet, which it does only when the planner has
       finished, and the bench fails if it has not risen within 1,314 cycles.
     - ``make idle-power`` on release 2.1's layouts (111.78 and 111.63 mW, failing) and on release 3.0's, with the
       window printed (runs/power.rst).
   * - M1
     - The ECO route moves other nets. The detailed router on a routed database also moves neighbours and the clock
       trunks, whatever their wire type or dont_touch. Release 1.1's ECO rerouted 209 more nets than it changed, so a
       route of about 12 nets would fail the stage's own check that no other net moved, and can move the M6 and M7
       clock trunk.
     - high
     - The changed nets are routed in a scratch session read from the DEF, in which every other net is special with its
       shapes as special wiring, and only their wiring is spliced into the ECO's DEF.
     - The stage's splice check against the start, sign-off's frozen check with the base layers kept, and its count of
       rerouted nets against the stage's list, on both ECO layouts (runs/eco_spares.rst).
   * - M2
     - Bit 31 has two registers. ``skid_data`` takes every pushed beat and ``out_data`` loads only when ``out_valid``
       is low or ``out_ready`` is high. Patching ``out_data`` alone sends a status beat pushed under back-pressure with
       bit 31 clear, and ORing the flag into ``out_data``'s cone on its held side changes a held data beat's bit 31.
     - high
     - Both registers take the flag, each on the new-beat side of its load multiplexer, and the ``out_ready`` path,
       the worst at 1.2 GHz, gains no gate.
     - Bench runs with status beats under back-pressure and weights of 286 and 288 on the patched RTL and the ECO
       netlists, the wrong designs of ``make eco-bench-bad``, and sign-off's slack of the ``out_ready`` paths at
       1.2 GHz on the ECO layout (runs/eco_spares.rst).
   * - M3
     - The spare flop stops the build. A dont_touch spare flop stops the tree builder, and spare flops created before
       the scan swap are swapped to scan flops and stitched into a chain with their clocks held low, which the scan
       shift simulation fails.
     - high
     - The groups are created after global placement and scan stitching, and every spare but the flop is dont_touch.
     - The spare check, which holds each spare flop to the plain flop with its clock and data on the tie, and the scan
       shift simulation and the tree stage of both layouts (runs/spares.rst).
   * - M4
     - A 25 um square lattice gives no margin. The centre of each square is exactly 25 um (Manhattan) from its groups,
       and a lattice point dropped at a memory's halo leaves sites about 36 um away.
     - high
     - A checkerboard lattice of 21 um, with points in keep-outs moved to the nearest free row, never dropped.
     - The spare check's largest distance on both layouts, and its failing case with one group removed
       (``make check-spares-bad``, runs/spares.rst).
   * - M5
     - The spare check fails every ECO layout. It fails any spare whose input leaves its tie or whose output drives a
       net, which is what the ECO does to about six spares.
     - high
     - The check reads the ECO's record of used spares, holds those to their recorded nets and counts their groups as
       used.
     - The spare check on both ECO layouts, and its failing case with one used spare left out of the record
       (``make eco-check-spares-bad``, runs/eco_spares.rst).
   * - M6
     - The threshold's wording disagreed with its value. "More than one check in eight" excludes 288, which is exactly
       2,304 / 8.
     - low
     - "One check in eight or more".
     - The bench's boundary cases at 286 and 288 (runs/eco_spares.rst).
   * - M7
     - The spare types were barred cells. Every ``xp`` size and every RVT cell is on the flow's and synthesis's
       dont-use lists, so the planned spares were of types the design never uses.
     - low
     - Spares are LVT cells of the design's sizes (``NAND2x1``, ``NOR2x1``, ``AOI22x1`` and so on).
     - The spare check's count by type (runs/spares.rst).
