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

![rlc_array after placement](doc/img/rlc_array_placed.png)

The top after detailed placement (run T9): four lane abstracts two by two
around the spine, with the payload banks in two groups beside the
descriptor strip.

## Targets

Figures are from the runs and commits named; a figure marked as an
estimate rests on ideal clocks, on the lane abstract, or on the SRAMs'
typical-only views.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Lane clock, routed, sign-off setup and hold, both modes, SS/TT/FF | 1.0 GHz, slack >= 0 | +69.8 ps setup (SS), +4.3 ps hold (FF) | lane sign-off S5 on route R7, d4626fa |
| Top clock at SS after placement | WNS >= -50 ps | +13.4 ps setup, -3.3 ps hold (estimate, ideal clocks) | T9, 207e832 |
| Lane clock at SS after placement | WNS >= -50 ps | +148.3 ps (estimate, ideal clocks) | lane of T9's clone, 207e832 |
| Mixed-workload rate | >= 0.9 beat a lane a cycle | 0.914 (seed 1); 0.84 to 0.94 over seeds 1 to 16 | bench in lane sign-off S5, d4626fa; seeds: 207e832 |
| Ingress rate in the same window | > 0 | 0.674 | S5, d4626fa |
| Lone grant to first output beat | <= 20 cycles | 17 (17 also resuming 1,300 bytes into an SDU) | S5, d4626fa |
| 64-byte SDUs only (reported) | about 0.6 | 0.726 | S5, d4626fa |
| Utilization, lane and spine | 54% | lane 58.9% after placement (63.0% routed, cells, taps and macros over the core), spine 42.4% of the area left by the macros | lane placement check and S5; T9 placement check |
| Channels between partitions | <= 12 um | within 12 um (placement check) | T9 |
| SLVT share | <= 25% of cells | top 14.4%, lane under 1% | T9, R7 |
| Insertion delay, skew, tap spread | 595 ps, 100 ps, 15 ps | lane alone: 182 ps latency, 41 ps skew (SS); no H-tree or flat figure yet | S5 |
| Hold buffers | < 8% of cell area in a lane, < 10% at the top | lane 5.4%; top not built | R7 |
| Static IR drop | 0.5% in a lane, 2.5% at the top | lane 0.36% (2.5 mV) at 17.4 mW; top not run | S5 |
| Synthesized size | at most 72,000 (lane) and 54,000 (top), 1.5 times the planned size | lane 14,399 cells, spine 53,692 | 207e832 |
| Mutants caught | 85% of all, 70% in control | 86.7%, 90% (bench before the bearers run's held-lane part); not judged at the head | a068144 |
| Coverage | 90% of lines and branches | 99.6%, 99.1% (same bench); not judged at the head | a068144 |

## Status

Signed off: nothing yet. No level has given SIGNOFF PASS.

Closed:
- Specification, review table, protocol models, reference model, RTL of
  both levels, testbench, constraints of both modes, synthesis, floorplan,
  scan and placement of both levels at full size and 1.0 GHz.
- The lane through clock tree, routing, fill and GDS with no router
  violation, and its whole sign-off run S5: SIGNOFF OPEN, every check passing
  (timing, IR drop, DRC, LVS, equivalence, crossings) but those that the
  bearers run's RTL fault blocks.

Open:
- Fault F8: with one lane's output held on reservations of sixteen bearers,
  every bearer-table entry stays pinned, so grants for other bearers and
  ingress stop until that lane moves. The bench's bearers run fails on it,
  and while it fails the mutants and coverage checks cannot be judged. A
  direct context-row path for ingress cures only half of it and is not in
  the design. The remedy needs a bearer-table change (see
  `signoff/pending`).
- The mixed-workload rate varies with the seed (0.84 to 0.94 over 16
  seeds), against a limit of 0.9. The window is short, about 350 cycles,
  and the 17-cycle start of every lane is a large part of it.
- The spine synthesizes to about three times its estimate and lies 300
  cells under the size limit; the lane lands near 60% of its estimate at
  the largest job count allowed. The die is set by the lanes' height, so
  the spine is under-filled.
- The equivalence proof of the placed lane against the RTL, which CI was
  to run, ends undecided since the lane has twelve job entries, so it is
  out of the CI count (`runs/lane_equivalence.rst`). The sign-off
  command's equiv and rtl checks pass on the routed lane.
- The top is placed only: no H-tree, clock tree, routing, GDS, flat timing
  or sign-off run yet. The IR split, tap spread, insertion delay and flat
  skew are therefore unmeasured at the top.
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
bad input), and the early sign-off of both levels, and ends with a line of
passed and failed steps. `make lane-equivalence` runs the equivalence proof of
the placed lane, and `make lane-route` takes the lane to GDS. `make model`
runs the protocol models (outside CI, about four minutes). `make
lane-place` and `make top-place` build each level through placement.

The project needs the installed sign-off command `signoff`, whose verdict
SIGNOFF PASS alone signs a level off, and the tools that `tools/README.rst`
lists with their versions, with OpenROAD-flow-scripts' ASAP7 platform.

## Where the figures come from

The figures above are from commits 207e832 (placement of both levels,
run T9), d4626fa (lane sign-off S5 on the routed lane R7, whose netlist is
that of 207e832) and a068144 (mutants and coverage). The runs are listed
in `runs/README.rst` with a record of each in `runs/`.
