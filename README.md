# tetouan-ldpc

tetouan-ldpc is the LDPC decoder of one NAND channel of a mobile flash controller: a quasi-cyclic code of 4 x 36
circulants of 576 (rate 8/9, 20,736-bit frames carrying 2,304 bytes), decoded by weighted bit flipping with a switch to
3-bit offset min-sum when flipping stalls. Sixteen lanes work through one block column at a time in a column-layered
schedule. The block, `ldpc_decoder`, is one flat ASAP7 layout at 1.0 GHz with 22 SRAM macros and about 49,600 cells
before scan and repair.

<img src="runs/routed.png" width="280" alt="Routed layout of ldpc_decoder">

## Targets and results

Figures are from run `clean-17ed90a`: `make signoff` in a fresh clone of commit 17ed90a, which built the frozen RTL
(commit 099758e) to GDS, gave **SIGNOFF PASS** (29 checks passed, figures within 2% of `runs/signoff.csv`) and then
passed every check of the project's own; `make handoff` then wrote the hand-off views.
[runs/clean_signoff.rst](runs/clean_signoff.rst) is its record, and [runs/routed_layout.rst](runs/routed_layout.rst)
that of the run that first reached these figures. The bench has since gained checks; run `bench-0c16758` passed every
check that reads it on the same layout, with the same figures.

| Target (specification) | Limit | Result | Source | State |
|---|---|---|---|---|
| Clock, mode func / mode shift | 1.0 GHz / 100 MHz | setup slack +173.7 ps (SS) / +9,173.7 ps | sign-off slack, both modes, SS/TT/FF, 5% OCV | closed |
| Hold, both modes | >= 0 with 8 ps uncertainty | +5.9 ps (FF) | sign-off slack | closed |
| Clock insertion, pin to every flop and memory clock pin | <= 350 ps | 115 to 282 ps (SS) | clock report | closed |
| Skew across flops | <= 80 ps | 32.0 ps (SS), 26.4 ps (FF) | clock report; sign-off 31.8 ps | closed |
| Memory clock pin plus modeled latency against its flops | within 80 ps | within 54.2 ps, all 34 pins | clock report (latencies are a model, estimate) | closed |
| Port registers against the mean arrival | <= 30 ps | 16.3 ps (SS) | clock report; sign-off port skew 13.4 ps | closed |
| Input stream budgets: 400 ps in, 400 ps on in_ready | as stated | met | sign-off sdc and slack | closed |
| Output stream budgets: 550 ps out, 550 ps on out_ready | as stated | met | sign-off sdc and slack | closed |
| Static IR drop per rail (memories at the specification's estimates) | <= 3% | 1.64% (VSS), 1.54% (VDD) at 172.7 mW | sign-off ir (estimate: memory power) | closed |
| Hold buffers | < 10% of standard-cell area | 4.1% (5,212 buffers) | `make check-cells` | closed |
| SLVT share | <= 32% of cells | 2.1% | `make check-cells` | closed |
| Scan chains | 8, balanced within 10% | 8 of 1,971 to 1,972 flops; all shift correctly | `make check-final-floorplan`, `make scan-sim` | closed |
| Outline | 2:3 at 53% starting utilization | 195.48 x 293.22 um, 53.1% at floorplan | `make check-floorplan` | closed |
| Signal layers | M1 to M7; M8, M9 power only | met | sign-off routing; `make check-floorplan` | closed |
| Frame period, 3-iteration workload | <= 4,200 cycles | 3,930 cycles (4.69 Gb/s of user data) | bench figure `frame_cycles` | closed |
| Longest iteration in the workload | <= 1,400 cycles | 1,310 cycles (the model gives 1,380 for the worst table) | bench figure `iteration_cycles` | closed |
| Size | 49,000 cells planned, 98,000 ceiling | 49,663 synthesized, 58,792 placed with scan and repair | sign-off size | closed |
| DRC and LVS | no error beyond a stock block's | 0 violations, LVS clean | sign-off drc (sampled windows), lvs | closed |
| Coverage | 90% lines and branches | 99.3% lines, 98.9% branches | sign-off coverage | closed |
| Mutants | 85% of 30, 70% of 20 in control | 96.7%, 85% | sign-off mutants | closed |
| No control output unknown after reset | none | none in the four-state reset run | `make xcheck` | closed |

## Status

The block is **signed off**: `make signoff` from a clean checkout gave SIGNOFF PASS, and the project's own checks pass
on the same layout. The RTL is frozen at commit 099758e. `signoff/pending` is empty and the bench has no pending row.

Open points, none of which fails a limit:

- Hold at the fast corner has 5.9 ps to spare. The worst paths run from `scan_in` to the first flop of each chain.
- Memory timing, power, latency and IR figures rest on the memories' typical-only views and a modeled internal latency,
  and are estimates. The drop is fed over the block's 18 M9 straps of each rail, not from a bump map.
- The DRC deck ran on sign-off's sample of 120 of the die's 600 windows, and on two more samples that were also clean
  (runs/drc_draws.rst); the windows that no sample drew have not been through the deck.
- The reference model measures the hybrid decoder's frame error rate with the specification's in-place min-sum rule:
  on a soft channel the min-sum fallback adds nothing over flipping, because the offset silences checks whose minimum
  is 1 or less (tests/cases/README.rst). The rule is the specification's and was not changed.
- Four mutants survive with reasons that no specified output shows them (a 2-cycle shift of the pass decision inside
  the closing bubble, and three redundant guards); runs/mutants.rst gives each reason.
- The bench does not check the exact latency from input to output, the 36-cycle input hold in the runs with random
  input gaps, or a reset late in a long planner run. Shift mode is simulated only by the scan shift run on the netlist,
  which has no delays.
- No ECO was needed, so there is no ECO stage or configuration.

## Documents

| Document | Contents |
|---|---|
| [doc/specification.rst](doc/specification.rst) | The plan of record: code, memories, loop, schedule, decoding, mode controller, RTL units |
| [doc/interface.rst](doc/interface.rst) | Ports, packets, configuration registers, status word, shared resources, reset |
| [doc/floorplan.rst](doc/floorplan.rst) | Outline, memory places, pins, power grid, clock structure and macro latencies |
| [doc/integration.rst](doc/integration.rst) | What the chip top needs: views, clock and reset, modes, power |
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
| `make handoff` | The hand-off views: GDS, LEF, Liberty, netlist, SPEF, SDC and the clock report |
