# Montbretia-RLC

Montbretia-RLC is the downlink RLC segmentation array of a 5G DU SoC, in
ASAP7 at 1.0 GHz. A spine takes cell grants from the MAC scheduler on four
32-bit ports and SDUs from the PDCP DMA on a 128-bit AXI4-Stream, reserves
for each grant a byte range of its bearer's queue, and hands the range to one
of four hardened lane partitions. Each lane reads its pieces from eight
payload banks, adds the MAC subheader and the RLC AMD header (12- or 18-bit
SN, SO when segmented), and streams subPDUs out on its own 128-bit port with
byte enables. A 16-bit register ring on its own 200 MHz clock configures the
bearers. The array holds 22 SRAMs: 8 payload banks, a bearer context table
and a descriptor list in the spine, and two staging buffers and a grant
queue in each lane.

![rlc_array routed](doc/img/rlc_array_routed.png)

The routed top (run T12): four lanes two by two around the spine, the
payload banks in two groups beside the descriptor strip.

## Targets

Figures are from the runs and commits named; a figure marked as an
estimate rests on ideal clocks, on the lane abstract, or on the SRAMs'
typical-only views (every timing figure here rests on those views).

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Top clock, routed, sign-off setup and hold, both modes, SS/TT/FF | 1.0 GHz, slack >= 0 | +30.8 ps setup (SS), +6.3 ps hold (FF) | top sign-off U1 on route T12, 0e62a6c |
| Lane clock, routed, sign-off setup and hold, both modes, SS/TT/FF | 1.0 GHz, slack >= 0 | +69.8 ps setup (SS), +4.3 ps hold (FF) | lane sign-off S6 on route R7, 7b92473 |
| Flat timing across both levels, extracted, func and shift | slack >= 0 | +32.3 ps setup (SS), +4.3 ps hold (FF, inside a lane), boundary paths +20.9 ps hold and +82.8 ps setup or more | F2 on T12, aa0a26c |
| Mixed-workload rate | >= 0.9 beat a lane a cycle | 0.914 (seed 1); 0.836 to 0.939 over seeds 1 to 8 | S6; seeds: e6272c4 |
| Ingress rate in the same window | > 0 | 0.674 | S6 |
| Lone grant to first output beat | <= 20 cycles | 17 (17 also resuming 1,300 bytes into an SDU) | S6 |
| 64-byte SDUs only (reported) | about 0.6 | 0.726 | S6 |
| Utilization, partitions and spine | 54% | lane 58.9% (routed, cells over the core less SRAMs and keep-outs), spine 37.7% (placed, core less lanes, SRAMs and keep-outs) | `make targets` on R7 and the placement of 9ed5fd8 |
| Channels between partitions | <= 12 um | 1.08 um lane to spine, 11.88 um between stacked lanes | same |
| SLVT share | <= 25% of cells | lane 4.6%, top 8.6% (placed) | same |
| Tap spread, insertion delay, skew, flat | 15 ps, 595 ps, 100 ps | 8.5 ps, 392.8 ps (SS), 48.6 ps (SS) | F2 on T12 |
| Hold buffers | < 8% of cell area in a lane, < 10% at the top | lane 5.4%, top 3.6% | R7, T12 |
| Static IR drop | 0.5% in a lane, 2.5% at the top | lane 0.36% worst rail, top 1.82% (12.7 mV at 144.5 mW), 2.18% together; lane 0.67% with its VDD drop and VSS rise added | S6, U1; `make targets` |
| Synthesized size | at most 72,000 (lane) and 54,000 (top), 1.5 times the planned size | lane 14,396 cells, spine 53,225 | S6, U1 |
| Scan chains shift in the netlists | every chain | lane 3 of 3, top 16 of 16 | `make scan-lane`, `make scan-top` on R7 and T12 |
| Mutants caught | 85% of all, 70% in control | 86.7%, 90% (bench before the bearers run's held-lane part); not judged at the head | a068144 |
| Coverage | 90% of lines and branches | 99.6%, 99.1% (same bench); not judged at the head | a068144 |

## Status

Signed off: nothing yet. No level has given SIGNOFF PASS.

Closed:
- Specification, review table, protocol models, reference model, RTL of
  both levels, testbench, constraints of both modes, synthesis, floorplan,
  scan and placement of both levels at full size and 1.0 GHz.
- Both levels through clock trees, routing, fill and GDS with no router
  violation: the lane (R7) and the top (T12) with its scripted H-tree, a
  tree below the spine's tap, SRAM clocks tapped off the register tree
  about 40 ps ahead, and an M8/M9 grid fed from a 40 um bump array.
- The lane's whole sign-off S6: SIGNOFF OPEN, every check passing (timing,
  IR drop, DRC, LVS, equivalence, crossings) but those that the bearers
  run's RTL fault blocks.
- The top's whole sign-off U1: timing in every mode and corner, clocks,
  power, IR, LVS, equivalence, RTL, size, grid and macros pass; its
  verdict is SIGNOFF FAIL only because those checks' pending rows had
  gone stale (now removed), and its open checks are listed below.
- Flat timing of both levels with extracted parasitics, the flat clock
  figures, the target measurements, the four-state reset check, the scan
  shift of both netlists and the hand-off views (`make views`), each with
  a check that fails on a bad input.

Open:
- Fault F8: a lane whose output is held can pin every bearer-table entry,
  so grants for other bearers and ingress stop until that lane moves. The
  bench's bearers run fails on it, and while it fails the mutants,
  coverage and gate-level checks cannot be judged at either level, so RTL
  freeze is not declared. A limit on the entries that a held lane may pin
  cannot pass the run, whose flush part needs a held lane to pin all
  sixteen, so the remedy is an entry that can be evicted with reservations
  pending (`doc/plan.rst`, Known fault).
- Top sign-off items (`runs/top_signoff.rst`): 181 routing faults
  against the north lanes' south edge, where the lane's M4 and M5 shapes
  reach 0.023 um past its outline while the top was routed against an
  abstract cut back to it; 591 DRC markers (M6 maximum width, V7
  enclosure) that the router did not report; 5,167 reset crossings from
  the pins through the synchronizers' asynchronous clear, which the
  reset scheme does not accept; `sdu_tvalid` with no port buffer; no
  whole run since the configuration changes, and none with `--record`.
- Counting the VDD drop and the VSS rise together, the lane's worst cell
  (at the grant queue's SRAM) sees 0.67%, over the lane's 0.5%; sign-off
  judges each rail, where the lane reads 0.36%.
- The spine's utilization is 37.7% against 54%, because the die is set by
  the lanes' height.
- The mixed-workload rate varies with the seed (0.836 to 0.939 over seeds 1
  to 8), against a limit of 0.9.
- The equivalence proof of the placed lane against the RTL ends undecided
  since the lane has twelve job entries (`runs/lane_equivalence.rst`). The
  sign-off command's equiv and rtl checks pass at both levels.
- The lane's two synchronizers are in its scan chains (neither ends one);
  the spine keeps its 84 synchronizer stages out of its chains.
- The pipeline protocol model has no progress check and no failing
  negative run (see `doc/protocol_models.rst`).
- Open items with their figures stand in `signoff/pending`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | the plan (`plan.rst`), the interface specification (`interface.rst`), the review table, the test plan, the protocol models |
| `rtl/` | SystemVerilog: the top `rlc_array` with the spine units in `rtl/spine/`, the lane `rlc_lane` with its units in `rtl/lane/`, macro wrappers and models in `rtl/mem/`, synchronizers and the ring node in `rtl/lib/` |
| `tb/`, `model/`, `tests/cases/` | the self-checking testbench, the Python reference model, generated directed vectors |
| `model/murphi/` | protocol models, run by `make model` |
| `constraints/` | one SDC a level and mode |
| `flow/` | floorplan generators, layout scripts and the placement checks |
| `tools/` | everything that names a tool: make rules, the synthesis script, tool versions and which tool runs each step (`tools/README.rst`) |
| `signoff/`, `design.json`, `designs/` | sign-off configurations and the locked limits |
| `runs/` | the table of runs and a record of each run that decided something |

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make test

It runs the testbench and the mutants on the RTL of both levels, the lane
through placement with its floorplan and scan check (and that check on a
bad input), the early sign-off of both levels, the target measurements on
their bad inputs and the four-state reset check, and ends with a line of
passed and failed steps.

`make signoff` builds both levels from the checkout to GDS, runs the
whole sign-off of each, then the target measurements (`make targets`),
flat timing and the flat clock figures (`make flat-timing flat-clocks`)
and the scan shift runs (`make scan-lane scan-top`). `make views` writes
the hand-off views of both levels (GDS, LEF, Liberty at SS, FF and TT,
netlists, SPEF and both SDCs) under `build/handoff/`. `make lane-route`
and `make top-route` take one level to GDS, `make lane-equivalence` runs
the equivalence proof of the placed lane, and `make model` runs the
protocol models (about four minutes). `make help` lists the rest.

The project needs the installed sign-off command `signoff`, whose verdict
SIGNOFF PASS alone signs a level off, and the tools that `tools/README.rst`
lists with their versions, with OpenROAD-flow-scripts' ASAP7 platform.

## Where the figures come from

The layouts are those of commit 0e62a6c (top route T12, on the RTL of
207e832) and of the lane route R7 (netlist of 207e832). The sign-off runs
are S6 (lane) and U1 (top), both at 7b92473, and U2 (top, structure and
crossings only, with the configuration committed after U1); flat timing F2 and the target, reset and scan
runs are at aa0a26c. Mutants and coverage were last judged at a068144. The
runs are listed in `runs/README.rst` with a record of each in `runs/`.
