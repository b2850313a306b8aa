# tetouan-ldpc

tetouan-ldpc is the LDPC decoder of one NAND channel of a mobile flash controller: a quasi-cyclic code of 4 x 36
circulants of 576 (rate 8/9, 20,736-bit frames carrying 2,304 bytes), decoded by weighted bit flipping with a switch to
3-bit offset min-sum when flipping stalls. Sixteen lanes work through one block column at a time in a column-layered
schedule, and every frame's status word carries its syndrome weight. The block, `ldpc_decoder`, is one flat ASAP7
layout with 22 SRAM macros and about 50,000 cells before scan and repair. The controller carries eight of them.

The same sources give two layouts. Release 2.0's layout serves two speed grades on release 1.1's footprint and pins:
1.0 GHz, for a 2,000 MT/s NAND channel, and 1.2 GHz, for 2,400 MT/s. It is built once at 0.833 ns and signed off under
two configurations, `ldpc_decoder` (`signoff/ldpc_decoder.toml`, 1.0 GHz) and `ldpc_decoder_1200`
(`signoff/ldpc_decoder_1200.toml`, 1.2 GHz). The compact derivative fits the cost-down controller's slot of
160.92 x 293.22 um, 10,134 um2 smaller, with the same pins at their heights. It is built at 1.0 ns and signed off at
1.0 GHz under `ldpc_decoder_compact` (`signoff/ldpc_decoder_compact.toml`). `LAYOUT=release` (the default) or
`LAYOUT=compact` on a make target picks the layout.

<img src="runs/floorplan.png" width="560" alt="Routed layout of ldpc_decoder: cells coloured by unit, memories labelled by role">

The picture (`make picture`, run `signoff-0613489`) shows release 2.0's routed layout with its wiring and grid hidden:
the input units and the input pins on the west side, the loop lanes, rotators and check updates between the
check-state memories in the south-west, the edge-sign memories in the south-east, the channel-LLR memories in the
north-east, and the output unit beside the east pins. The compact derivative keeps that data flow in its narrower slot
([runs/floorplan_compact.png](runs/floorplan_compact.png), `make LAYOUT=compact picture`, run
`signoff-compact-6fa39f3`).

## Targets and results

The release 2.0 columns are from run `signoff-0613489`: `signoff run` of both configurations with `--record` on the
layout built from commit 0613489, which gave **SIGNOFF PASS** for both, and the project's own checks on the same layout
(`make check-cells`, `check-final-floorplan`, `clock-report`, `scan-sim`, `xcheck`), which passed. The record is
[runs/speed_grade.rst](runs/speed_grade.rst). The compact column is from run `signoff-compact-6fa39f3`: `signoff run`
of `ldpc_decoder_compact` with `--record` on the compact layout built from commit 6fa39f3, and the same own checks with
`LAYOUT=compact` on that layout, which passed. Its record is [runs/compact.rst](runs/compact.rst). Every row is closed
in all three columns.

| Target (specification) | Limit | Release 2.0, 1.0 GHz | Release 2.0, 1.2 GHz | Compact, 1.0 GHz | Source | State |
|---|---|---|---|---|---|---|
| Clock, mode func / mode shift | 1.0 or 1.2 GHz / 100 MHz | setup slack +187.3 ps (SS, `out_ready` to `out_last`) / +8,853.8 ps (SS) | setup slack +20.3 ps (SS, `out_ready` to `out_last`) / +8,853.8 ps (SS) | setup slack +141.4 ps (SS, `out_ready` to `out_last`) / +8,739.5 ps (SS) | sign-off slack, both modes, SS/TT/FF, 5% OCV | closed |
| Hold, both modes | >= 0 with 8 ps uncertainty | +11.4 ps (FF) | +11.4 ps (FF) | +11.5 ps (FF) | sign-off slack | closed |
| Clock insertion, pin to every flop and memory clock pin | <= 350 ps | 120.3 to 261.2 ps (SS) | the same | 115.3 to 276.1 ps (SS) | clock report | closed |
| Skew across flops | <= 80 ps | 22.1 ps (SS), 16.8 ps (FF) | the same; sign-off 21.4 ps | 24.7 ps (SS), 16.9 ps (FF); sign-off 24.5 ps | clock report; sign-off | closed |
| Memory clock pin plus modeled latency against its flops | within 80 ps | within 52.5 ps (SS), 39.3 ps (FF), all 34 pins | the same | within 47.9 ps (SS), 47.7 ps (FF), all 34 pins | clock report (latencies are a model, estimate) | closed |
| Port registers against the mean arrival | <= 30 ps | 11.1 ps (SS), 8.6 ps (FF); sign-off port skew 11.3 ps | the same | 12.6 ps (SS), 9.5 ps (FF); sign-off 12.3 ps | clock report; sign-off clocks | closed |
| Input stream budgets: 400 ps in, 400 ps on `in_ready` | as stated | met | met | met | sign-off sdc and slack; `make check-views` | closed |
| Output stream budgets: 550 ps out, 550 ps on `out_ready` | as stated | met | met, +20.3 ps on `out_ready` | met | sign-off sdc and slack; `make check-views` | closed |
| Static drop per rail (memories at the specification's estimates) | <= 3%; the 1.2 GHz configuration holds 1.18%, the compact limit is 1.14% | 0.701% (VDD), 0.736% (VSS) at 173.6 mW | 0.838% (VDD), 0.880% (VSS) at 207.6 mW | 0.706% (VDD), 0.744% (VSS) at 173.8 mW | sign-off ir and goals (estimate: memory power) | closed |
| Hold buffers | < 10% of standard-cell area | 2.9% (3,595 buffers) | the same | 2.4% (2,926 buffers) | `make check-cells` | closed |
| SLVT share | <= 32% of cells | 2.7% | the same | 2.0% | `make check-cells` | closed |
| Scan chains | 8, balanced within 10% | 8 of 1,961 to 1,990 flops | the same | 8 of 1,961 to 2,001 flops | `make check-final-floorplan`, `make scan-sim` | closed |
| Outline and pins | release 1.1's: 195.48 x 293.22 um, 137 pins in their order; compact: 160.92 x 293.22 um, the same pins at their heights | as frozen | the same | as planned | `make check-final-floorplan`; sign-off goal on die area; `make check-views` | closed |
| Signal layers | M1 to M7; M8, M9 power only | met | the same | met | sign-off routing; `make check-final-floorplan` | closed |
| Frame period, 3-iteration workload | <= 4,200 cycles | 3,930 cycles, 4.69 Gb/s of user data | 3,930 cycles, 5.63 Gb/s | 3,930 cycles, 4.69 Gb/s | bench figure `frame_cycles` | closed |
| Longest iteration in the workload | <= 1,400 cycles | 1,310 cycles (the model gives 1,380 for the worst table) | the same | 1,310 cycles | bench figure `iteration_cycles` | closed |
| Size | 49,000 cells planned; synthesis may reach 1.5 times it | 50,010 synthesized, 57,263 placed with scan and repair | the same | 49,979 synthesized at 1.0 ns, 56,682 placed | sign-off size | closed |
| Netlist equal to the RTL | proof | proved | proved | proved | sign-off equiv and rtl | closed |
| DRC and LVS | no error beyond a stock block's | 0 violations, LVS clean | the same | 0 violations, LVS clean | sign-off drc (sampled windows), lvs | closed |
| Coverage | 90% lines and branches | 99.3% lines, 98.7% branches | the same | the same | sign-off coverage | closed |
| Mutants | 85% of 30, 70% of 20 in control | 96.7%, 85% | the same | the same | sign-off mutants | closed |
| No control output unknown after reset | none | none in the four-state reset run | the same | the same (RTL run) | `make xcheck` | closed |

At 4,200 cycles a frame, the rate that the specification asks for, the block carries 4.4 Gb/s of user data at 1.0 GHz
and 5.3 Gb/s at 1.2 GHz; the workload's 3,930 cycles a frame give 4.69 and 5.63 Gb/s.

## Status

**Release 2.1 is the commit whose message begins "Release 2.1:"**: release 2.0's layout with both its grades, and the
compact derivative. Run `release-e6fe682`, `make signoff THREADS=7 SIGNOFF_FLAGS=--release` in a fresh clone of commit
e6fe682, built both layouts from the RTL to GDS and gave **SIGNOFF PASS** with the release bars for `ldpc_decoder`,
`ldpc_decoder_1200` and `ldpc_decoder_compact` (28 checks each; `lock` is not applicable in a clone without the lock
folder, and CI runs `signoff lock`), and every own check passed on both layouts; `make handoff` and `make check-views`
(0 failed) followed for each layout. Release 2.0's DEF rebuilt from that commit equals release 2.0's byte for byte
(MD5 c5618451...), and the compact DEF equals the one that run `signoff-compact-6fa39f3` signed off (MD5 90e39455...)
(runs/compact.rst, Release run). The files of e6fe682 differ from release 2.1 only in this README, the run records,
`tb/pending` (whose one row named no sign-off check), and the equivalence step's script and notes in `tools/`, none of
which changes a layout or a sign-off result. The commits after release 2.1 change only the equivalence step (its
script, its kept certificates in `tools/equivalence/`, two make targets and CI), the early sign-off target, which now
runs a layout's configurations side by side, and the records.

CI (`.ci/run`, 24 steps, fresh clone, empty HOME, `THREADS=8`) passed every step on commit 70b148f in 17 min (run
`ci-70b148f`) and on commit a6eb299 in 16 min (run `ci-a6eb299`), on the machine kind of the release run; earlier runs
on commits adf7b99 (23 min, the early sign-offs of the two grades one after the other) and 2b7df1b (29 min, beside
another job) passed every step too (runs/compact.rst, Equivalence in CI). The equivalence steps replay each layout's
kept certificate of its placed netlist's equivalence to the RTL (under 10 s each), and their failing cases show that a
netlist with one gate changed fails the replay. Before that, CI on this machine kind failed at the equivalence search:
on commit fbbe618 release 2.0's netlist (21 of 22 steps passed), and on commit 402a525 both netlists (20 of 22).
`tb/pending` is empty.

The compact derivative is closed at every target of its configuration on its first routed layout: the floorplan study
chose the check-state towers west and the sign memories east (design review cases C1 and C2), the grid kept its kind
with 29 M9 straps a rail and drops 0.74% against the derivative's 1.14% (C4), the project's own checks take each
layout's outline, utilization, pins, cell name and grades (C3), and the derivative's views carry the cell name
`ldpc_decoder_compact` (C5). No ECO stage was needed on either layout.

Release 2.0 is commit 657571c (run `release-4acd300`, runs/speed_grade.rst); releases 1.0 and 1.1 are commits fad812c
(run `release-fad812c`, runs/release.rst) and 8c24168 (run `release-8c24168`, runs/eco.rst), each rebuilt with
`make signoff SIGNOFF_FLAGS=--release` in a fresh clone of its commit.

Open points. None of them fails a limit of the specification:

- **The equivalence step rests on kept certificates.** The equivalence checker's search of a placed netlist against the
  RTL ends with no answer in most searches on this machine kind: 24 of 28 on the evening of 2026-12-21, some of them
  with other settings, and 9 of 11 and 3 of 4 on the afternoon of the release run; on the machine that built the
  derivative every CI search passed. `make equivalence` therefore replays the certificate that a passing search kept for
  each layout (`tools/equivalence/`); the checker accepts it only for the same reference and netlist. Any change of the
  RTL, the synthesis or the placement gives a new netlist, whose proof again rests on the search (up to three searches
  of 300 s, where an undecided one fails the step) until a passing search's certificate is kept with `make
  equivalence-keep`. The two certificates take 11 MB, packed, in the repository. The jobs tried to make the search
  reliable and their results are in tools/README.rst. Sign-off's own equivalence and RTL checks passed in every whole
  run.
- The worst setup path at 1.2 GHz, `out_ready` to `out_last`, has 20.3 ps. The 550 ps budget on `out_ready` is the
  specification's, so the top must keep to it; a flat timing of the top can read this path a few ps worse.
- Memory timing, power, latency and drop figures rest on the memories' typical-only views, the specification's memory
  power estimates and a modeled internal latency, and are estimates. The drop is fed over the block's M9 straps (35 of
  VDD and 36 of VSS on release 2.0's layout, 29 of each on the compact one), not from a bump map.
- The DRC deck ran on sign-off's samples of the die's windows, not on the whole die: five samples of 120 of 600
  windows on release 2.0's layout (runs/drc_draws.rst) and five of 102 of 510 on the compact one (run `drc-compact`,
  runs/compact.rst), all clean.
- The compact layout's global route left 6 gcell edges one track over on M6, over the first check-state tower, where
  wires from lane logic west of the tower cross it. Detailed routing cleared them (0 violations, sign-off's routing
  check passed). A soft blockage over that corner strip made it worse (12 edges) and was not kept (runs/compact.rst).
- The compact derivative was timed alone; no flat timing with a top that holds it was run.
- Sign-off's RTL-to-netlist check rests 2 or 3 of its 49,983 compare points (bits of `u_datapath.flip_count[3:1]`;
  2 on release 2.0's layout and 3 on the compact one in run `release-e6fe682`) on 20,000 random cycles rather than a
  proof; its equivalence check proves each final netlist against the synthesized one.
- The reference model measures the hybrid decoder's frame error rate with the specification's in-place min-sum rule:
  on a soft channel the min-sum fallback adds nothing over flipping, because the offset silences checks whose minimum
  is 1 or less (tests/cases/README.rst). The rule is the specification's and was not changed.
- Four mutants survive, the same four as before, with reasons that no specified output shows them (a 2-cycle shift of
  the pass decision inside the closing bubble, and three redundant guards); runs/mutants.rst gives each reason. By
  reasoning, two lines of the weight logic would leave a survivor if drawn: the pass-end enable of the status record,
  and the accumulator's load at frame start, which never meets a valid count and is the one weight line that coverage
  misses (runs/eco.rst).
- Of the lines that the 1.2 GHz grade changed, sign-off's draw put one mutant on the skid load (its enable stuck at
  1), which the bench caught, and none on the two reset copies, whose mutants were not examined. The bench is fixed
  for this grade.
- The weight is always even, so status bit 32 never rises and a fault on it can't be seen at the ports.
- The bench holds twelve runs, sign-off's most, so the weight queue run took the place of the second random-stall seed.
- The specification leaves the latency from input to output free, so the bench checks only a frame's output time. It
  does not reset late in a long planner run. Shift mode is simulated only by the scan shift run on the netlist, which
  has no delays.
- Both layouts have been checked in orientation N only; the integration notes ask the top to place every instance so.
- The 1.2 GHz configuration holds the drop to 1.18% as a goal on `ir_drop_pct`, because sign-off does not let an
  including file set a limit that the locked file sets.

## Documents

| Document | Contents |
|---|---|
| [doc/specification.rst](doc/specification.rst) | The plan of record: code, memories, loop, schedule, decoding, mode controller, RTL units |
| [doc/interface.rst](doc/interface.rst) | Ports, packets, configuration registers, status word, shared resources, reset |
| [doc/floorplan.rst](doc/floorplan.rst) | Outline, memory places, pins, power grid, clock structure and macro latencies |
| [doc/integration.rst](doc/integration.rst) | What the chip top needs at each grade: views, placement, clock, reset, modes, scan and power |
| [doc/design_review.rst](doc/design_review.rst) | Review cases of the plan, their fixes and the tests that cover them |
| [runs/](runs/) | Run table (`runs.csv`) and a record of each run that decided something; [runs/speed_grade.rst](runs/speed_grade.rst) records the 1.2 GHz grade and [runs/compact.rst](runs/compact.rst) the compact derivative |
| [tools/README.rst](tools/README.rst) | The tools behind each step and their versions |

## Building and testing

The project needs the installed `signoff` command (the project's sign-off), OpenROAD-flow-scripts with the ASAP7
platform in `$FLOW_HOME`, Verilator, KLayout, Python 3 with numpy and pytest, and the tools listed in
[tools/README.rst](tools/README.rst). Make `build/` a link to a folder with room (about 30 GB); every result is rebuilt
from committed files. Layout targets take `LAYOUT=compact` for the compact derivative; its files go to
`build/synth_compact`, `build/layout_compact` and `build/handoff_compact`.

| Command | What it does |
|---|---|
| `bash .ci/run` | The CI test: model tests, sign-off's checks on the sources (lock, design, bench, coverage and mutants at 1.0 GHz; lock, design and bench at 1.2 GHz; lock and design of the compact derivative), the weight queue run's and the exception check's failing cases, a four-state reset run and its failing case, and for each layout the flow through placement with its checks, equivalence by the kept certificate and its failing case, the early sign-off of its configurations and the floorplan, cell and view checks' failing cases |
| `make bench` | The 12 testbench runs on the RTL |
| `make model-test`, `make cases` | The reference model's tests; the testbench's vectors from the model |
| `make synth`, `place`, `cts`, `grt`, `route`, `final`, `gds` | The layout by stage; each stage reruns only when its inputs' content changes |
| `make signoff` | Everything from a clean checkout: both layouts to GDS side by side, then the three sign-offs one at a time and the project's own checks on each layout (`SIGNOFF_FLAGS=--release` adds the release bars) |
| `make handoff`, `make check-views` | The hand-off views (GDS, LEF, netlist, SPEF, clock report, and Liberty views and constraints for each grade), and their reading against each grade's budgets and sign-off; with `LAYOUT=compact`, the derivative's views under the cell name `ldpc_decoder_compact` |
| `make LAYOUT=compact compare-floorplan PLAN=checks-west` | The floorplan figures at global placement of one arrangement (`signs-west` is the other) |
| `make bench-bad` | The weight queue run against three wrong designs |
| `make equivalence`, `make equivalence-bad`, `make equivalence-keep` | The placed netlist's equivalence to the RTL, by the layout's kept certificate or else a search (`LAYOUT=compact` for the derivative); the replay's failing case on a netlist with one gate changed; keeping a passing search's certificate (tools/README.rst) |
| `make eco`, `make eco-check-exceptions` | A functional ECO on the routed layout from patches in `eco/` with its own configuration, and its frozen exceptions against the ECO stage's change report (`eco-check-exceptions-bad`: its failing cases) |
| `make picture`, `make scan-hold-report` | The layout picture; hold buffers on scan paths by kind |
| `scripts/drop_map.py` | The worst drop in each 20 um square, from sign-off's static drop analysis of a rail |
