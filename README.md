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

Figures are from the runs and commits named (`runs/README.rst`). Every
timing figure rests on the SRAMs' typical-only views, so those paths are
estimates, as are the IR figures, which take the SRAMs' power from the
specification's estimates.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Top clock, routed, sign-off setup and hold, both modes, SS/TT/FF | 1.0 GHz, slack >= 0 | +9.7 ps setup (SS), +5.6 ps hold (FF) | U7 in M4, 6817cd1 |
| Lane clock, routed, sign-off setup and hold, both modes, SS/TT/FF | 1.0 GHz, slack >= 0 | +61.0 ps setup (SS), +4.5 ps hold (FF) | S10 in M4, 6817cd1 |
| Flat timing across both levels, extracted, func and shift | slack >= 0 | +12.8 ps setup (func, SS), +3.6 ps hold (FF, input `sdu_tdata[106]` into the spine) | F5 in M4, 6817cd1 |
| Mixed-workload rate, eight slots | >= 0.9 beat a lane a cycle at every seed | 0.917 to 0.939 over seeds 1 to 16 (mean 0.927) | sweep W1 (script of c14c2ae), bench ef4eebb on RTL 3c4b073 |
| Ingress rate in the same windows | > 0 | 0.634 to 0.739 | same |
| Lone grant to first output beat | <= 20 cycles | 15 at every seed | same |
| 64-byte SDUs only (reported) | about 0.6 | 0.710 to 0.732 | same |
| Held lane: other ports and ingress go on | every window | passes at seeds 1 to 16; ingress 0.773 to 0.796 beat a cycle while lane 0 is held | same (`held`) |
| Utilization, lanes and spine | 54% | lane 54.0%, spine 53.5% (routed, cells over the core less SRAMs, lanes and keep-outs) | `make targets` in M4 |
| Die area | goal <= 72,500 um2 | 72,173 um2 (268.65 um square) | T16, U7 |
| Channels between partitions | <= 12 um | 1.09 to 1.11 um lane to spine, 9.74 um between stacked lanes | `make targets` in M4 |
| SLVT share | <= 25% of cells | lane 4.4%, top 10.2% | same |
| Tap spread, insertion delay, skew, flat | 15 ps, 595 ps, 100 ps | 7.0 ps, 397.7 ps, 59.8 ps (SS) | F5 |
| Hold buffers | < 8% of cell area in a lane, < 10% at the top | lane 4.6%, top 4.2% | `make targets` in M4 |
| Static IR drop, each rail | 0.5% in a lane, 2.5% at the top | lane 0.31% on VDD and on VSS; top 1.71% on VDD, 1.55% on VSS | S10, U7 |
| Synthesized size | 43,500 (lane) and 162,000 (top) | lane 14,178, top 59,049 (buffers and ties aside, lanes as boxes; the recorded `synth_cells` of 14,182 and 60,232 count them too) | S10, U7 |
| Scan chains shift in the netlists | every chain | lane 3 of 3, top 16 of 16 | `make scan-lane scan-top` in M4 |
| Mutants caught | 85% of all, 70% in control | lane 90%, 90%; top 86.7%, 100% | S10, U7 |
| Coverage | 90% of lines and branches | lane 100%, 99.6%; top 99.6%, 99.1% | S10, U7 |

## Status

Both levels are signed off. `make signoff` M4, from a clean worktree of
commit 6817cd1 with an empty build folder, rebuilt the lane and the top to
GDS and gave SIGNOFF PASS for `rlc_lane` (S10, 27 checks passed) and for
`rlc_array` (U7, 29 checks passed), and every project check passed: the
scan shift of every chain, the four-state reset check, the exception
coverage, the lane's equivalence proof, the hand-off views and their
checks, the protocol models, the target measurements, flat timing and the
flat clock figures (15 steps, none failed). The commits after 6817cd1
change documents and records, the script that writes the flat timing
excerpt (which now also prints each run's worst paths, and was run again
on F5's reports), the simulator's make rule and the new seed sweep script
(`scripts/bench_sweep.sh`). None of them changes a layout, a sign-off
input or a verdict.

Release 1.0 is commit e9da252 (see Releases). Its design, bench,
constraints, flow and sign-off configuration are those of 6817cd1, where M4
ran. The release runs, `signoff run --release` on each level at 3d3dbcd on
M4's layouts, gave SIGNOFF PASS for `rlc_lane` (S11, 28 checks) and for
`rlc_array` (U8, 30 checks), each with its figures compared with M4's
record and nothing open. `signoff/pending` is empty.

CI passed at 4ab3a94 (13 of 13, 11.6 minutes) and runs again on every
commit.

Closed in the last round:
- The flush deadlock of the pipeline model: a waiting flush parks with its
  flag; `make model` passes and its negative runs fail.
- Isolation of a held lane: a share per lane of the bearer table's places
  (plan, Lane share). The `held` and `flush_held` runs pass at seeds 1 to 16.
- Throughput with margin at every seed, over an eight-slot workload, with
  the grant latency cut from 17 to 15 cycles.
- The lane's equivalence proof decides in CI (8 s).
- Both levels at 54% within the die-area goal, the lane's shapes inside its
  outline with one abstract for router, sign-off and hand-off, one scan rule
  for synchronizers at both levels, and the top's reset exceptions narrowed
  from 5,180 endpoints to 9.
- The top's mutant score, from 25 of 30 in U6 to 26 of 30 in U7, by a
  bound on the lone grant's latency that the interface note states.

Open, none of them a sign-off item:
- Mutant survivors with written arguments but no test (verification note,
  Sign-off checks): lane 4, 22, 24, 96 and 100, top 14, 17 and 23, and
  top 28, whose argument is not a proof.
- Review cases with no run of their own (verification note, What is not
  checked), among them design review P1 (256 reservations of one bearer
  behind a held head) and the reservation order between two lanes under
  the share.
- The small-SDU rate (0.710 to 0.732) is below the mixed workload's, since
  the segmenter serves one piece a cycle for four lanes; the lane share
  costs up to 2.7% there (run record, Flush deadlock and the lane share).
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
bad input), the equivalence proof of the placed lane against the RTL (and
the same proof on a netlist with one cell changed), the early sign-off of
both levels, the target measurements on their bad inputs and the
four-state reset check, and ends with a line of passed and failed steps.

`make signoff` builds both levels from the checkout to GDS, runs the whole
sign-off of each with `--record`, then the project's own checks: the scan
shift of every chain (`make scan-lane scan-top`), the four-state reset
check, the exception coverage (`make exceptions`), the lane's equivalence
proof, the hand-off views and their checks (`make views-check`), the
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

The lane's layout is route R8 and the top's is route T16, both on the RTL
of 3c4b073. `make signoff` M4 (commit 6817cd1) rebuilt both with the same
DEF checksums as the earlier M2, and its sign-offs S10 and U7, target
measurements and flat timing F5 give the figures above. G5 is the worst
slack through each lane port group on F5's inputs. The bench figures are
from the seed sweep W1 of the final bench (ef4eebb) on RTL 3c4b073, run with
`scripts/bench_sweep.sh` of c14c2ae. The picture is of T16. The runs
are listed in `runs/README.rst`, and M4 and the release runs are recorded
in `runs/release_signoff.rst`.
