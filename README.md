# tetouan-ldpc

tetouan-ldpc is the LDPC decoder of one NAND channel of a mobile flash controller: a quasi-cyclic code of 4 x 36
circulants of 576 (rate 8/9, 20,736-bit frames carrying 2,304 bytes), decoded by weighted bit flipping with a switch to
3-bit offset min-sum when flipping stalls. Sixteen lanes work through one block column at a time in a column-layered
schedule. The block, `ldpc_decoder`, is one flat ASAP7 layout at 1.0 GHz with 22 SRAM macros and about 49,600 cells
before scan and repair. The controller carries eight of them. Release 1.1 adds the syndrome weight of each frame's
channel read to its status word, as an ECO on the signed-off release 1.0 layout.

<img src="runs/floorplan.png" width="560" alt="Routed layout of ldpc_decoder release 1.1: cells coloured by unit, the ECO's cells in black, memories labelled by role">

The picture (`make picture`) shows the routed layout of release 1.1 with its wiring hidden: the input units and the
pins of the input stream on the west side, the loop lanes, rotators and check updates between the check-state memories
in the south-west, the edge-sign memories in the south-east, the channel-LLR memories in the north-east, and the
output unit beside the east pins. The ECO's 533 cells and flops are drawn one by one in black: the weight count beside
the loop's read registers, the status record by the mode controller, and the status queue in the output unit.

## Targets and results

Release 1.1 is commit 8c24168, the syndrome weight ECO on release 1.0 (commit fad812c). Run `release-8c24168`:
`make signoff SIGNOFF_FLAGS=--release` in a fresh clone of commit 8c24168 rebuilt release 1.0 (its DEF equal to
release 1.0's byte for byte) and gave **SIGNOFF PASS** with the release bars, then built the ECO and gave **SIGNOFF
PASS** for it with the release bars (30 checks passed; antenna, rebuilt, levels and faults had nothing to judge), and
every own check passed on both layouts; `make handoff` and `make check-views` then wrote and read the views of the ECO
layout ([runs/eco.rst](runs/eco.rst)). Every figure in the table below is from run `eco-12bfe1c`, the sign-off of the
ECO layout built from commit 12bfe1c, and in the rows whose source is a `make` target from the project's own checks on
that layout. Run `release-8c24168` rebuilt the same layout, byte for byte, from commit 8c24168 and gave the same
sign-off figures. Every row is closed; what stays open is listed under Status. Release 1.0's figures are in [runs/release.rst](runs/release.rst).

| Target (specification) | Limit | Result, release 1.1 | Source | State |
|---|---|---|---|---|
| Clock, mode func / mode shift | 1.0 GHz / 100 MHz | setup slack +131.0 ps (SS, the weight accumulator) / +8,712.4 ps (SS, from `scan_en`) | sign-off slack, both modes, SS/TT/FF, 5% OCV | closed |
| Hold, both modes | >= 0 with 8 ps uncertainty | +10.5 ps (FF), both modes | sign-off slack | closed |
| Clock insertion, pin to every flop and memory clock pin | <= 350 ps | 120 to 268 ps (SS) | clock report | closed |
| Skew across flops | <= 80 ps | 31.3 ps (SS), 21.2 ps (FF) | clock report; sign-off 31.6 ps | closed |
| Memory clock pin plus modeled latency against its flops | within 80 ps | within 62.6 ps, all 34 pins | clock report (latencies are a model, estimate) | closed |
| Port registers against the mean arrival | <= 30 ps | 16.1 ps (SS) | clock report; sign-off port skew 13.2 ps | closed |
| Input stream budgets: 400 ps in, 400 ps on in_ready | as stated | met | sign-off sdc and slack; `make check-views` | closed |
| Output stream budgets: 550 ps out, 550 ps on out_ready | as stated | met | sign-off sdc and slack; `make check-views` | closed |
| Static IR drop per rail (memories at the specification's estimates) | <= 3% | 1.54% (VDD), 1.48% (VSS) at 173.1 mW | sign-off ir (estimate: memory power) | closed |
| Hold buffers | < 10% of standard-cell area | 2.4% (2,810 buffers) | `make eco-check-cells` | closed |
| SLVT share | <= 32% of cells | 2.5% | `make eco-check-cells` | closed |
| Scan chains | 8, balanced within 10% | 8 of 1,962 to 1,994 flops | `make eco-check-floorplan`, `make eco-scan-sim` | closed |
| Outline | 2:3 at 53% starting utilization, frozen at 195.48 x 293.22 um | 195.48 x 293.22 um (57,319 um2), pins as frozen | `make eco-check-floorplan`; sign-off frozen and goal on die area | closed |
| Signal layers | M1 to M7; M8, M9 power only | met | sign-off routing; `make eco-check-floorplan` | closed |
| Frame period, 3-iteration workload | <= 4,200 cycles | 3,930 cycles (4.69 Gb/s of user data) | bench figure `frame_cycles` | closed |
| Longest iteration in the workload | <= 1,400 cycles | 1,310 cycles (the model gives 1,380 for the worst table) | bench figure `iteration_cycles` | closed |
| Size | 49,000 cells planned; synthesis may reach 1.5 times it | 50,203 cells by sign-off's count of the ECO's synthesis (release 1.0: 49,562), 56,329 placed with scan and repair | sign-off size | closed |
| ECO: layout frozen but for its listed changes | outline, pins, pin order, placement, clock tree | 534 cells added, 85 removed, 3 resized in place, 0 moved, 69 flops added; all listed | sign-off frozen; `make eco-check-exceptions` | closed |
| ECO: netlist equal to the patched RTL | proof | proved | sign-off equiv and rtl | closed |
| DRC and LVS | no error beyond a stock block's | 0 violations, LVS clean | sign-off drc (sampled windows), lvs | closed |
| Coverage | 90% lines and branches | 99.3% lines, 98.7% branches | sign-off coverage | closed |
| Mutants | 85% of 30, 70% of 20 in control | 96.7%, 85% | sign-off mutants | closed |
| No control output unknown after reset | none | none in the four-state reset run | `make eco-xcheck` | closed |

## Status

Release 1.1's patches are folded into `rtl/`, `tb/` and `tests/cases/`, and the block is being laid out anew for a
1.2 GHz grade on the same footprint, signed off under `signoff/ldpc_decoder.toml` (1.0 GHz) and
`signoff/ldpc_decoder_1200.toml` (1.2 GHz). The figures below are release 1.1's until that layout is signed off.
Releases 1.0 and 1.1 are rebuilt from their commits, fad812c and 8c24168, with `make signoff` in a clone of each.

Release 1.0 is commit fad812c, signed off by run `release-fad812c` (runs/release.rst). Release 1.1 is commit
8c24168: the syndrome weight ECO on release 1.0, **signed off** by run `release-8c24168`. Its RTL, testbench and case
changes are patches in `eco/`, and `make eco` applies them to a copy and changes the routed release 1.0 database by
script. The hand-off views are those of the ECO layout. `make signoff` builds release 1.0 and signs it off, then runs
the ECO and its sign-off, with the project's own checks on both layouts. `signoff/pending` is empty and the bench has
no pending row. The commits after 8c24168 add records and the exception check's failing cases, and take three unused lines
out of the ECO scripts; the ECO layout rebuilt from them equals release 1.1's DEF byte for byte.

The ECO kept the release's outline, pins, pin order, placement and clock tree but for the listed cells; the status bits
43:32 carry the weight, 0 to 2,304, under the shift table that the frame is decoded with (doc/interface.rst, Status
word). The design review's findings E1 to E5 each have their test or run (doc/design_review.rst).

Open points, none of which fails a limit:

- Memory timing, power, latency and IR figures rest on the memories' typical-only views and a modeled internal latency,
  and are estimates. The drop is fed over the block's 18 M9 straps of each rail, not from a bump map.
- The DRC deck ran on sign-off's sample of 120 of the die's 600 windows. Release 1.0's layout was also clean in four
  more samples (runs/drc_draws.rst); the ECO layout had sign-off's sample alone.
- Sign-off's RTL-to-netlist check rests 3 of its 49,977 compare points (`u_datapath.flip_count[3:1]`) on 20,000 random
  cycles rather than a proof; its equivalence check proves the ECO netlist against the ECO's synthesis.
- The reference model measures the hybrid decoder's frame error rate with the specification's in-place min-sum rule:
  on a soft channel the min-sum fallback adds nothing over flipping, because the offset silences checks whose minimum
  is 1 or less (tests/cases/README.rst). The rule is the specification's and was not changed.
- Four mutants survive with reasons that no specified output shows them (a 2-cycle shift of the pass decision inside
  the closing bubble, and three redundant guards); runs/mutants.rst gives each reason. Sign-off's draw put no mutant on
  the ECO's lines; draws with other seeds put two there, and both were caught. By reasoning, two of the new lines would
  leave a survivor if drawn: the pass-end enable of the status record and the accumulator's load at frame start, which
  never meets a valid count and is the one new line that coverage misses (runs/eco.rst).
- The weight is always even, so status bit 32 never rises and a fault on it can't be seen at the ports.
- The ECO's bench holds twelve runs, sign-off's most, so it drops the release's second random-stall seed for
  `weight_queue`.
- The specification leaves the latency from input to output free, so the bench checks only a frame's output time. It
  does not reset late in a long planner run. Shift mode is simulated only by the scan shift run on the netlist, which
  has no delays.
- The block has been checked in orientation N only; the integration notes ask the top to place all eight instances so.

## Documents

| Document | Contents |
|---|---|
| [doc/specification.rst](doc/specification.rst) | The plan of record: code, memories, loop, schedule, decoding, mode controller, RTL units |
| [doc/interface.rst](doc/interface.rst) | Ports, packets, configuration registers, status word, shared resources, reset |
| [doc/floorplan.rst](doc/floorplan.rst) | Outline, memory places, pins, power grid, clock structure and macro latencies |
| [doc/integration.rst](doc/integration.rst) | What the chip top needs: views, placement, clock, reset, modes, scan and power |
| [doc/design_review.rst](doc/design_review.rst) | Review cases of the plan, their fixes and the tests that cover them |
| [runs/](runs/) | Run table (`runs.csv`) and a record of each run that decided something; [runs/eco.rst](runs/eco.rst) records the ECO |
| [tools/README.rst](tools/README.rst) | The tools behind each step and their versions |

## Building and testing

The project needs the installed `signoff` command (the project's sign-off), OpenROAD-flow-scripts with the ASAP7
platform in `$FLOW_HOME`, Verilator, KLayout, Python 3 with numpy and pytest, and the tools listed in
[tools/README.rst](tools/README.rst). Make `build/` a link to a folder with room (about 20 GB); every result is rebuilt
from committed files.

| Command | What it does |
|---|---|
| `bash .ci/run` | The CI test: model tests, sign-off's checks on the sources (lock, design, bench, coverage, mutants) and on the ECO's patched sources (lock, design, bench), the ECO bench's failing cases and the exception check's, a four-state reset run and its failing case, the flow through placement with its checks, equivalence, the early sign-off and the floorplan checks |
| `make bench` | The 12 testbench runs on the RTL |
| `make model-test`, `make cases` | The reference model's tests; the testbench's vectors from the model |
| `make synth`, `place`, `cts`, `route`, `final`, `gds` | The layout by stage; each stage reruns only when its inputs' content changes |
| `make signoff` | Everything from a clean checkout: release 1.0 to GDS with its sign-off and own checks, then the ECO and its sign-off and own checks (`make eco-signoff`) |
| `make eco` | The ECO layout: patched sources, their synthesis, the edits and the ECO stage on the routed release 1.0 database, final report and GDS |
| `make bench-bad` | The weight queue run against three wrong designs |
| `make eco-check-exceptions` | The frozen exceptions of an ECO against the ECO stage's change report (`eco-check-exceptions-bad`: its failing cases) |
| `make handoff`, `make check-views` | The hand-off views of the ECO layout (GDS, LEF, Liberty, netlist, SPEF, SDC, clock report), and their reading against the budgets and sign-off |
| `make picture`, `make scan-hold-report` | The layout picture; hold buffers on scan paths by kind |
