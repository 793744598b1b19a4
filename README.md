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

The routed top (run T16): four lanes two by two around the spine, the
payload banks in two groups beside the descriptor strip, on a 268.65 um
square die.

## Targets

Figures are from the runs and commits named (`runs/README.rst`). The
layout, timing and sign-off figures are release 1.0's, from `make signoff`
M4, where a row names no run of release 1.1 (M6 and after); the bench
figures and mutant scores are from the runs towards release 1.1. Every timing figure rests on the SRAMs' typical-only views, so those paths are
estimates, as are the IR figures, which take the SRAMs' power from the
specification's estimates.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Top clock, routed, sign-off setup and hold, both modes, SS/TT/FF | 1.0 GHz, slack >= 0 | +9.7 ps setup (SS), +5.6 ps hold (FF); after the loader fix (T18) +10.7 ps and +5.6 ps; with both fixes (T19) +10.8 ps and +5.6 ps | U7 in M4, 6817cd1; U9 and U13 (slack and electrical only) on T18; U15 (the same) on T19, 3a109e1 |
| Lane clock, routed, sign-off setup and hold, both modes, SS/TT/FF | 1.0 GHz, slack >= 0 | +61.0 ps setup (SS), +4.5 ps hold (FF), with and without the PDU_COUNT fix's ECO | S10 in M4, 6817cd1; S13 in M6, 218e010 |
| Flat timing across both levels, extracted, func and shift | slack >= 0 | +12.8 ps setup (func, SS), +3.6 ps hold (FF, input `sdu_tdata[106]` into the spine) | F5 in M4, 6817cd1 |
| Mixed-workload rate, eight slots | >= 0.9 beat a lane a cycle at every seed | 0.914 to 0.939 over seeds 1 to 64 (mean 0.926) | sweep W3, commit b82299c (RTL 4923b93) |
| Ingress rate in the same windows | > 0 | 0.634 to 0.739 | same |
| Lone grant to first output beat | <= 20 cycles | 15 at every seed | same |
| 64-byte SDUs only (reported) | about 0.6 | 0.709 to 0.736 | same |
| Held lane: other ports and ingress go on | every window | passes at seeds 1 to 64; ingress 0.765 to 0.802 beat a cycle while lane 0 is held | same (`held`) |
| Utilization, lanes and spine | 54% | lane 54.0%, spine 53.5% (routed, cells over the core less SRAMs, lanes and keep-outs) | `make targets` in M4 |
| Die area | goal <= 72,500 um2 | 72,173 um2 (268.65 um square) | T16, U7 |
| Channels between partitions | <= 12 um | 1.09 to 1.11 um lane to spine, 9.74 um between stacked lanes | `make targets` in M4 |
| SLVT share | <= 25% of cells | lane 4.4%, top 10.2% | same |
| Tap spread, insertion delay, skew, flat | 15 ps, 595 ps, 100 ps | 7.0 ps, 397.7 ps, 59.8 ps (SS) | F5 |
| Hold buffers | < 8% of cell area in a lane, < 10% at the top | lane 4.6%, top 4.2% | `make targets` in M4 |
| Static IR drop, each rail | 0.5% in a lane, 2.5% at the top | lane 0.31% on VDD and on VSS; top 1.71% on VDD, 1.55% on VSS | S10, U7 |
| Synthesized size | 43,500 (lane) and 162,000 (top) | lane 14,178, top 59,049 (buffers and ties aside, lanes as boxes; the recorded `synth_cells` of 14,182 and 60,232 count them too) | S10, U7 |
| Scan chains shift in the netlists | every chain | lane 3 of 3, top 16 of 16 | `make scan-lane scan-top` in M4 |
| Mutants caught | 85% of all, 70% in control | lane 90%, 90%; top 93.3% (28 of 30), 100% | lane: S13 (M6, 218e010); top: function checks of a local CI run of 6ecb1ec, after the handshake fix (U12 had 90%); 1.0 had top 86.7% (U7) |
| Coverage | 90% of lines and branches | lane 100%, 99.6%; top 99.6%, 99.1% | S10, U7 |

## Status

Release 1.0 (commit e9da252) is signed off: `make signoff` M4 gave
SIGNOFF PASS for `rlc_lane` (S10) and `rlc_array` (U7) with every project
check passing, and the release runs S11 and U8 passed.

Release 1.1 is in progress and not signed off. What has landed since 1.0:

- The backpressure miss of RTL 1bdcaba has its cause: the bench's checker
  dropped a legal reservation order. The checker is fixed, and
  `padding_order` aims at the case on the final RTL. A 64-seed sweep (W3)
  of the final bench passes all 768 runs.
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

Sign-off of release 1.1 so far (`runs/release_1_1.rst`):

- `make signoff` M6 ran from a clean worktree of 218e010. The lane's
  sign-off S13 gave SIGNOFF PASS (27 checks, the lock among them), and
  its release run S14 (commit ac2f590, which records S13) gave SIGNOFF
  PASS with 28 checks, the record among them.
- M6 did not rebuild release 1.0's top. `make signoff` never built the
  views of the lane as routed before its ECO, so the top's stages read
  the final lane's views, synthesis gave another netlist, and the top's
  sign-off U12 failed on setup (-41.7 ps, 118 endpoints on the loader's
  path). `make signoff` now builds those views, the top's synthesis stops
  without them, and the final DEF's rule makes the GDS follow it
  (812811c, e5bc986, b4f6dc8). Redone in the same worktree, the top's
  stages gave T16 and T18 to the checksum, and U13 (slack and electrical
  only) passed with +10.7 ps setup and +5.6 ps hold.

Open:

- Release 1.1 is not signed off. It needs `make signoff` from a clean
  checkout of the final commit, which now builds T19, and the release runs
  of both levels. The lane's layout and sign-off inputs have not changed
  since S13 and S14; the top has had only its slack, electrical, IR and
  equivalence checks on T19. The whole top sign-off U14 on T18 was stopped
  once the handshake fix superseded T18.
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
| 1.1 | not yet released | Loader fix and configuration handshake fix (top fix stage, T19) and PDU_COUNT crossing fix (lane ECO) on 1.0's layouts; new bench runs, SRAM models and survivor proofs | M6 at 218e010: S13 (lane) SIGNOFF PASS; U12 (top) failed on a flow fault, since fixed; not yet run on T19 | S14 (lane) at ac2f590, SIGNOFF PASS; top not run |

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

The figures of the targets table below the bench rows are release 1.0's,
except the mutant scores and where a row names a run of release 1.1.
The checked-out commit's layouts are R8 with the lane's ECO stage and T16
with the top's fix stage, which carries the loader and handshake fixes
(T19); their own figures are in `runs/lane_fix_eco.rst`,
`runs/top_fix_eco.rst` and `runs/cfg_fix_eco.rst`, and release 1.1's
sign-off runs so far in `runs/release_1_1.rst`. In release 1.0 the lane's layout is route R8 and
the top's is route T16, both on the RTL of 3c4b073. `make signoff` M4 (commit 6817cd1) rebuilt both with the same
DEF checksums as the earlier M2, and its sign-offs S10 and U7, target
measurements and flat timing F5 give the figures above. G5 is the worst
slack through each lane port group on F5's inputs. The bench figures are
from the 64-seed sweep W3 (commit b82299c, RTL 4923b93), run with
`scripts/bench_sweep.sh`. The picture is of T16. The runs
are listed in `runs/README.rst`, and M4 and the release runs are recorded
in `runs/release_signoff.rst`.
