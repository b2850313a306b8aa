# tetouan-ldpc

tetouan-ldpc is the LDPC decoder of one NAND channel of a mobile flash controller: a quasi-cyclic code of 4 x 36
circulants of 576 (rate 8/9, 20,736-bit frames carrying 2,304 bytes), decoded by weighted bit flipping with a switch to
3-bit offset min-sum when flipping stalls. Sixteen lanes work through one block column at a time in a column-layered
schedule, and every frame's status word carries its syndrome weight, with bit 31 set when the weight is 288 or more.
The block, `ldpc_decoder`, is one flat ASAP7 layout with 22 SRAM macros and about 50,000 cells before scan and repair.
The controller carries eight of them. Each of the 34 memory clock pins is gated with its port's enable, so an idle
port draws no clock power: the workload draws 148.6 mW at 1.0 GHz, and a configured decoder waiting for data 19.9 mW.

The same sources give two layouts. The release layout serves two speed grades on release 1.1's footprint and pins:
1.0 GHz, for a 2,000 MT/s NAND channel, and 1.2 GHz, for 2,400 MT/s. It is built once at 0.833 ns and signed off under
two configurations, `ldpc_decoder` (`signoff/ldpc_decoder.toml`, 1.0 GHz) and `ldpc_decoder_1200`
(`signoff/ldpc_decoder_1200.toml`, 1.2 GHz). The compact derivative fits the cost-down controller's slot of
160.92 x 293.22 um, 10,134 um2 smaller, with the same pins at their heights. It is built at 1.0 ns and signed off at
1.0 GHz under `ldpc_decoder_compact` (`signoff/ldpc_decoder_compact.toml`). `LAYOUT=release` (the default) or
`LAYOUT=compact` on a make target picks the layout.

<img src="runs/floorplan.png" width="560" alt="Routed layout of ldpc_decoder: cells coloured by unit, memories labelled by role">

The picture (`make picture`, run `signoff-873a739`) shows release 3.3's routed layout with its wiring and grid hidden:
the input units and the input pins on the west side, the loop lanes, rotators and check updates between the
check-state memories in the south-west, the edge-sign memories in the south-east, the channel-LLR memories in the
north-east, the output unit beside the east pins, and the 63 spare-cell groups. The compact derivative keeps that data
flow in its narrower slot ([runs/floorplan_compact.png](runs/floorplan_compact.png), `make LAYOUT=compact picture`,
run `signoff-873a739`).

## Targets and results

The columns are from run `signoff-873a739`: `signoff run` of each of the three configurations with `--record`, one at
a time, on the layouts built from the sources of commit 873a739, which gave **SIGNOFF PASS** for all three, and the
project's own checks on the same layouts (`make check-cells`, `check-final-floorplan`, `clock-report`, `scan-sim`,
`xcheck`, `idle-power`, `check-spares`, `check-spares-bad`), which passed, followed by `make handoff` and `make
check-views` for each layout (0 failed). The record is [runs/release33.rst](runs/release33.rst). Every row is closed
in all three columns.

| Target (specification) | Limit | Release 3.3, 1.0 GHz | Release 3.3, 1.2 GHz | Compact, 1.0 GHz | Source | State |
|---|---|---|---|---|---|---|
| Clock, mode func / mode shift | 1.0 or 1.2 GHz / 100 MHz | setup slack +179.0 ps (SS, `out_ready` to `u_output.out_last`) / +8,813.3 ps (SS) | setup slack +12.0 ps (SS, `out_ready` to `u_output.out_last`) / +8,813.3 ps (SS) | setup slack +178.9 ps (SS, `out_ready` to `u_output.out_last`) / +8,669.7 ps (SS) | sign-off slack, both modes, SS/TT/FF, 5% OCV | closed |
| Hold, both modes | >= 0 with 8 ps uncertainty | +10.8 ps (FF, a scan path in the transposer) | +10.8 ps (FF) | +8.7 ps (FF, `in_data[41]`) | sign-off slack | closed |
| Workload power | goal: 163 mW at 1.0 GHz, 195 mW at 1.2 GHz, 163 mW in the compact slot | 148.6 mW | 177.7 mW | 148.7 mW | sign-off power and goals (estimate: memory power) | closed |
| Idle power, configured and waiting for data | <= 30 mW at 1.0 GHz, typical corner | 19.9 mW | 23.2 mW at 1.2 GHz (`IDLE_PERIOD_NS=0.833`, the same layout; no limit of its own) | 19.6 mW | `make idle-power` (estimate: memory power) | closed |
| Clock insertion, pin to every flop and memory clock pin | <= 350 ps | 119.7 to 282.1 ps (SS) | the same | 116.5 to 276.8 ps (SS) | clock report | closed |
| Skew across flops | <= 80 ps | 27.0 ps (SS), 19.4 ps (FF) | the same | 33.9 ps (SS), 25.6 ps (FF) | clock report | closed |
| Memory clock pin plus modeled latency against its flops | within 80 ps | -36.9 to +51.0 ps (SS and FF), all 34 pins, each behind its gate | the same | -30.8 to +58.6 ps (SS and FF), all 34 pins, each behind its gate | clock report (latencies are a model, estimate) | closed |
| Port registers against the mean arrival | <= 30 ps | 14.6 ps (SS), 10.9 ps (FF); sign-off port skew 9.2 ps | the same | 19.5 ps (SS), 13.9 ps (FF); sign-off 14.0 ps | clock report; sign-off clocks | closed |
| Input stream budgets: 400 ps in, 400 ps on `in_ready` | as stated | met | met | met | sign-off sdc and slack; `make check-views` | closed |
| Output stream budgets: 550 ps out, 550 ps on `out_ready` | as stated | met | met, +12.0 ps on `out_ready` | met | sign-off sdc and slack; `make check-views` | closed |
| Static drop per rail (memories at the specification's estimates) | <= 3%; the 1.2 GHz configuration holds 1.18%, the compact limit is 1.14% | 0.625% (VDD), 0.659% (VSS) at 148.6 mW | 0.748% (VDD), 0.788% (VSS) at 177.7 mW | 0.631% (VDD), 0.666% (VSS) at 148.7 mW | sign-off ir and goals (estimate: memory power) | closed |
| Hold buffers | < 10% of standard-cell area | 2.5% (3,086 buffers) | the same | 2.2% (2,755 buffers) | `make check-cells` | closed |
| SLVT share | <= 32% of cells | 2.4% | the same | 2.7% | `make check-cells` | closed |
| Scan chains | 8, balanced within 10% | 8 of 1,968 to 2,001 flops | the same | 8 of 1,968 to 1,995 flops | `make check-final-floorplan`, `make scan-sim` | closed |
| Spare cells | a complete group within 25 um of every free site | 63 groups of 15, 24.02 um | the same | 48 groups, 24.22 um | `make check-spares` | closed |
| Outline and pins | release 1.1's: 195.48 x 293.22 um, 137 pins in their order; compact: 160.92 x 293.22 um, the same pins at their heights | as frozen | the same | as planned | `make check-final-floorplan`; sign-off goal on die area | closed |
| Signal layers | M1 to M7; M8, M9 power only | met | the same | met | sign-off routing; `make check-final-floorplan` | closed |
| Frame period, 3-iteration workload | <= 4,200 cycles | 3,930 cycles, 4.69 Gb/s of user data | 3,930 cycles, 5.63 Gb/s | 3,930 cycles, 4.69 Gb/s | bench figure `frame_cycles` | closed |
| Longest iteration in the workload | <= 1,400 cycles | 1,310 cycles (the model gives 1,380 for the worst table) | the same | 1,310 cycles | bench figure `iteration_cycles` | closed |
| Size | 49,000 cells planned; synthesis may reach 1.5 times it | 50,160 synthesized, 57,773 placed with scan, repair and spares | the same | 50,141 synthesized at 1.0 ns, 57,441 placed | sign-off size; `make check-spares` | closed |
| Netlist equal to the RTL | proof | proved | proved | proved | sign-off equiv and rtl; `make equivalence` | closed |
| DRC and LVS | no error beyond a stock block's | 0 violations, LVS clean | the same | 0 violations, LVS clean | sign-off drc (sampled windows), lvs | closed |
| Coverage | 90% lines and branches | 99.3% lines, 98.7% branches | the same | the same | sign-off coverage | closed |
| Mutants | 85% of 30, 70% of 20 in control | 96.7%, 85% | the same | the same | sign-off mutants | closed |
| No control output unknown after reset | none | none in the four-state reset run | the same | the same (RTL run) | `make xcheck` | closed |

At 4,200 cycles a frame, the rate that the specification asks for, the block carries 4.4 Gb/s of user data at 1.0 GHz
and 5.3 Gb/s at 1.2 GHz; the workload's 3,930 cycles a frame give 4.69 and 5.63 Gb/s.

## Status

**Release 3.3 is commit 21cef98**, whose message begins "Release 3.3:". A min-sum sum of 0 decides the LLR's sign bit
(tetouan-ldpc specification, Min-sum mode), so a frame of hard reads (every LLR magnitude 0) that switches to min-sum
runs to its limit and is reported failed with its channel hard decisions, where release 3.2 reported it passed with the
all-zero word. Status bit 31, release 3.2's metal-only change, is now in `rtl/`, the model, the bench and the cases, and
both layouts are built from these sources. Run `signoff-873a739` gave **SIGNOFF PASS** with `--record` for all three
configurations and passed every own check, the hand-off views and their check. Run `release-21cef98`, `make layouts
THREADS=7` and then `make signoff THREADS=14 SIGNOFF_FLAGS=--release` in a fresh clone of commit 21cef98 with an empty
HOME, rebuilt both layouts with DEFs equal to those signed off, gave **SIGNOFF PASS** with the release bars for all
three configurations, and passed every own check, in 44 minutes. CI (`.ci/run`, 23 steps, fresh clone, empty HOME,
`THREADS=8`) passed every step on commit 21cef98 in 682 s (run `ci-21cef98`, runs/ci.rst). The commits after 21cef98
change only this README, the run records, one sentence of the specification's Reset section, the line breaks of four
paragraphs of the specification and integration notes, and, in commit 9a32350, the wording of the cases page and the
form of the case generator and two own checks, which changes no case file, layout or sign-off input. Record:
runs/release33.rst.

Release 3.2 (commit 30ef2c3, run `release-da6e743`, runs/eco_spares.rst) wired status bit 31 from 9 spare cells of
each release 3.1 layout in the metal and via layers alone. Its patches, make rules and configurations stay in `eco/`,
outside the build and CI; they apply to the sources of commit 30ef2c3, where `make signoff` runs them
(eco/README.rst). Its sign-offs with the release bars and its hand-off views were never run, and release 3.3
replaces it.

**Release 3.1 is the commit whose message begins "Release 3.1:"**: both layouts built again from release 3.0's RTL,
floorplans and grids with groups of spare cells, 63 on the release layout and 48 on the compact one (945 and 720
cells, 1.1% and 0.8% of the cell area), each standard-cell site outside the keep-outs within 24.5 and 23.8 um of a
group (limit 25 um, `make check-spares`), and the compact layout's stacked tap buffers spread (its worst drop 0.667%
on VSS, 0.987% before). Run `release-002d05b`, `make signoff THREADS=14 SIGNOFF_FLAGS=--release` in a fresh clone of
commit 002d05b with an empty HOME, gave **SIGNOFF PASS** with the release bars for all three configurations, and
every own check passed on both layouts, the spare check and its failing case among them. Setup slack is +178.6 ps
(1.0 GHz), +11.6 ps (1.2 GHz) and +157.3 ps (compact), hold +10.8, +10.8 and +9.9 ps, and power 148.85, 177.93 and
148.63 mW. Placed cells are 57,759 with the spares and 56,814 without (release layout), 57,804 and 57,084 (compact
layout). The record is [runs/spares.rst](runs/spares.rst).

**Release 3.0 is the commit whose message begins "Release 3.0:"**: both layouts built again from RTL whose memory
wrappers gate each memory clock pin with its port's enable, with release 2.1's floorplans and grids, and all three
configurations signed off with their new goals on workload power. Run `release-21e38bb`, `make signoff THREADS=14
SIGNOFF_FLAGS=--release` in a fresh clone of commit 21e38bb with an empty HOME, built both layouts from the RTL to GDS
and gave **SIGNOFF PASS** with the release bars for `ldpc_decoder`, `ldpc_decoder_1200` and `ldpc_decoder_compact`
(28 checks each, the record among them; `lock` is not applicable in a clone without the lock folder, and CI runs
`signoff lock`), and every own check passed on both layouts, the idle power among them (19.50 and 19.86 mW), in 89
min. Both DEFs of the run equal those that run `signoff-6075ead` signed off, byte for byte (MD5 8f5a67aa... and
520c1985...). The files of 21e38bb differ from release 3.0 only in this README, the run records and the integration
notes' clock and hand-off figures, which change no layout or sign-off result. The hand-off views of both layouts
(`make handoff`, `make check-views`, 0 failed) were built in the working tree on the same layouts.

Release 3.0 saves 25.1 mW at 1.0 GHz on the workload (173.6 to 148.5 mW), 30.1 mW at 1.2 GHz and 24.9 mW in the
compact slot, all at the memories' clock pins, and 92 mW idle. The saving is larger than the specification's estimate
of about 14 mW, because the workload leaves the loop idle in about 15% of cycles, when the check-state memories' 24
clock pins now stop as well (runs/power.rst). The memory clock gates are hung on the clock tree by the tree stage's own
scripts, at points that land each memory's array clock within 80 ps of its flops (design review cases P1 and P2), and
the clock report names each memory pin's gate and tap buffer.

The equivalence step replays each layout's kept certificate of its placed netlist's equivalence to the RTL, and a new
netlist is proved by a search guided by the last stage of synthesis, which passed on both new netlists in about 15 s
each time, where 40 searches without that hint ended undecided (design review case P3, tools/README.rst). CI
(`.ci/run`, 24 steps, fresh clone, empty HOME, `THREADS=6`) passed every step on commit 6f4a7d3 in 28 min of steps,
beside a whole sign-off on the same machine (run `ci-6f4a7d3`); with the new certificates both equivalence steps took
13 and 20 s. On commit 12d6052, the release commit, CI passed all 24 steps in 1,370 s (23 min) on an idle machine
(`THREADS=8`, run `ci-12d6052`), over the 20 minutes that CI aims at and above release 2.1's 17 min (run
`ci-70b148f`). The steps that moved are the early sign-offs (286 and 275 s against 196 and 183 s), the sign-off
checks of the sources (383 s against 313 s) and the flow to global placement (69 and 68 s against 48 and 42 s). Their
cause was not isolated, and no step was moved out of CI.

Release 2.1 is commit 161ae8b (run `release-e6fe682`, runs/compact.rst), release 2.0 is commit 657571c (run
`release-4acd300`, runs/speed_grade.rst), and releases 1.0 and 1.1 are commits fad812c (run `release-fad812c`,
runs/release.rst) and 8c24168 (run `release-8c24168`, runs/eco.rst), each rebuilt with
`make signoff SIGNOFF_FLAGS=--release` in a fresh clone of its commit.

Open points. None of them fails a limit of the specification:

- The worst setup path at 1.2 GHz, `out_ready` to `u_output.out_last`, has 12.0 ps. The 550 ps budget on
  `out_ready` is the specification's, so the top must keep to it; a flat timing of the top can read this path a few ps
  worse. The worst hold paths at FF have 10.8 ps (release layout, a scan path in the transposer) and 8.7 ps (compact
  layout, `in_data[41]`).
- The memory clock pins are balanced against their flops by the tree stage's own scripts, not by the tree builder, and
  the memory latencies they aim at are a model. The channel memories of slot 1 lie farthest from the early tree nets
  and land +51.0 ps (release layout) and +58.6 ps (compact layout) from their worst flop, against 80 ps.
- The idle figure comes from the project's own script at the typical corner with a zero-delay simulation, so glitches
  are not counted. It counts the memories at their Liberty power alone, while sign-off's workload figure adds the
  specification's per-memory estimates whatever the memories do; the drop analysis keeps those estimates in full.
- Memory timing, power, latency and drop figures rest on the memories' typical-only views, the specification's memory
  power estimates and a modeled internal latency, and are estimates. The drop is fed over the block's M9 straps (35 of
  VDD and 36 of VSS on the release layout, 29 of each on the compact one), not from a bump map.
- The DRC deck ran on sign-off's sample of the die's windows, not on the whole die: on release 3.3's layouts one sample
  of 120 of 600 windows (release layout) and 102 of 510 (compact layout) in each whole run, all clean. Earlier layouts'
  samples are in runs/drc_draws.rst and runs/compact.rst.
- The release layout's global route left 6 gcell edges one track over their adjusted capacity (5 on M3, 1 on M6), with
  free tracks on each; the compact one left none. Detailed routing cleared them (0 violations, sign-off's routing
  check passed).
- The compact derivative was timed alone; no flat timing with a top that holds it was run.
- Sign-off's RTL-to-netlist check rests 3 of its 15,892 registers' next states (bits of `u_datapath.flip_count[3:1]`)
  on 64 random runs of 20,000 cycles rather than a proof; its equivalence check proves each final netlist against the
  synthesized one, and `make equivalence` proves each placed netlist against the RTL.
- The reference model measures the hybrid decoder's frame error rate with the specification's in-place min-sum rule:
  on a soft channel the min-sum fallback adds nothing over flipping, because the offset silences checks whose minimum
  is 1 or less (tests/cases/README.rst). The rule is the specification's and was not changed.
- Four mutants survive, the same four as in earlier releases (numbers 24, 98, 101 and 106 of the draw), with reasons that no specified output shows them (a 2-cycle shift of
  the pass decision inside the closing bubble, and three redundant guards); runs/mutants.rst gives each reason. By
  reasoning, two lines of the weight logic would leave a survivor if drawn: the pass-end enable of the status record,
  and the accumulator's load at frame start, which never meets a valid count and is the one weight line that coverage
  misses (runs/eco.rst).
- Of the lines that the 1.2 GHz grade changed, sign-off's draw put one mutant on the skid load (its enable stuck at
  1), which the bench caught, and none on the two reset copies, whose mutants were not examined. The bench is fixed
  for this grade.
- The weight is always even, so status bit 32 never rises and a fault on it can't be seen at the ports.
- The bench holds twelve runs, sign-off's most, so the weight queue run took the place of the second random-stall seed,
  and the hard-read frames share the length case rather than having a run of their own.
- A frame of hard reads carries no reliability, so min-sum cannot improve on its channel signs: one that flipping does
  not decode fails at its limit. No case has a frame whose decision pass fails below the limit and whose later
  decision pass passes. Under the release 3.3 rule the searches found none (runs/release33.rst), so the minsum case's
  resuming frame fails at its limit.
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
| [runs/](runs/) | Run table (`runs.csv`) and a record of each run that decided something; [runs/speed_grade.rst](runs/speed_grade.rst) records the 1.2 GHz grade, [runs/compact.rst](runs/compact.rst) the compact derivative and [runs/power.rst](runs/power.rst) the memory clock gating of release 3.0, [runs/spares.rst](runs/spares.rst) the spare cells of release 3.1, [runs/eco_spares.rst](runs/eco_spares.rst) the metal-only ECO of release 3.2, [runs/release33.rst](runs/release33.rst) release 3.3 and [runs/ci.rst](runs/ci.rst) CI's time |
| [eco/README.rst](eco/README.rst) | Release 3.2's metal-only ECO, kept outside the build, and the commit at which it runs |
| [tools/README.rst](tools/README.rst) | The tools behind each step and their versions |

## Building and testing

The project needs the installed `signoff` command (the project's sign-off), OpenROAD-flow-scripts with the ASAP7
platform in `$FLOW_HOME`, Verilator, KLayout, Python 3 with numpy and pytest, and the tools listed in
[tools/README.rst](tools/README.rst). Make `build/` a link to a folder with room (about 30 GB); every result is rebuilt
from committed files. Layout targets take `LAYOUT=compact` for the compact derivative; its files go to
`build/synth_compact`, `build/layout_compact` and `build/handoff_compact`.

| Command | What it does |
|---|---|
| `bash .ci/run` | The CI test: model tests, sign-off's checks on the sources (lock, design, bench, coverage and mutants at 1.0 GHz; lock, design and bench at 1.2 GHz; lock and design of the compact derivative), the bench's failing designs, a four-state reset run and its failing case, and for each layout the flow through placement with its checks, equivalence by the kept certificate and its failing case, the early sign-off of its configurations and the floorplan, cell and view checks' failing cases |
| `make bench` | The 12 testbench runs on the RTL |
| `make model-test`, `make cases` | The reference model's tests; the testbench's vectors from the model |
| `make synth`, `place`, `cts`, `grt`, `route`, `final`, `gds` | The layout by stage; each stage reruns only when its inputs' content changes |
| `make signoff` | Everything from a clean checkout: both layouts to GDS side by side, then the three sign-offs one at a time and the project's own checks on each layout, the idle power and the spare check among them (`SIGNOFF_FLAGS=--release` adds the release bars; `--record` goes in a run of its own, since signoff refuses it beside `--release`) |
| `make handoff`, `make check-views` | The hand-off views (GDS, LEF, netlist, SPEF, clock report, and Liberty views and constraints for each grade), and their reading against each grade's budgets and sign-off; with `LAYOUT=compact`, the derivative's views under the cell name `ldpc_decoder_compact` |
| `make LAYOUT=compact compare-floorplan PLAN=checks-west` | The floorplan figures at global placement of one arrangement (`signs-west` is the other) |
| `make bench-bad` | The bench against its seven wrong designs, each of which its run must fail on the error it breaks (three weight designs, three of the high-error flag, and a min-sum sum of 0 that decides 0), and the back-pressure run on a case without a flagged status beat |
| `make idle-power` | The idle power of the routed layout: the final netlist simulated through a configuration packet and the planner, then 2,000 idle cycles read by the power engine at the typical corner (`IDLE_PERIOD_NS=0.833` for the 1.2 GHz grade); fails above 30 mW |
| `make clock-report-ungated` | The clock report's failing case: a copy of the layout whose memory clocks bypass their gates must fail all 34 memory clock pins |
| `make equivalence`, `make equivalence-bad`, `make equivalence-keep` | The placed netlist's equivalence to the RTL, by the layout's kept certificate or else a search (`LAYOUT=compact` for the derivative); the replay's failing case on a netlist with one gate changed; keeping a passing search's certificate (tools/README.rst) |
| `make check-spares`, `make check-spares-bad` | The spare groups of the final DEF: count by type, reach, ties and free outputs; its failing case with one group removed |
| `make picture`, `make scan-hold-report` | The layout picture; hold buffers on scan paths by kind |
| `scripts/drop_map.py` | The worst drop in each 20 um square, from sign-off's static drop analysis of a rail |
