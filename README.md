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

The routed top (T19, built by `make signoff` M7 at commit e4f95e4): four lanes two by two around the spine, the
payload banks in two groups beside the descriptor strip, on a 268.65 um
square die.

## Targets

Figures are from the runs and commits named (`runs/README.rst`). The
layout, timing and sign-off figures are release 1.1's, from `make signoff`
M7 (commit e4f95e4: lane S15, top U17, flat timing F8); the bench figures
are from the 64-seed sweep W4 of the release's bench and RTL. Every timing figure rests on the SRAMs' typical-only views, so those paths are
estimates, as are the IR figures, which take the SRAMs' power from the
specification's estimates.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Top clock, routed, sign-off setup and hold, both modes, SS/TT/FF | 1.0 GHz, slack >= 0 | +10.8 ps setup (SS), +5.6 ps hold (FF) on T19; release 1.0 (T16) had +9.7 ps and +5.6 ps | U17 in M7, e4f95e4; 1.0: U7 in M4, 6817cd1 |
| Lane clock, routed, sign-off setup and hold, both modes, SS/TT/FF | 1.0 GHz, slack >= 0 | +61.0 ps setup (SS), +4.5 ps hold (FF), with and without the PDU_COUNT fix's ECO | S15 in M7, e4f95e4; 1.0: S10 in M4, 6817cd1 |
| Flat timing across both levels, extracted, func and shift | slack >= 0 | +12.7 ps setup (func, SS), +4.3 ps hold (FF, input `sdu_tdata[106]` into the spine); 1.0 had +12.8 and +3.6 ps | F8 in M7, e4f95e4 (`runs/flat_timing.txt`) |
| Mixed-workload rate, eight slots | >= 0.9 beat a lane a cycle at every seed | 0.914 to 0.939 over seeds 1 to 64 (mean 0.926) | sweep W4, commit d96cab3 (RTL 0f72132); W3 on RTL 4923b93 gave the same |
| Ingress rate in the same windows | > 0 | 0.634 to 0.739 | same |
| Lone grant to first output beat | <= 20 cycles | 15 at every seed | same |
| 64-byte SDUs only (reported) | about 0.6 | 0.709 to 0.736 | same |
| Held lane: other ports and ingress go on | every window | passes at seeds 1 to 64; ingress 0.765 to 0.802 beat a cycle while lane 0 is held | same (`held`) |
| Utilization, lanes and spine | 54% | lane 54.0%, spine 53.6% (routed, cells over the core less SRAMs, lanes and keep-outs) | `make targets` in M7 |
| Die area | goal <= 72,500 um2 | 72,173 um2 (268.65 um square) | T19, U17 |
| Channels between partitions | <= 12 um | 1.09 to 1.11 um lane to spine, 9.74 um between stacked lanes | `make targets` in M7 |
| SLVT share | <= 25% of cells | lane 4.4%, top 10.2% | same |
| Tap spread, insertion delay, skew, flat | 15 ps, 595 ps, 100 ps | 7.0 ps, 397.7 ps, 59.8 ps (SS) | F8 |
| Hold buffers | < 8% of cell area in a lane, < 10% at the top | lane 4.6%, top 4.2% | `make targets` in M7 |
| Static IR drop, each rail | 0.5% in a lane, 2.5% at the top | lane 0.31% on VDD and on VSS; top 1.71% on VDD, 1.56% on VSS | S15, U17 |
| Synthesized size | 43,500 (lane) and 162,000 (top) | lane 14,222, top 58,731 (buffers and ties aside, lanes as boxes; the recorded `synth_cells` of 14,226 and 59,594 count them too) | S15, U17 |
| Scan chains shift in the netlists | every chain | lane 3 of 3, top 16 of 16 | `make scan-lane scan-top` in M7 |
| Mutants caught | 85% of all, 70% in control | lane 90%, 90%; top 93.3% (28 of 30), 100% | S15, U17; 1.0 had top 86.7% (U7) |
| Coverage | 90% of lines and branches | lane 100%, 99.6%; top 99.7%, 99.2% | S15, U17 |

## Status

Release 1.1 (commit ea68d96) is signed off. `make signoff` M7, from a clean worktree of
commit e4f95e4 with an empty build folder, passed all 17 steps: SIGNOFF
PASS for `rlc_lane` (S15, 27 checks) and `rlc_array` (U17, 29 checks) on
the ECO'd layouts (the lane's R8 with its ECO stage, the top's T19), and
every project check. The release runs at commit d96cab3, which records M7's
figures, gave SIGNOFF PASS for the top (U18) and the lane (S16)
(`runs/release_1_1.rst`).

Release 1.0 (commit e9da252) is signed off: `make signoff` M4 gave
SIGNOFF PASS for `rlc_lane` (S10) and `rlc_array` (U7) with every project
check passing, and the release runs S11 and U8 passed.

What changed from 1.0 to 1.1:

- The backpressure miss of RTL 1bdcaba has its cause: the bench's checker
  dropped a legal reservation order. The checker is fixed, and
  `padding_order` aims at the case on the final RTL. 64-seed sweeps of
  the bench pass all 768 runs on RTL 4923b93 (W3) and on the release's
  RTL (W4).
- The SRAM models give read data only in the cycle after a read, as the
  macros promise. Top mutant 23 is now caught; the top scores 27 of 30.
- New bench runs cover the SN wraps (the 18-bit wrap in the seed sweep
  only), SDUs up to 9,000 bytes with budgets up to 65,535, flushes during
  ingress, repeated flush and read commands, share review cases S2, S3 and
  S4, design review P1, the held share's lower bound and mutant 92. Each was
  seen to fail on a fault in a copy of the RTL (`tests/faults/`).
- `share_s3` found a deadlock in the spine: a parked bearer with a waiting
  flush was never loaded again. It is fixed in the RTL (4923b93) and
  carried into the released top layout by a functional ECO stage
  (`11_fix`, run T18: 276 cells added, 154 removed, no router violation).
  The routed top proves equal to the fixed RTL, and its sign-off slack,
  electrical and IR checks pass (U9, U11).
- Lane survivors 4, 24, 96 and 100 and top survivor 17 are answered by
  masked equivalence proofs (`make survivor-proofs`, in `make test`), and
  lane 22 by a cycle count. Top survivor 14 is proved for both halves of
  PDU_COUNT's age bound in a two-clock model of the lane node. Top
  survivor 28 is caught by a directed run of the array that parks a
  bearer with 64 reservations in lane 0, through the bearer table's own
  count check; it also runs in `make survivor-proofs`.
- The top's synthesized netlist proves equal to the RTL at every output
  and macro pin (`make top-rtl-equivalence`, in `make test`). The
  sign-off's RTL check leaves 7 of 39,618 compare points
  (`u_ingress.sdu_length[1]` to `[4]` and three `u_resv_arbiter` fit
  registers) to random cycles, because synthesis built their sums as whole
  adder trees; our proof covers them only through the outputs they reach.
  On T19 the same check left 16 (`u_ingress.sdu_length[1]` to `[13]` and
  the same three), and `make top-routed-equivalence` proves T19 equal to
  the RTL.
- The PDU_COUNT crossing of each lane could be loaded while it changed
  after a core reset that landed mid-handshake (a proof's counterexample).
  The core side of the handshake now takes no reset (6287d28), the
  stability check is proved on the fixed node, and the fix reaches the
  released lane layout by the lane's ECO stage (20 cells added, 9 removed,
  `runs/lane_fix_eco.rst`). The final lane proves equal to the fixed RTL in
  `make lane-equivalence`, which CI runs.
- The run that answers top survivor 15 found that the spine's
  configuration handshake lost a command after a short core reset that
  landed just after the previous command completed. Its request
  synchronizer and acknowledge now take no core reset (0f72132), and the
  fix reaches the top by the same fix stage, rebuilt from T16 with both
  fixes (T19: 410 cells added, 156 removed, no router violation,
  `runs/cfg_fix_eco.rst`). T19 proves equal to the RTL, and its sign-off
  slack and electrical checks pass with +10.8 ps setup and +5.6 ps hold
  (U15).
- `tools/require.sh` checks every command, module and platform that the
  build needs, CI installs rumur and Pillow, and `make test` now runs the
  protocol models.

Open:

- The sign-off's RTL check of the top leaves 16 of 39,618 compare points
  on T19 (`u_ingress.sdu_length[1]` to `[13]` and three `u_resv_arbiter`
  fit registers) to 20,000 random cycles; `make top-routed-equivalence`
  proves T19 equal to the RTL at every output and macro pin.
- The runs that catch top survivors 15 and 28 are not part of the bench,
  so the sign-off's mutant check does not run them and still counts both
  as survivors. The top 28 run sees its mutant only through an RTL
  assertion. The PDU_COUNT proofs leave out a sample of a
  changing copy.
- The small-SDU rate (0.709 to 0.736) is below the mixed workload's.
- Five gcell edges of the top's global route exceed their adjusted
  capacity; detailed routing closes with no violation.
- Every timing, power and IR figure that passes through an SRAM rests on
  its typical-only view and is an estimate.

## Releases

A release is named by its commit. A tag may point at it, but a clone of
`main` need not carry tags.

| Release | Commit | What changed | `make signoff` | Release runs |
|---|---|---|---|---|
| 1.0 | e9da252 | First release: both levels signed off; design, bench and sign-off inputs of 6817cd1 | M4 at 6817cd1: S10 (lane) and U7 (top), SIGNOFF PASS | S11 (lane) and U8 (top) at 3d3dbcd, SIGNOFF PASS |
| 1.1 | ea68d96 | Loader fix and configuration handshake fix (top fix stage, T19) and PDU_COUNT crossing fix (lane ECO) on 1.0's layouts; new bench runs, SRAM models and survivor proofs; design, bench and sign-off inputs of e4f95e4 | M7 at e4f95e4: S15 (lane) and U17 (top), SIGNOFF PASS | U18 (top) and S16 (lane) at d96cab3, SIGNOFF PASS |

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

It runs the testbench and the mutants on the RTL of both levels, the
protocol models, the survivor proofs, the lane through placement with its
floorplan and scan check (and that check on a bad input), the lane through its ECO
stage with the equivalence proof of the final lane against the RTL (and the
same proof on a netlist with one cell changed), the early sign-off of both
levels, the proof of the synthesized top against the RTL and its bad
inputs, the target measurements on their bad inputs and the four-state
reset check, and ends with a line of passed and failed steps.

`make signoff` builds both levels from the checkout to GDS, runs the whole
sign-off of each with `--record`, then the project's own checks: the scan
shift of every chain (`make scan-lane scan-top`), the four-state reset
check, the exception coverage (`make exceptions`), the lane's equivalence
proof, the hand-off views and their checks (`make views-check`), the
proofs of the synthesized and routed top against the RTL, the
protocol models (`make model`), the target measurements (`make targets`)
and flat timing with the flat clock figures (`make flat-timing
flat-clocks`). `make views` writes the hand-off views of both levels (GDS,
LEF, Liberty at SS, TT and FF, netlists, SPEF and the SDC of both modes)
under `build/handoff/`. `make lane-route` and `make top-route` take one
level to GDS. `scripts/bench_sweep.sh OUT 1 16` builds the testbench with
Verilator and runs every bench entry at seeds 1 to 16. `make help` lists
the rest.

The project needs the installed sign-off command `signoff`, whose verdict
SIGNOFF PASS alone signs a level off, and the tools that `tools/README.rst`
lists with their versions, with OpenROAD-flow-scripts' ASAP7 platform. The
sign-off command, the synthesis, layout, simulation and equivalence tools,
OpenROAD, Verilator and KLayout come with the machine. The rest installs as
root with

    apt-get update && apt-get install -y rumur
    python3 -m pip install Pillow klayout

and `bash tools/require.sh` names anything still missing. `.ci/run` does
both before `make test`.

## Where the figures come from

The checked-out commit's layouts are release 1.0's route R8 with the
lane's ECO stage (the PDU_COUNT fix) and release 1.0's route T16 with the
top's fix stage, which carries the loader and handshake fixes (T19). Their
own figures are in `runs/lane_fix_eco.rst`, `runs/top_fix_eco.rst` and
`runs/cfg_fix_eco.rst`. `make signoff` M7 (commit e4f95e4, a clean
worktree with an empty build folder) rebuilt R8 and T16 to their DEF
checksums, applied both stages (T19 to its checksum), and its sign-offs
S15 and U17, target measurements and flat timing F8 give the layout,
timing and sign-off figures above. The bench figures are from the 64-seed
sweep W4 (commit d96cab3, the release's RTL), run with
`scripts/bench_sweep.sh`.
The picture is of T19 from M7. Release 1.0's figures (M4, S10, U7, F5)
are in `runs/release_signoff.rst`, release 1.1's in
`runs/release_1_1.rst`, and every run is listed in `runs/README.rst`.
