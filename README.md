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

## Status

The design is not signed off. The latest build, of commit a5dd1c8 (runs
137 to 149, record *two RTL faults, the power window and a new layout*,
`runs/reset_limits_pass.rst`), ends in SIGNOFF OPEN at both levels: every
check passes except each level's die area goal, which the mended limit
converter outgrows, and the top's check of levels, which follows the
tile's verdict. Both goals stand in `signoff/pending`. No release run was
made, since a release run allows nothing open, and `make handoff` was not
run on this build. The last signed-off release is 1.0.1 (commit 7cf111f),
whose RTL holds the two faults mended below. Every figure in this README
is from the build of a5dd1c8 unless it names another run.

| Level | Sign-off of the build of a5dd1c8 |
|---|---|
| `channel_tile` | SIGNOFF OPEN (run 142): 26 checks pass, open on the die area goal (11,192 um² against 10,600) |
| `trigger_top` | SIGNOFF OPEN (run 149): 27 checks pass, open on the die area goal (113,110 um² against 107,800) and on the tile's verdict (levels) |

The build was made by `nice make -j2 signoff THREADS=10` in a fresh clone
of ed0588c with an empty `build/`. It stopped five times and was continued
in the same clone after each fix, where the stage stamps kept every
unchanged database: at the tile's die area goal (listed as pending,
ea73eb4), at the top's global route (5b11116), at the check of the top's
bump feed points against its new die (adf1e2c), and twice at the top's VSS
drop (48149bb and b7f2091, then a5dd1c8). The tile's stages ran once, at
ed0588c, whose tile inputs a5dd1c8 leaves unchanged. A single
uninterrupted pass of a5dd1c8 was not made.

### Changes since release 1.0.1

| Commit | Change |
|---|---|
| 3d4e161, 6a55552 | the tile's hold repair: a margin per stage (11.5 ps at the clock tree stage, 13.5 ps at global route), the kit's delay cells HB2xp67 to HB4xp67 for hold repair alone, scan chains that keep each clock gate's flops together |
| 2090b0d | the top's ECO stage mends setup to 20 ps |
| bab7dc0 | S4 held clear while either `clk` reset is low, and S1 reset one cycle longer, so no record from before a one-cycle reset leaves after it |
| b968a71 | the limit converter: a three-stage delay line and the four limits converted side by side, so an apply one to three cycles after another keeps its limits |
| ed0588c | power and IR drop of both levels over the workload's steady traffic; the held read data's crossing entry names the clock-ratio bound |
| e2216f7 | documents: clock-ratio bounds, minimum reset length, tracker, holdoff and reset timing |
| 5b11116 | the top's tiles lifted by whole rows so that each pin row's global-routing cell reaches into the spine |
| 48149bb, b7f2091 | the top's bump lattice centred on the die, 44 bumps of each rail |
| a5dd1c8 | an M5 and M7 strap pair at each end of the top's spine |

**Two RTL faults.** With `rst_n` sampled low at one edge alone, the
record registers (S4) were cleared a cycle ahead of S3 and sent a record
from before the reset in cycle a + 4, and `TRIGGER_COUNT` then read 1. At
the tile's own port, an apply one to three cycles after another cut the
first one's conversion of the unit-interval limits, so the events between
were tested against the limits from before both. Each fault has a bench
case that failed on release 1.0.1's RTL and passes now (`top:rst`,
`tile:qualify`; design review, section 5). The converter now takes 4,687
cells (524.1 um²) against 1,590 (176.5 um²), the tile 49,652 cells at
synthesis against 46,228, and at 54% starting utilization the tile's die
is 128.736 by 86.940 um, over its goal.

**Power over the steady traffic.** Both levels' power, and the IR drop from
it, are now taken over the workload run's steady traffic (a window printed
by each workload run). On the routed tile the window reads 9.021 mW and
0.445% against 8.876 mW and 0.435% over the whole run (runs 140 and 141).

**Hold repair.** The tile takes 260 hold cells (2 at the clock tree stage,
258 at global route) against 4,479 in release 1.0.1 (record *the tile's
hold repair recovered*, `runs/hold_recovery.rst`). The global route stage's
hold repair put a 103 ps delay cell on a gate shared with the tracker's
setup paths and left -76.3 ps of setup, which the ECO stage's flavour swaps
mended (99 cells to SLVT, +17.0 ps). With `-setup_margin 20` the same repair
keeps +13.8 ps (run 138); that setting is not in the flow yet.

## Release 1.0.1

Release 1.0.1 is commit 7cf111f. One uninterrupted `make signoff` in a
fresh clone built both levels, both ended in SIGNOFF PASS (runs 116 and
119), the release runs passed (runs 117 and 120), and `make handoff
handoff-cases` built and checked the views (record *early timing models,
port buffers and release 1.0.1*, `runs/release_pass.rst`). The hand-off
view figures that the documents quote (timing model tolerances, late and
early arcs) are from that build.

## Targets

The table gives every target of the specification against the figure of
the build of a5dd1c8 (runs 137 to 149).

| Target | Limit | Measured (run) | Status |
|---|---|---|---|
| Sample clock at SS, 0.63 V, 100 C, mode `func` | 1.0 GHz, 30 ps setup uncertainty, 5% OCV | setup slack: tile +17.0 ps (run 142), top +43.0 ps on register paths and +27.7 ps on `scan_out[7]` (run 149); flat timing +18.23 ps | met |
| Register clock and scan shift | 100 MHz each | setup slack in mode `shift` at SS: tile +5,636.7 ps, top +576.9 ps (runs 142 and 149) | met |
| Hold at SS, TT and FF, both modes | 8 ps uncertainty | tile +31.9 / +17.4 / +7.6 ps (run 142), top +48.0 / +29.9 / +19.9 ps (run 149); flat timing +4.77 ps at FF in `func` and +3.35 ps in `shift` | met |
| Top port budgets | samples 400 ps in, record 500 ps out, register port 4.5 ns | met in run 149's slack check in both modes at every corner; worst output setup +27.7 ps (`scan_out[7]`), worst output hold +34.4 ps at FF (`trig_record[24]`) | met |
| Throughput | 10 samples per cycle per channel, no stall | `bench_channel_samples_per_cycle` 10 at both levels | met |
| Trigger latency | fixed, at most 12 cycles | `bench_trigger_latency_cycles` 11 for every record | met |
| SLVT share | at most 28% per level | tile 1.0%, top 0.1% (flow, runs 137 and 148) | met |
| Tile outline | 1.5:1 at 54% starting utilization, M1 to M6 | die 128.736 x 86.940 um (1.48:1), 54.0% at the floorplan; 11,192 um² against the goal of 10,600 | outline met, area goal missed (pending) |
| Tile pins | one long edge, lane-major | all 256 pins on the south edge on M5, lane-major (`make check-final` after run 149) | met |
| Top floorplan | two rows of four facing the spine, lower row mirrored | tiles 0 to 3 in R0, 4 to 7 in MX, spine 23.76 um, lifted one row for the pin rows' routing cells (`make check-final` after run 149) | met |
| Top outline | goal 107,800 um² | die 547.614 x 206.550 um (113,110 um²) | missed (pending) |
| Channels between tiles | at most 10 um | 7.992 um (run 148) | met |
| Routing layers | top signals to M7, M8 and M9 power only | no net above M7, no supply above M9, no router violation (run 149) | met |
| Supply feed | VDD and VSS bumps at 50 um pitch only | 44 bumps of each rail on a centred lattice, sign-off's IR analysis fed only at the 1,056 points under them (`signoff/trigger_top.power.toml`) | met |
| IR drop at 1.25 times the workload | 3% per rail, shared 0.75% tile and 2.25% top | at the workload's steady traffic: tile VDD 0.38% and VSS 0.445% against 0.6% (run 142), top VDD 0.762% and VSS 0.871% against 1.8% (run 149); at 1.25 times, the sum of the two levels VDD 1.423% (tile 0.471% + top 0.952%) and VSS 1.645% (0.556% + 1.089%), whole-die map worst VDD 1.423% in `u_tile2` and VSS 1.645% in `u_tile5` (`make ir-maps` after runs 142 and 149) | met |
| Cells | tile 25,000, top 13,000 (estimates) | tile 49,652 synthesized, 50,511 routed (run 137); top 6,093 synthesized, 9,616 routed (run 148) | planned sizes corrected (specification, section 9.1) |
| Full scan and clock gating | every flop on a chain | tile 3,682 flops in chains of 920 and 921; top's chains 8 and 9 of 869 and 87, and 8 chains of 3,682 through the tiles; `make scan-shift` shifted every chain of both final netlists without a miscompare (14,728 shifts at the top) and found the tile's planted fault at chain 2, position 381 | met |
| Mutants | 85% of 30, 70% of 20 | tile 30 of 30 and 20 of 20 (run 142); top 29 of 30 and 19 of 20 (run 149) | met |
| Coverage | 90% lines and branches | tile 100% and 99.24%, top 100% and 100% | met |

## Closed and open

Closed in the build of a5dd1c8:

- A record from before a `clk` reset sampled low at one edge no longer
  leaves after it, and `TRIGGER_COUNT` reads 0 after such a reset
  (`top:rst`). S1 is reset one cycle longer, like the register bus.
- Every apply's unit-interval limits come into use at cycle m + 7 however
  closely applies follow (`tile:qualify`, applies 1 to 4 cycles apart).
- Power and IR drop of both levels are taken over the workload's steady
  traffic, with the window and its reason in each level's configuration.
- The held read data's crossing entry states that it holds while `clk`
  runs at most thirty times as fast as `reg_clk`, and the documents give
  the clock-ratio bounds (five to thirty), the minimum reset length (two
  periods of each clock) and the tracker, holdoff and reset timing that
  readers had to guess.
- The top's bump lattice is centred on the die with 44 bumps of each rail,
  and its spine has strap pairs at both ends.
- The tile's hold repair takes 260 cells against 4,479 in release 1.0.1.
- Earlier releases' items stay closed: early and late timing models, one
  buffer at every input port, the tile's power in the top's IR analysis,
  the level tracker's lock state machine, tile-local unit reset registers,
  repeatable synthesis, the ECO stage's routing and electrical repair, and
  the view checks.

Open (each also in `signoff/pending` where it is a check or a known
weakness):

- Die area goals: the tile's die is 11,192 um² against its goal of 10,600,
  and the top's 113,110 um² against 107,800. The goals were set at 54% of
  the netlist frozen before the limit converter was mended. The converter
  that serves every apply spacing takes 524.1 um² against 176.5. The
  throughput needed, four conversions in two cycles (a write of
  `UNIT_INTERVAL` and an apply, repeated), rules out a single multiplier,
  and a converter with two datapaths, about 270 um² by the same figures,
  would still exceed the tile's goal; it was not written. Both levels
  therefore end in SIGNOFF OPEN and no release was made.
- Not one uninterrupted `make signoff` of a5dd1c8: the build continued in
  its clone after each of five stops (section Status), and `make handoff
  handoff-cases`, `make top-hold-models` and `make sample-net-layers` were
  not run on it.
- The tile's global route stage lost 97 ps of setup to one hold cell on a
  shared gate (run 137), which the ECO stage's flavour swaps recovered.
  Hold repair with a setup margin kept setup at that stage in a trial (run
  138) and is not in the flow.
- The S1 reset change has no case at the ports, since S3 drops those events
  with `CONTROL.arm` cleared either way.
- The top's sign-off reads the tile's late models only: signoff reads each
  macro's Liberty with a plain `read_liberty`, one file per corner, so it
  times the tiles' outputs at their late arrival for hold too (a `tool:`
  row in `signoff/pending`). The flow's own analysis with the early models
  and flat timing stand in.
- The late arcs, from `write_timing_model`, leave out the resistance of the
  wire to each output port (release 1.0.1's views: 1.98 ps at 20 fF on the
  tile, up to 2.41 ps at 10 fF on the top's `scan_out[5]`).
- The sample buses' lanes 0 and 9 of every tile column ran mainly on M3 or
  M5 where the plan has M7 in release 1.0.1 (`make sample-net-layers` was
  not run on this build).
- The ECO stage's handling of `DRT-1231` has no traced cause.
- After a step of the levels, runts are still marked until lock is lost
  (11 in the model with PRBS7 and 8 codes of noise); the model test stays
  in as a strict expected failure.
- On an idle line one histogram goes quiet and events are held off, so rare
  pulses on an idle line are caught in manual mode only.
- One of the top's 30 drawn mutants and one of its 20 control mutants
  survive (run 149), and the tile's branch coverage is 99.24% (run 142).
- Flat timing reads +3.35 ps of hold at FF in mode `shift` and +4.77 ps in
  `func` (after run 149), at the output `trig_record[24]`, where the top's
  sign-off reads +34.4 ps. Flat timing refers the port budgets to another
  register's clock arrival (a tile's flop); the two were not compared
  further. The tile keeps +7.6 ps of hold at FF in its own sign-off
  against +16.8 ps in release 1.0.1.
- Thin margins at the top (run 149): worst slew 316.5 ps of 320 ps at SS
  on a placement buffer.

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
