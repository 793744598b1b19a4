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
| Top clock, routed, sign-off setup and hold, both modes, SS/TT/FF | 1.0 GHz, slack >= 0 | +28.0 ps setup (SS), +6.4 ps hold (FF) | top sign-off U4 on route T15, f97d912 |
| Lane clock, routed, sign-off setup and hold, both modes, SS/TT/FF | 1.0 GHz, slack >= 0 | +69.8 ps setup (SS), +4.3 ps hold (FF) | lane sign-off S7 on route R7, a7e6192 |
| Flat timing across both levels, extracted, func and shift | slack >= 0 | +32.3 ps setup (SS), +4.3 ps hold (FF, inside a lane), boundary paths +20.9 ps hold and +82.8 ps setup or more | F2 on T12, aa0a26c |
| Mixed-workload rate | >= 0.9 beat a lane a cycle | 0.914 (seed 1); 0.836 to 0.939 over seeds 1 to 8 | S6; seeds: e6272c4 |
| Ingress rate in the same window | > 0 | 0.674 | S6 |
| Lone grant to first output beat | <= 20 cycles | 17 (17 also resuming 1,300 bytes into an SDU) | S6 |
| 64-byte SDUs only (reported) | about 0.6 | 0.726 | S6 |
| Utilization, partitions and spine | 54% | lane 58.9% (routed, cells over the core less SRAMs and keep-outs), spine 37.7% (placed, core less lanes, SRAMs and keep-outs) | `make targets` on R7 and the placement of 9ed5fd8 |
| Channels between partitions | <= 12 um | 1.08 um lane to spine, 11.88 um between stacked lanes | same |
| SLVT share | <= 25% of cells | lane 4.6%, top 8.6% (placed) | same |
| Tap spread, insertion delay, skew, flat | 15 ps, 595 ps, 100 ps | 8.5 ps, 392.8 ps (SS), 48.6 ps (SS) | F2 on T12 |
| Hold buffers | < 8% of cell area in a lane, < 10% at the top | lane 5.4%, top 4.0% | R7, T15 |
| Static IR drop | 0.5% in a lane, 2.5% at the top | lane 0.36% worst rail, top 1.98% (13.8 mV at 145.0 mW); lane 0.67% with its VDD drop and VSS rise added | S7, U4; `make targets` on R7 |
| Synthesized size | at most 72,000 (lane) and 54,000 (top), 1.5 times the planned size | lane 14,396 cells, spine 53,454 (buffers and ties aside) | S7, U4 |
| Scan chains shift in the netlists | every chain | lane 3 of 3, top 16 of 16 | `make scan-lane`, `make scan-top` on R7 and T12 |
| Mutants caught | 85% of all, 70% in control | top 86.7%, 95%; lane 90%, 90% | U4, S7 |
| Coverage | 90% of lines and branches | top 99.6%, 99.1%; lane 100%, 99.6% | U4, S7 |

## Status

Signed off: the lane `rlc_lane` (sign-off S7, SIGNOFF PASS, a7e6192). The
top `rlc_array` is SIGNOFF OPEN (U4, f97d912): 28 checks pass, routing is
open.

RTL freeze: the RTL of commit a7e6192 is frozen. A later RTL change needs a
reason from a report, a review or a failing test, written in its commit and
in `runs/`.

Closed:
- Specification, review table, protocol models, reference model, RTL of
  both levels, testbench, constraints of both modes, synthesis, floorplan,
  scan and placement of both levels at full size and 1.0 GHz.
- Both levels through clock trees, routing, fill and GDS with no router
  violation: the lane (R7) and the top (T12) with its scripted H-tree, a
  tree below the spine's tap, SRAM clocks tapped off the register tree
  about 40 ps ahead, and an M8/M9 grid fed from a 40 um bump array.
- The bearer table parks the reservation counters of an entry that only
  reservations hold (plan, Parked bearers), so a held lane no longer stops
  the others: the bench passes 192 of 192 runs at seeds 1 to 16
  (`runs/parked_bearers.rst`).
- The lane's whole sign-off S7: SIGNOFF PASS, with bench, coverage,
  mutants and gate-level runs on the frozen RTL.
- The top's whole sign-off U4 on T15 (the routed top with its port-buffer
  ECO): timing in every mode and corner, clocks, IR, DRC, LVS,
  equivalence, RTL, crossings, electrical, size, bench, coverage, mutants
  and gate-level runs pass. The reset assertion is listed as a crossing
  taken on its reason, which the command does not verify; the bench's
  resets run checks it.
- Flat timing of both levels with extracted parasitics, the flat clock
  figures, the target measurements, the four-state reset check, the scan
  shift of both netlists and the hand-off views (`make views`), each with
  a check that fails on a bad input.

Open:
- Top sign-off U4 (`runs/top_eco.rst`): the routing check reads the lane
  through its abstract and finds 55 M4 spacing faults between top wires and
  `u_lane0` at its south edge (y = 147.126 um). The router's own check
  finds none, and the kit's deck on the drawn shapes of that edge finds
  none beyond the rules that stock blocks break too, so the faults stand
  against the abstract's merged M4 obstruction. Not cured.
- A flush deadlock that the pipeline protocol model finds with parked
  bearers: with every bearer-table entry pinned by a flush that waits for
  reservations behind a parked bearer's head, nothing ends the wait. It
  needs about a dozen flushes waiting at once behind a held lane. Parking a
  waiting flush took the top over its size bar, so `make model` fails on
  purpose (`doc/protocol_models.rst`, design review P6).
- A held lane with reservations of eighteen or more bearers stops the other
  lanes' grants (plan, Parked bearers); the bench holds sixteen.
- Nine mutant survivors (top 14, 18, 23, 102; lane 5, 23, 25, 96, 100)
  change nothing that the interface note specifies, so no test from the
  specification can catch them (`doc/verification.rst`).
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
- Flat timing, the target measurements and the scan shift runs were not
  repeated on T15, so their figures are T12's.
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

The top's layout is route T15 (commit 824bf08, on the RTL of a7e6192) and
the lane's is route R7 (netlist of 207e832; the lane's RTL has not changed
since). The sign-off runs are S7 (lane, a7e6192) and U4 (top, f97d912).
Flat timing F2 and the target and scan runs are older, at aa0a26c on T12,
and were not repeated on T15. The picture is of T12. The
runs are listed in `runs/README.rst` with a record of each in `runs/`.
