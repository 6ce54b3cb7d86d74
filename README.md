# abaft-TRG: runt and metastable-level trigger

abaft-TRG is the runt and metastable-level trigger of an eight-channel
serial-data oscilloscope ASIC, in ASAP7 at 1.0 GHz. Each of eight hardened
`channel_tile` instances classifies ten 12-bit samples per cycle against low,
mid and high thresholds with hysteresis, which two flip-flop histograms set from
the signal's top and base levels. The tiles mark full swings, runts and dwells
at the metastable level and test them against width and run-length limits in
unit intervals. `trigger_top` aligns the eight channels' events, applies the
cross-channel logic and holdoff, and sends a 64-bit trigger record (channel,
lane, type, timestamp) 11 cycles after the triggering sample.

![Routed channel tile](runs/channel_tile_route.png)

## Release 1.0.1

Release 1.0.1 is commit 7cf111f. One uninterrupted `nice make -j2 signoff
THREADS=10` in a fresh clone of it with an empty `build/` built both levels
from synthesis to GDS with their ECO stages and ended by itself with status
0 (runs 115 to 120, record *early timing models, port buffers and release
1.0.1*, `runs/release_pass.rst`). Both levels ended in SIGNOFF PASS,
`check-final` and every own check passed, `signoff run --release` passed at
both levels on the same databases, and `make handoff handoff-cases` built and
checked the views. Every figure below is from that build unless it names
another run.

| Level | Sign-off (7cf111f) | Release run (7cf111f) |
|---|---|---|
| `channel_tile` | SIGNOFF PASS (run 116, 27 checks) | SIGNOFF PASS (run 117, 28 checks) |
| `trigger_top` | SIGNOFF PASS (run 119, 29 checks) | SIGNOFF PASS (run 120, 30 checks) |

The RTL is that of release 1.0 (commit 3178883). Since 1.0 the flow has
changed in these commits:

| Commit | Change |
|---|---|
| 469ee95 | setup repair at the top against tightened input budgets on the inputs that reach tile registers; the top's ECO hold margin from 5 to 20 ps |
| 43eec4a | the ECO stage routes the nets of changed cells' row neighbours again, and runs again on a pin without access point |
| a2bc42e, df959d3 | M5 power straps beside each tile's centre pin group in the top's grid; an ECO slew margin that was tried and taken back |
| 83e53a1, 815dec7 | a sort in the synthesis script, so that builds of the same files repeat |
| 20b32a5, 2322462 | early timing models of both levels, read by the top's flow; every input port buffered after the chains are stitched; the top's IR analysis takes the tile's power from the tile's own run |
| 7cf111f | the timing model check probes loads up to the kit's capacitance limit |

Later commits add records, documents and two analysis scripts (`make
top-hold-models`, `scripts/sample_net_layers.py`), and change no design
or flow file.

**Timing models with early arrivals.** Each level's hand-off now has a
late and an early Liberty model at SS, TT and FF. OpenSTA keeps one
clock-to-output arc of a kind for each pin, so the early model is a library
of its own, read with `read_liberty -min` beside the late one with `-max`
(integration notes, section 8). The model check judges both against the
extracted netlist at every port and corner, and fails a late-only model.

**Builds repeat.** Synthesis gives one netlist for the same files (`make
synth-repeat`, which CI runs), and a second build of both levels of
815dec7 at the same thread count gave the same databases (runs 108 to 113,
record *repeatable synthesis and make signoff from a clean clone*).

The whole-die IR maps per rail at 1.25 times the workload
(`runs/ir_die_VDD.svg`, `runs/ir_die_VSS.svg`), the per-level IR pictures
and the layout pictures in `runs/` are from this build, and
`runs/signoff.csv` holds its recorded figures (runs 116 and 119).

## Since release 1.0.1: the tile's hold repair

The flow after release 1.0.1 recovers the tile's hold repair. Release
1.0.1's tile took 4,479 hold buffers (8.8% of its routed cells, 0.462 mW of
its 9.136 mW). Measured by class on that build (`make hold-classes`), 77% of
them delayed scan chain links and 19% the inputs. The links inside one
clock gate's branch read +10 to +20 ps unbuffered and were padded only for
the 20 ps margin. The links across branches lose hold to the derate on the
two trunks, which meet only at the clock pin. The flow now:

- repairs the tile's hold with a margin per stage, 11.5 ps at the clock
  tree stage and 13.5 ps at global route: 5 ps for sign-off plus the most
  that the stage's estimate lost against sign-off's extraction over four
  builds (`make hold-correlation`, specification section 9.3);
- lets hold repair alone use the kit's delay cells HB2xp67 to HB4xp67;
- keeps each clock gate's flops together in the scan chains;
- mends the top's setup to 20 ps at its ECO stage, since sign-off times the
  output budgets from another reference register than the flow.

On the pass of 6a55552 (runs 130 to 134, record *the tile's hold repair
recovered*, `runs/hold_recovery.rst`) the tile took 791 hold cells (785
HB4xp67), 17.7% of 1.0.1's count, and 47,310 routed cells. Its sign-off and
release runs passed (runs 131 and 132): setup +46.3 ps at SS, hold +10.3 ps
at FF in both modes, power 8.789 mW (hold cells 0.089 mW), IR drop 0.364%
(VDD) and 0.387% (VSS). The top's sign-off of that pass failed on
`scan_out[7]` at -2.4 ps of setup at SS (run 134), which the ECO setup
margin of commit 2090b0d mends (runs 135 and 136: output setup +17.4 ps,
hold +18.8 ps at FF). `check-final` and the own checks passed on that
clone: flat timing +35.34 ps of setup at SS and +9.31 ps of hold at FF
(+15.45 ps in 1.0.1), IR map sums VDD 2.596% and VSS 2.204% at 1.25 times
the workload. Release 1.1 is not
named yet: it needs one uninterrupted pass of the final commit, its release
runs and hand-off, and the documents on that build. The figures in the
other sections below are release 1.0.1's.

## Targets

The table gives every target of the specification against the figure of
release 1.0.1 (runs 115 to 120).

| Target | Limit | Measured (run) | Status |
|---|---|---|---|
| Sample clock at SS, 0.63 V, 100 C, mode `func` | 1.0 GHz, 30 ps setup uncertainty, 5% OCV | setup slack: tile +40.0 ps (run 116), top +38.0 ps on `scan_out[7]`, +99.4 ps on register paths (run 119); flat timing +40.45 ps | met |
| Register clock and scan shift | 100 MHz each | setup slack in mode `shift` at SS: tile +5,683.9 ps, top +589.8 ps (runs 116 and 119), flat timing +589.78 ps | met |
| Hold at SS, TT and FF, both modes | 8 ps uncertainty | tile +39.2 / +25.9 / +16.8 ps (run 116), top +39.9 / +27.5 / +19.8 ps (run 119); flat timing +15.45 ps at FF | met |
| Top port budgets | samples 400 ps in, record 500 ps out, register port 4.5 ns | setup slack at SS with these budgets: samples +254.5 ps to the tile pins, record +249.0 ps, register port +4,991.7 ps in and +4,949.8 ps out; hold at FF +21.1, +39.3, +19.8 and +88.1 ps (run 119) | met |
| Throughput | 10 samples per cycle per channel, no stall | `bench_channel_samples_per_cycle` 10 at both levels | met |
| Trigger latency | fixed, at most 12 cycles | `bench_trigger_latency_cycles` 11 for every record | met |
| SLVT share | at most 28% per level | tile 0.6%, top 0.3% (`make check-final` after run 119) | met |
| Tile outline | 1.5:1 at 54% starting utilization, M1 to M6 | die 124.848 x 83.700 um (10,450 um², goal 10,600), 54.0% at the floorplan | met |
| Tile pins | one long edge, lane-major | all 256 pins on the south edge on M5, lane-major, 0 out of place (`make check-final`) | met |
| Top floorplan | two rows of four facing the spine, lower row mirrored | tiles 0 to 3 in R0, 4 to 7 in MX, columns aligned, spine 23.76 um (`make check-final`) | met |
| Top outline | goal 107,800 um² | die 532.062 x 199.800 um (106,306 um²) | met |
| Channels between tiles | at most 10 um | 7.97 to 8.02 um (`make check-final`) | met |
| Routing layers | top signals to M7, M8 and M9 power only | no net above M7, no supply above M9, no router violation (run 119) | met |
| Supply feed | VDD and VSS bumps at 50 um pitch only | sign-off's IR analysis fed only at the bump sites, four M8 and M9 straps under each 16 um pad (`signoff/trigger_top.power.toml`) | met |
| IR drop at 1.25 times the workload | 3% per rail, shared 0.75% tile and 2.25% top | worst point of the combined die map VDD 1.533% (the top, east end) and VSS 1.827% (`u_tile6`); sum of the two levels' worst drops, a bound, VDD 2.042% (tile 0.509% + top 1.533%) and VSS 1.827% (0.454% + 1.372%) (`make ir-maps` after runs 116 and 119); at the workload the top reads VDD 1.227% and VSS 1.098% against its 1.8% (run 119) | met |
| Cells | tile 25,000, top 13,000 (estimates) | tile 46,228 synthesized, 50,991 routed (run 115); top 6,129 synthesized, 9,010 routed (run 118) | planned sizes corrected (specification, section 9.1) |
| Full scan and clock gating | every flop on a chain | tile 3,488 flops in 4 chains of 872; top 956 in chains of 869 and 87, and 8 chains of 3,488 through the tiles; `make scan-shift` shifts every chain of both final netlists without a miscompare (13,952 shifts at the top) | met |
| Mutants | 85% of 30, 70% of 20 | tile 30 of 30 and 20 of 20; top 29 of 30 and 19 of 20 | met |
| Coverage | 90% lines and branches | tile 100% and 99.27%, top 100% and 100% | met |

## Closed and open

Closed in this release:

- Both levels' timing models carry early and late clock-to-output arrivals
  at SS, TT and FF, and the model check judges both. The early models are
  within 0.64 ps (tile) and 0.71 ps (top) of the extracted netlists at
  every corner and every load up to the kit's 23.04 fF limit, and the
  largest late minus early delay is 17.97 ps in the tile and 248.66 ps at
  the top, both at SS (`make handoff` on runs 115 and 118). The top's flow
  reads the tile's early models, so its hold repair sees the tiles'
  earliest outputs.
- Every input port but the clocks drives one buffer at both levels, the
  stitched scan inputs (`scan_in[9]` at the top, the tile's four) and both
  scan enables among them (`scripts/check_port_buffers.py` in `make
  check-floorplan` and `make check-final`, which passed on runs 115 and
  118).
- The top's IR analysis carries each tile at the power of the tile's own
  sign-off run of the same build (9.136 mW, run 116).
- The hand-off documents, the specification's figures, `runs/signoff.csv`,
  the IR maps and the pictures are those of one uninterrupted build.
- Earlier releases' items stay closed: the level tracker's lock state
  machine, tile-local unit reset registers, repeatable synthesis, the top's
  M5 straps beside the centre pin groups, the ECO stage's routing and
  electrical repair, and the view checks.

Open (each also in `signoff/pending` where it is a check or a known
weakness):

- The tile's hold recovery is built and signed off at both levels (runs 131
  and 136), but not yet as a release: one uninterrupted `make signoff` of
  the final commit, the top's release run, the hand-off, the IR maps, the
  pictures, `runs/signoff.csv` and the documents' figures are still to be
  done on one build. On that build the top's VDD drop was 1.713% of its
  1.8% at the east end (1.227% in release 1.0.1), not yet studied.

- The top's sign-off reads the tile's late models only: signoff reads each
  macro's Liberty with a plain `read_liberty`, one file per corner, so it
  times the tiles' outputs at their late arrival for hold too (a `tool:` row
  in `signoff/pending`). The flow's own analysis with the early models
  and flat timing stand in: `make top-hold-models` reads +20.03 ps of hold
  at FF with either model, where the build of 815dec7 read +17.76 ps with
  the early models against +20.07 ps with the late ones.
- The late arcs, from `write_timing_model`, leave out the resistance of the
  wire to each output port: the tile's late model holds the 2 ps tolerance
  up to 17 fF and the top's at its 5 fF SDC load (1.98 ps at 20 fF on the
  tile, up to 2.41 ps at 10 fF on the top's `scan_out[5]`).
- The sample buses' lanes 0 and 9 of every tile column (191 of the 960
  nets) run mainly on M3 or M5 where the plan has M7, and take up to
  123.4 ps from the top's port to the tile pin, against the 100 ps that the
  tile's 500 ps input budget leaves the top (specification, section 9.4).
  The tile's sample paths meet that budget with +260.5 ps at SS (run 116),
  and flat timing sees the real wires.
- Thin margins at the top (run 119): worst slew 308.3 ps of 320 ps at SS on
  a placement buffer, and the output path `u_tile7` to `scan_out[7]` at
  +38.0 ps of setup at SS. Neither was chased in this release.
- The ECO stage's handling of `DRT-1231` (a pin without access point on an
  unchanged cell) has no traced cause; none of the last five passes met
  it.
- The tile's clock tree stage database differed between two builds of
  815dec7 in one hold buffer's orientation, which the next stage's
  legalisation set alike; cause not traced. Thread counts other than 10
  were not compared after placement.
- After a step of the levels, runts are still marked until lock is lost
  (11 in the model with PRBS7 and 8 codes of noise, against 466 before the
  lock state machine); the model test stays in as a strict expected
  failure.
- On an idle line one histogram goes quiet and events are held off, so rare
  pulses on an idle line are caught in manual mode only.
- Two of the top's mutants survive: one on the timestamp bit
  `trig_record[37]`, which a bench needs 2^37 cycles to reach, and one that
  holds the bridge's write enable at 1, which reasoning shows equivalent
  (the enable is read only with a request and is loaded at the same edge).
  The tile's two saturation branches of the silence counters are not
  covered.

## Documents

| Document | Contents |
|---|---|
| `doc/specification.rst` | the specification and plan: units, pipeline, reset, floorplan, clocking, size |
| `doc/interface.rst` | ports, registers and the outcome where requests meet |
| `doc/design_review.rst` | review findings and the test or run covering each |
| `doc/integration.rst` | integration notes: placement, pins, power and bumps, clocks, resets, registers, scan, views |
| `runs/` | the table of runs and a record of each run that decided something |

## Building and testing

The project needs the installed tools of its machine: Yosys (with `read_slang`),
OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout with its Python
module, Python 3 with pytest, and the sign-off command `signoff`, which is the
project's sign-off. Only a run of `signoff` that ends in SIGNOFF PASS counts as
signed off.

The test command is

    make test

which runs the reference model's tests, `signoff run --only
lock,design,bench,mutants,coverage` at both levels and the four-state reset
simulation of both levels. `.ci/run` runs it side by side with the tile
flow through global placement, the floorplan check of both placed levels
(the top on the placed tile's views) and `signoff run --early` at both
levels, and `make synth-repeat`.

| Target | Result |
|---|---|
| `make synth-tile`, `make place-tile`, `make route-tile` | tile netlist, placed and routed databases under `build/channel_tile/` |
| `make final-tile` | tile after the ECO stage, fill and extraction, and its GDS |
| `make views-tile` | tile abstract and late and early timing models from the routed tile, one corner per session, with its clock reports |
| `make synth-top`, `make place-top`, `make route-top`, `make final-top` | the same for the top, on the tile's views, with the tile's GDS merged |
| `make handoff` | GDS, LEF, late and early Liberty (SS, TT, FF), netlist, SPEF, SDC per mode and scan chain listing of both levels, in `build/handoff/` once the view checks pass |
| `make handoff-cases` | the view checks on a mixed-corner model, a late-only model and a swapped-pin abstract, which must fail |
| `make scan-chains` | the chain listing of both final netlists (chain, position from scan-out, instance, cell) |
| `make signoff` | every stage of both levels, `signoff run` at both levels, the final floorplan check and the project's own checks |
| `make synth-repeat` | each level synthesised a second time into `build/<level>/repeat/` and compared byte for byte with its netlist |
| `make check-floorplan`, `make check-final` | floorplan, pin, channel, scan, SLVT and input port buffer targets of the placed or final databases; the first also shows the port buffer check failing on the globally placed tile |
| `make scan-shift` | the scan shift simulation through every chain of both final netlists, and the tile's planted scan fault, which must be reported at its chain, position and instance |
| `make four-state-final` | the four-state reset simulation on both final netlists |
| `make flat-timing`, `make clock-skew` | flat timing of the top with every tile, and clock arrival at the port registers, from the whole sign-off runs |
| `make top-hold-models` | the routed top's worst hold at SS and FF with the tile's late models alone and with its early models |
| `make sample-net-layers` | routed layers of the 960 sample nets and their delay to the tile pins at SS |
| `make hold-classes LEVEL=<level>` | cells added at each stage by class, hold endpoints before the clock tree stage's repair with their clock branches and worst paths, and hold cells by the endpoints they delay, in `build/checks/hold/<level>/` |
| `make power-groups` | both levels' sign-off power by group (clock network, registers, combinational, hold cells) |
| `make hold-correlation LEVEL=<level>` | each endpoint's FF hold under the placement and global-route estimates against sign-off's SPEF, on a build whose ECO stage changed nothing |
| `make ir-maps` | IR maps per rail at 1.25 times the workload power, from the whole sign-off runs |
| `make power-sources` | the top's bump feed points for sign-off, `signoff/trigger_top.power.toml` |
| `make early` | `signoff run --early` at both levels |
| `make pictures` | the layout pictures in `runs/` |

Each stage saves its database and reruns only when the content of its inputs
changes. The flow's stages are `flow/*.tcl` with each level's settings in
`flow/<level>/` (setup, floorplan, power grid, clock, port buffer and ECO
files).
`make THREADS=8` sets the thread count. Synthesis gives one netlist for
the same files, and a build of the tile repeated a former one at the same
count, and so did a build of the top (record *repeatable synthesis and
make signoff from a clean clone*);
other counts were not compared past placement. The placed tile's views (`TILE_VIEWS=build/channel_tile/views_placed`) let the
top's flow run before the tile is routed; CI uses them.
