# tetouan-ldpc

tetouan-ldpc is the LDPC decoder of one NAND channel of a mobile flash controller: a quasi-cyclic code of 4 x 36
circulants of 576 (rate 8/9, 20,736-bit frames carrying 2,304 bytes), decoded by weighted bit flipping with a switch to
3-bit offset min-sum when flipping stalls. Sixteen lanes work through one block column at a time in a column-layered
schedule. The block, `ldpc_decoder`, is one flat ASAP7 layout at 1.0 GHz with 22 SRAM macros and about 49,600 cells
before scan and repair. The controller carries eight of them.

<img src="runs/floorplan.png" width="560" alt="Routed layout of ldpc_decoder: cells coloured by unit, memories labelled by role">

The picture (`make picture`) shows the routed layout with its wiring hidden: the input units and the pins of the
input stream on the west side, the loop lanes, rotators and check updates between the check-state memories in the
south-west, the edge-sign memories in the south-east, the channel-LLR memories in the north-east, and the output unit
beside the east pins.

## Targets and results

Figures are from run `release-fad812c`: `make signoff SIGNOFF_FLAGS=--release` in a fresh clone of commit fad812c
(tag `v1.0`) built the frozen RTL (commit 099758e) to GDS, gave **SIGNOFF PASS** with the release bars (29 checks
passed; frozen, antenna, rebuilt, levels and faults had nothing to judge), and then passed every check of the project's
own; `make handoff` and `make check-views` then wrote and read the hand-off views
([runs/release.rst](runs/release.rst)). Run `closure-c20f2e2` had signed off the same layout before
([runs/scan_closure.rst](runs/scan_closure.rst)).

| Target (specification) | Limit | Result | Source | State |
|---|---|---|---|---|
| Clock, mode func / mode shift | 1.0 GHz / 100 MHz | setup slack +171.1 ps (SS) / +8,713.5 ps (SS, from `scan_en`) | sign-off slack, both modes, SS/TT/FF, 5% OCV | closed |
| Hold, both modes | >= 0 with 8 ps uncertainty | +10.5 ps (FF), both modes | sign-off slack | closed |
| Clock insertion, pin to every flop and memory clock pin | <= 350 ps | 120 to 264 ps (SS) | clock report | closed |
| Skew across flops | <= 80 ps | 27.6 ps (SS), 21.2 ps (FF) | clock report; sign-off 28.6 ps | closed |
| Memory clock pin plus modeled latency against its flops | within 80 ps | within 62.7 ps, all 34 pins | clock report (latencies are a model, estimate) | closed |
| Port registers against the mean arrival | <= 30 ps | 15.1 ps (SS) | clock report; sign-off port skew 13.1 ps | closed |
| Input stream budgets: 400 ps in, 400 ps on in_ready | as stated | met | sign-off sdc and slack; `make check-views` | closed |
| Output stream budgets: 550 ps out, 550 ps on out_ready | as stated | met | sign-off sdc and slack; `make check-views` | closed |
| Static IR drop per rail (memories at the specification's estimates) | <= 3% | 1.54% (VDD), 1.48% (VSS) at 172.9 mW | sign-off ir (estimate: memory power) | closed |
| Hold buffers | < 10% of standard-cell area | 2.4% (2,809 buffers) | `make check-cells` | closed |
| SLVT share | <= 32% of cells | 2.5% | `make check-cells` | closed |
| Scan chains | 8, balanced within 10% | 8 of 1,953 to 1,982 flops, ordered by clock leaf | `make check-final-floorplan`, `make scan-sim` | closed |
| Outline | 2:3 at 53% starting utilization, frozen at 195.48 x 293.22 um | 195.48 x 293.22 um (57,319 um2), 53.1% at floorplan, pins as frozen | `make check-floorplan`; sign-off goal on die area | closed |
| Signal layers | M1 to M7; M8, M9 power only | met | sign-off routing; `make check-floorplan` | closed |
| Frame period, 3-iteration workload | <= 4,200 cycles | 3,930 cycles (4.69 Gb/s of user data) | bench figure `frame_cycles` | closed |
| Longest iteration in the workload | <= 1,400 cycles | 1,310 cycles (the model gives 1,380 for the worst table) | bench figure `iteration_cycles` | closed |
| Size | 49,000 cells planned; synthesis may reach 1.5 times it | 49,562 cells by sign-off's count (49,663 synthesized), 55,880 placed with scan and repair | sign-off size | closed |
| DRC and LVS | no error beyond a stock block's | 0 violations, LVS clean | sign-off drc (sampled windows), lvs | closed |
| Coverage | 90% lines and branches | 99.3% lines, 98.9% branches | sign-off coverage | closed |
| Mutants | 85% of 30, 70% of 20 in control | 96.7%, 85% | sign-off mutants | closed |
| No control output unknown after reset | none | none in the four-state reset run | `make xcheck` | closed |

## Status

The block is **signed off** and released as `v1.0` (commit fad812c): the whole sign-off with the release bars gave
SIGNOFF PASS from a clean checkout of that commit, and the project's own checks pass on the same layout.
`signoff/pending` is empty and the bench has no pending row. The later commits add records and share one helper of
the scan scripts; the layout rebuilt from them equals the release's DEF byte for byte.

Closed since the first sign-off (run `clean-17ed90a`, [runs/clean_signoff.rst](runs/clean_signoff.rst)):

- The locked limits name 49,000 cells as the planned size and hold the die area to the frozen outline. The floorplan
  generator takes the outline and all 137 pins from `flow/outline.json`, whatever netlist it is given, and
  `make check-floorplan` fails when either moves.
- The scan chains are restitched after the clock tree so that neighbours share a clock leaf: hold buffers fell from
  5,212 to 2,809 while hold at FF rose from +5.9 to +10.5 ps ([runs/scan_closure.rst](runs/scan_closure.rst)).
- Mode shift times `scan_en` as a data input; its network settles 0.60 ns after the pin at SS, and the tester's rule
  is in the integration notes.
- The timing views carry `scan_en`'s arcs; the integration notes give the insertion that the top's tree must allow for,
  the block's own IR drop per rail, the chains and the scan rule.
- The bench checks the 36-cycle input hold in every run and the output time of each frame that nothing holds up.

Open points, none of which fails a limit:

- Memory timing, power, latency and IR figures rest on the memories' typical-only views and a modeled internal latency,
  and are estimates. The drop is fed over the block's 18 M9 straps of each rail, not from a bump map.
- The DRC deck ran on sign-off's sample of 120 of the die's 600 windows, and four more samples of the release layout
  were clean too (run `drc-release`, runs/drc_draws.rst); the windows that no sample drew have not been through the
  deck.
- Sign-off's RTL-to-netlist check rests 3 of its 49,770 compare points (`u_datapath.flip_count[3:1]`) on 20,000 random
  cycles rather than a proof; the equivalence run in CI proves the placed netlist equal to the RTL.
- The reference model measures the hybrid decoder's frame error rate with the specification's in-place min-sum rule:
  on a soft channel the min-sum fallback adds nothing over flipping, because the offset silences checks whose minimum
  is 1 or less (tests/cases/README.rst). The rule is the specification's and was not changed.
- Four mutants survive with reasons that no specified output shows them (a 2-cycle shift of the pass decision inside
  the closing bubble, and three redundant guards); runs/mutants.rst gives each reason.
- The specification leaves the latency from input to output free, so the bench checks only a frame's output time. It
  does not reset late in a long planner run. Shift mode is simulated only by the scan shift run on the netlist, which
  has no delays.
- The block has been checked in orientation N only; the integration notes ask the top to place all eight instances so.
- No ECO was needed, so there is no ECO stage or configuration.

## Documents

| Document | Contents |
|---|---|
| [doc/specification.rst](doc/specification.rst) | The plan of record: code, memories, loop, schedule, decoding, mode controller, RTL units |
| [doc/interface.rst](doc/interface.rst) | Ports, packets, configuration registers, status word, shared resources, reset |
| [doc/floorplan.rst](doc/floorplan.rst) | Outline, memory places, pins, power grid, clock structure and macro latencies |
| [doc/integration.rst](doc/integration.rst) | What the chip top needs: views, placement, clock, reset, modes, scan and power |
| [doc/design_review.rst](doc/design_review.rst) | Review cases of the plan, their fixes and the tests that cover them |
| [runs/](runs/) | Run table (`runs.csv`) and a record of each run that decided something |
| [tools/README.rst](tools/README.rst) | The tools behind each step and their versions |

## Building and testing

The project needs the installed `signoff` command (the project's sign-off), OpenROAD-flow-scripts with the ASAP7
platform in `$FLOW_HOME`, Verilator, KLayout, Python 3 with numpy and pytest, and the tools listed in
[tools/README.rst](tools/README.rst). Make `build/` a link to a folder with room (about 20 GB); every result is rebuilt
from committed files.

| Command | What it does |
|---|---|
| `bash .ci/run` | The CI test: model tests, sign-off's checks on the sources (lock, design, bench, coverage, mutants), a four-state reset run and its failing case, the flow through placement with its checks, equivalence, the early sign-off and the floorplan checks |
| `make bench` | The 12 testbench runs on the RTL |
| `make model-test`, `make cases` | The reference model's tests; the testbench's vectors from the model |
| `make synth`, `place`, `cts`, `route`, `final`, `gds` | The layout by stage; each stage reruns only when its inputs' content changes |
| `make signoff` | Everything from a clean checkout to GDS, then the whole sign-off and the project's own checks |
| `make handoff`, `make check-views` | The hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC, clock report), and their reading against the budgets and sign-off |
| `make picture`, `make scan-hold-report` | The layout picture; hold buffers on scan paths by kind |
