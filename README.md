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

The routed top (T22, built by `make signoff` M9 at commit 0818f92): four lanes two by two around the
spine, the payload banks in two groups beside the descriptor strip, on a
268.65 um square die.

## Targets

Figures are from the runs and commits named (`runs/README.rst`). The
layout, timing and sign-off figures are release 1.3's, from `make signoff`
M9 at commit 0818f92 (lane S18, top U23, flat timing F10); the bench figures
are from the 64-seed sweep W10 of the release's bench and RTL. Every timing
figure rests on the SRAMs' typical-only views, so those paths are
estimates, as are the IR figures, which take the SRAMs' power from the
specification's estimates.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Top clock, routed, sign-off setup and hold, both modes, SS/TT/FF | 1.0 GHz, slack >= 0 | +33.7 ps setup (SS), +5.4 ps hold (FF) on T22; release 1.2 (T21) had +6.9 ps and +5.8 ps | U23 in M9, 0818f92; 1.2: U22 in M8, 9337f93 |
| Lane clock, routed, sign-off setup and hold, both modes, SS/TT/FF | 1.0 GHz, slack >= 0 | +61.0 ps setup (SS), +4.5 ps hold (FF) | S18 in M9, 0818f92 |
| Flat timing across both levels, extracted, func and shift | slack >= 0 | +46.3 ps setup (func, SS), +4.4 ps hold (FF, input `sdu_tdata[107]` into ingress); 1.2 had +11.7 and +5.0 ps | F10 in M9, 0818f92 (`runs/flat_timing.txt`) |
| Mixed-workload rate, eight slots | >= 0.9 beat a lane a cycle at every seed | 0.912 to 0.935 over seeds 1 to 64 (mean 0.926) | sweep W10, commit 9eed15e (RTL of 0818f92) |
| Ingress rate in the same windows | > 0 | 0.696 to 0.755 | same |
| Lone grant to first output beat | <= 20 cycles | 15 at every seed | same |
| 64-byte SDUs only (reported) | about 0.6 | 0.703 to 0.725 | same |
| Held lane: other ports and ingress go on | every window | passes at seeds 1 to 64; ingress 0.765 to 0.802 beat a cycle while lane 0 is held | same (`held`) |
| Utilization, lanes and spine | 54% | lane 54.0%, spine 52.8% (routed, cells over the core less SRAMs, lanes and keep-outs) | `make targets` in M9 |
| Die area | goal <= 72,500 um2 | 72,173 um2 (268.65 um square) | T22, U23 |
| Channels between partitions | <= 12 um | 1.09 to 1.11 um lane to spine, 9.74 um between stacked lanes | `make targets` in M9 |
| SLVT share | <= 25% of cells | lane 4.4%, top 10.2% | same |
| Tap spread, insertion delay, skew, flat | 15 ps, 595 ps, 100 ps | 10.6 ps, 400.7 ps, 60.7 ps (SS) | F10 |
| Hold buffers | < 8% of cell area in a lane, < 10% at the top | lane 4.6%, top 4.1% | `make targets` in M9 |
| Static IR drop, each rail | 0.5% in a lane, 2.5% at the top | lane 0.31% on VDD and on VSS; top 1.73% on VDD, 1.56% on VSS | S18, U23 |
| Synthesized size | 43,500 (lane) and 162,000 (top) | lane 14,222, top 59,424 (buffers and ties aside, lanes as boxes) | S18, U23 |
| Scan chains shift in the netlists | every chain | lane 3 of 3, top 16 of 16 | `make scan-lane scan-top` in M9 |
| Mutants caught | 85% of all, 70% in control | lane 90%, 90%; top 93.3% (28 of 30), 100% | S18, U23 |
| Coverage | 90% of lines and branches | lane 100%, 99.6%; top 99.7%, 99.3% | S18, U23 |

## Status

Release 1.3 (commit 1f38d50) is signed off.
M9, at commit 0818f92 in the project's build folder, found the lane's
layout up to date, laid the top out anew from the checked-out RTL (T22),
gave SIGNOFF PASS for `rlc_lane` (S18, 27 checks) and `rlc_array` (U23,
29 checks), and passed every project check (`runs/release_1_3.rst`). The
lane is release 1.1's (route R8 with its ECO stage). The top's ECO stage
`flow/rlc_array/11_fix.tcl`, which gave release 1.1's T19, is not built
by the flow; it runs at commit ea68d96.

What changed from 1.2 to 1.3:

- The ring side's copy of the `clk` side's busy state, which keeps STATUS
  busy after a ring reset until the `clk` side has finished its command,
  goes through the synchronizer wrapper (`u_cfg.u_busy_sync`, on the
  inverted level so that it resets to busy) in place of two flops written
  in `cfg`. Every synchronizer of both levels is an instance of a wrapper
  in `rtl/lib/`. No port behaviour changes: `ring_reset_command` passes,
  and fails on release 1.1's handshake (`tests/faults/races_ring_reset_busy`).
- The top is laid out again from the RTL (T22); the lane's layout is not
  touched. The spine keeps 86 flops out of its scan chains, as before.
- The interface note states the plan's rule for freeing payload blocks,
  and that a held lane keeps SDUs whose pieces it has already read.

Open:

- The sign-off's RTL check of the top leaves 6 of 39,633 compare points
  on T22 (`u_ingress.sdu_length[1]` to `[3]` and 3 more) to 20,000 random
  cycles; `make top-routed-equivalence` proves T22 equal to the RTL at
  every output and macro pin.
- The runs that catch top survivors 15 and 28 are not part of the bench, so the sign-off's mutant check still counts both as survivors (U23); the top 28 run sees its mutant only through an RTL assertion. The PDU_COUNT proofs leave out a sample of a changing copy.
- `conf_first_beat` has no random input, so every seed gives one run, and
  it checks an SDU's credit only through its grant's bytes. The
  fill-engine half of `ring_reset_command` catches the ring-reset fault
  only together with the fill-engine fault.
- The small-SDU rate (0.703 to 0.725) is below the mixed workload's.
- Nine gcell edges of the top's global route exceed their adjusted
  capacity by one track each; detailed routing closes with no violation.
- Every timing, power and IR figure that passes through an SRAM rests on
  its typical-only view and is an estimate.
- No separate release run (`--release`) was made for 1.3; its sign-offs are those of `make signoff` M9, run with `--record`.

## Releases

A release is named by its commit. A tag may point at it, but a clone of
`main` need not carry tags.

| Release | Commit | What changed | `make signoff` | Release runs |
|---|---|---|---|---|
| 1.0 | e9da252 | First release: both levels signed off; design, bench and sign-off inputs of 6817cd1 | M4 at 6817cd1: S10 (lane) and U7 (top), SIGNOFF PASS | S11 (lane) and U8 (top) at 3d3dbcd, SIGNOFF PASS |
| 1.1 | ea68d96 | Loader fix and configuration handshake fix (top fix stage, T19) and PDU_COUNT crossing fix (lane ECO) on 1.0's layouts; new bench runs, SRAM models and survivor proofs; design, bench and sign-off inputs of e4f95e4 (`runs/release_1_1.rst`) | M7 at e4f95e4: S15 (lane) and U17 (top), SIGNOFF PASS | U18 (top) and S16 (lane) at d96cab3, SIGNOFF PASS |
| 1.2 | 55739d7 | Three spine faults mended, the top laid out anew from the RTL (T21), the lane signed off on the top's bench entries; design, bench and sign-off inputs of 9337f93 (`runs/release_1_2.rst`) | M8 at 3fc5b75 (lane S17) and 9337f93 (top U22), SIGNOFF PASS | not run |
| 1.3 | 1f38d50 | The busy copy's synchronizer behind its wrapper, the top laid out anew from the RTL (T22), the interface note's freeing rule; design, bench and sign-off inputs of 0818f92 (`runs/release_1_3.rst`) | M9 at 0818f92: S18 (lane) and U23 (top), SIGNOFF PASS | not run |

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
reset check, the check that both levels' sign-offs run the same bench
entries (and its bad input), and ends with a line of passed and failed
steps.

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

The checked-out commit's layouts are release 1.0's route R8 of the lane
with its ECO stage (the PDU_COUNT fix, `runs/lane_fix_eco.rst`) and route
T22 of the top, laid out from the checked-out RTL
(`runs/release_1_3.rst`). `make signoff` M9 (commit 0818f92, in the
project's build folder) built T22, found the lane up to date, and its
sign-offs S18 and U23, target measurements and flat timing F10 give the
layout, timing and sign-off figures above. The bench figures are from the
64-seed sweep W10 (commit 9eed15e, the release's bench and RTL), run with
`scripts/bench_sweep.sh`. The picture is of T22. Release 1.0's figures
(M4, S10, U7, F5) are in `runs/release_signoff.rst`, release 1.1's in
`runs/release_1_1.rst`, release 1.2's in `runs/release_1_2.rst`, release
1.3's in `runs/release_1_3.rst`, and every run is listed in
`runs/README.rst`.
