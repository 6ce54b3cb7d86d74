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

The design is signed off. Commit 1cb4619 was built by one uninterrupted
`make signoff THREADS=8` in a fresh clone with an empty `build/` (runs 150
to 153, record *the limit converter within the die area goals*,
`runs/converter_pass.rst`). Both levels ended in SIGNOFF PASS, the
project's own checks passed, and after the tile's bench gained a case for
large limits (a9ad7a7) the tile's sign-off was run again on the same layout
(run 154) and the release runs passed at both levels (runs 155 and 156).
`make handoff handoff-cases` built and checked the hand-off views of this
build. Every figure in this README is from this build unless it names
another run.

| Level | Sign-off of the build of 1cb4619 |
|---|---|
| `channel_tile` | SIGNOFF PASS (runs 151 and 154, and run 160 with the new bench), release run passed (run 155) |
| `trigger_top` | SIGNOFF PASS (run 153, and run 163 with the new bench), release run passed (run 156) |

Two commits that change no stage's input were pulled into the clone while
it ran: the removal of the die area goals from `signoff/pending` (4839cb5)
and the top's bump feed points for its new die (c430aef), written from the
top's floorplan database before its sign-off.

The benches gained cases for the margins' hysteresis and the limit of two
sortings in a row after this build (cf364d6 and 49bb865), which change no
stage's input. `make signoff-top THREADS=8` in a fresh clone of 0557323
rebuilt both levels with the same figures and ended in SIGNOFF PASS at
both (runs 159 to 163, record *bench cases for the margins' hysteresis and
the sortings*, `runs/bench_cases_pass.rst`), with the bench runs passing on
the RTL and on both netlists. The tile's bench, gate-level runs, mutants
and coverage were judged again on 49bb865 (run 161), and `make bins`
passed every tile bench run at `BINS` 24, 32 and 40. The project's own
checks, the release runs and `make handoff` were not run on this rebuild.

### Changes since release 1.0.1

| Commit | Change |
|---|---|
| 3d4e161, 6a55552 | the tile's hold repair: a margin per stage (11.5 ps at the clock tree stage, 13.5 ps at global route), the kit's delay cells HB2xp67 to HB4xp67 for hold repair alone, scan chains that keep each clock gate's flops together |
| 2090b0d | the top's ECO stage mends setup to 20 ps |
| bab7dc0 | S4 held clear while either `clk` reset is low, and S1 reset one cycle longer, so no record from before a one-cycle reset leaves after it |
| b968a71, 1cb4619 | the limit converter holds every apply's values, so an apply one to three cycles after another keeps its limits; since 1cb4619 it converts the width and then the run limits on two shared carry-save datapaths |
| ed0588c | power and IR drop of both levels over the workload's steady traffic; the held read data's crossing entry names the clock-ratio bound |
| e2216f7 | documents: clock-ratio bounds, minimum reset length, tracker, holdoff and reset timing |
| 5b11116 | the top's tiles lifted by whole rows so that each pin row's global-routing cell reaches into the spine |
| 48149bb, b7f2091 | the top's bump lattice centred on the die |
| a5dd1c8 | an M5 and M7 strap pair at each end of the top's spine |
| a9ad7a7 | the tile's bench tests converted limits of 1,005 to 4,087 samples at each bound and one and 512 samples either side |
| cf364d6, 49bb865 | the tile's bench tests each margin's hysteresis at its boundary and the limit of two sortings in a row, ended by a tick or a clear (`tile:track_lock`, `tile:track_start`); the top's bench tests the same limit at its ports (`top:track_sort`); `make test` runs every tile bench run at `BINS` 24, 32 and 40 |

**Two RTL faults.** With `rst_n` sampled low at one edge alone, the
record registers (S4) were cleared a cycle ahead of S3 and sent a record
from before the reset in cycle a + 4, and `TRIGGER_COUNT` then read 1. At
the tile's own port, an apply one to three cycles after another cut the
first one's conversion of the unit-interval limits, so the events between
were tested against the limits from before both. Each fault has a bench
case that failed on release 1.0.1's RTL and passes now (`top:rst`,
`tile:qualify`; design review, section 5).

**The limit converter within the die area goals.** The first mend of the
converter (b968a71) converted the four limits side by side on four
datapaths and took 524.1 um² at synthesis against 176.5, which put both dies
over their area goals (build of a5dd1c8, runs 137 to 149). Two applies with
different values are at least two cycles apart, since the register port
takes one request a cycle, so two datapaths serve every spacing. The
converter of 1cb4619 converts the width limits and then the run limits on
two carry-save datapaths and takes 1,611 cells and 187.9 um² in the tile's
synthesis. The tile synthesizes to 46,619 cells (49,652 before), and its
die of 124.848 by 84.240 um (10,517 um²) and the top's of 532.062 by
202.230 um (107,599 um²) meet their goals of 10,600 and 107,800 um².

**Power over the steady traffic.** Both levels' power, and the IR drop from
it, are taken over the workload run's steady traffic (a window printed by
each workload run). The tile takes 8.934 mW over the window and the top
75.33 mW with its tiles (runs 151 and 153).

**Hold repair.** The tile takes 843 hold cells (647 at the clock tree stage
and 196 at global route, 838 of them HB4xp67) against 4,479 in release 1.0.1
(record *the tile's hold repair recovered*, `runs/hold_recovery.rst`). Of
them 245 delay input ports, 305 scan links and 293 functional paths (`make
hold-classes` on run 150).

## Release 1.0.1

Release 1.0.1 is commit 7cf111f. One uninterrupted `make signoff` in a
fresh clone built both levels, both ended in SIGNOFF PASS (runs 116 and
119), the release runs passed (runs 117 and 120), and `make handoff
handoff-cases` built and checked the views (record *early timing models,
port buffers and release 1.0.1*, `runs/release_pass.rst`).

## Targets

The table gives every target of the specification against the figure of
the build of 1cb4619 (runs 150 to 156).

| Target | Limit | Measured (run) | Status |
|---|---|---|---|
| Sample clock at SS, 0.63 V, 100 C, mode `func` | 1.0 GHz, 30 ps setup uncertainty, 5% OCV | setup slack: tile +30.9 ps (run 151), top +105.0 ps on register paths and +76.4 ps on `scan_out[7]` (run 153); flat timing +31.77 ps (`make flat-timing` after run 153) | met |
| Register clock and scan shift | 100 MHz each | setup slack in mode `shift` at SS: tile +5,691.1 ps, top +578.8 ps (runs 151 and 153) | met |
| Hold at SS, TT and FF, both modes | 8 ps uncertainty | tile +27.0 / +16.8 / +9.2 ps (run 151), top +40.0 / +27.1 / +18.3 ps (run 153); flat timing +9.16 ps at FF in both modes, inside a tile | met |
| Top port budgets | samples 400 ps in, record 500 ps out, register port 4.5 ns | met in run 153's slack check in both modes at every corner; worst output setup +76.4 ps (`scan_out[7]`), worst output hold +36.4 ps at FF (`trig_record[26]`) | met |
| Throughput | 10 samples per cycle per channel, no stall | `bench_channel_samples_per_cycle` 10 at both levels | met |
| Trigger latency | fixed, at most 12 cycles | `bench_trigger_latency_cycles` 11 for every record | met |
| SLVT share | at most 28% per level | tile 0.8%, top 0.3% (`make check-final` after run 153) | met |
| Tile outline | 1.5:1 at 54% starting utilization, M1 to M6; die area goal 10,600 um² | die 124.848 x 84.240 um, core 1.495:1 at 54.0%; 10,517 um² | met |
| Tile pins | one long edge, lane-major | all 256 pins on the south edge on M5, lane-major (`make check-final` after run 153) | met |
| Top floorplan | two rows of four facing the spine, lower row mirrored | tiles 0 to 3 in R0, 4 to 7 in MX, spine 23.76 um (`make check-final` after run 153) | met |
| Top outline | goal 107,800 um² | die 532.062 x 202.230 um (107,599 um²) | met |
| Channels between tiles | at most 10 um | 7.97 to 8.02 um (`make check-final` after run 153) | met |
| Routing layers | top signals to M7, M8 and M9 power only | no net above M7, no supply above M9, no router violation (run 153) | met |
| Supply feed | VDD and VSS bumps at 50 um pitch only | 84 bumps on a centred lattice, sign-off's IR analysis fed only at the 1,008 points under them (`signoff/trigger_top.power.toml`) | met |
| IR drop at 1.25 times the workload | 3% per rail, shared 0.75% tile and 2.25% top | at the workload's steady traffic: tile VDD 0.355% and VSS 0.301% against 0.6% (run 151), top VDD 0.756% and VSS 0.868% against 1.8% (run 153); at 1.25 times, the sum of the two levels VDD 1.389% (tile 0.444% + top 0.946%) and VSS 1.461% (0.376% + 1.085%), whole-die map worst VDD 1.389% in `u_tile1` and VSS 1.461% in `u_tile4` (`make ir-maps` after runs 151 and 153) | met |
| Cells | tile 25,000, top 13,000 (estimates) | tile 46,619 synthesized, 47,698 routed (run 150); top 6,101 synthesized, 9,208 routed (run 152) | planned sizes corrected (specification, section 9.1) |
| Full scan and clock gating | every flop on a chain | tile 3,513 flops in chains of 878 and 879; top's chains 8 and 9 of 869 and 87, and 8 chains of 3,513 through the tiles; `make scan-shift` shifted every chain of both final netlists without a miscompare (14,052 shifts at the top) and found the tile's planted fault at chain 2, position 419 | met |
| Mutants | 85% of 30, 70% of 20 | tile 30 of 30 and 20 of 20 (runs 154, 160 and 161); top 29 of 30 and 19 of 20 (runs 153 and 163) | met |
| Coverage | 90% lines and branches | tile 100% and 99.25%, top 100% and 100% | met |

## Closed and open

Closed in the build of 1cb4619:

- Both die area goals are met (10,517 um² against 10,600 and 107,599 um²
  against 107,800), with a converter that keeps every apply's limits
  however closely applies follow (`tile:qualify`, applies 1 to 4 cycles
  apart).
- The tile's bench tests converted limits of 1,005 to 4,087 samples, one
  and 512 samples either side of each bound. The mutant that run 151 left
  alive in the converter's maximum is caught (run 154).
- The benches test the hysteresis of the low and high margins one below
  and at their boundary (`tile:track_lock`, at `BINS` 24, 32 and 40) and
  the limit of two sortings in a row with its end by a tick or a clear
  (`tile:track_start`, `top:track_sort`). A one-line fault in each, the
  sortings count incremented by 0 and the high hysteresis added to the
  high margin, fails these runs, and the RTL passes them (runs 157 to
  163).
- A record from before a `clk` reset sampled low at one edge no longer
  leaves after it, and `TRIGGER_COUNT` reads 0 after such a reset
  (`top:rst`). S1 is reset one cycle longer, like the register bus.
- Power and IR drop of both levels are taken over the workload's steady
  traffic, with the window and its reason in each level's configuration.
- The held read data's crossing entry states that it holds while `clk`
  runs at most thirty times as fast as `reg_clk`, and the documents give
  the clock-ratio bounds (five to thirty), the minimum reset length (two
  periods of each clock) and the tracker, holdoff and reset timing.
- Earlier releases' items stay closed: early and late timing models, one
  buffer at every input port, the tile's power in the top's IR analysis,
  the level tracker's lock state machine, tile-local unit reset registers,
  repeatable synthesis, the ECO stage's routing and electrical repair, the
  view checks, the centred bump lattice and the spine's end straps.

Open (each also in `signoff/pending` where it is a check or a known
weakness):

- The top's sign-off reads the tile's late models only: signoff reads each
  macro's Liberty with a plain `read_liberty`, one file per corner, so it
  times the tiles' outputs at their late arrival for hold too (a `tool:`
  row in `signoff/pending`, tried again with signoff 1.6d in run 153, whose
  script still reads `channel_tile_FF.lib` alone at FF). On the routed top
  of run 152 `make top-hold-models` reads +20.00 ps at FF with the late
  models and +16.20 ps with the early ones. The flow's own analysis with the
  early models and flat timing stand in.
- Two of the top's mutants survive (run 153). A stuck-at-0 on
  `trig_record[37]` is timestamp bit 37, which a bench reaches only after
  2^37 cycles. The control mutant that loads `bus_write_enable` in every
  cycle, not only with a request, changes nothing at the ports, since a
  tile reads the broadcast only with its request, which is registered at the
  same edge. Neither has a test.
- The tile's branch coverage is 99.25%: two `else` branches of the level
  tracker are not reached (run 151).
- The late arcs, from `write_timing_model`, leave out the resistance of the
  wire to each output port: up to 1.99 ps at 23.04 fF on the tile and 2.30 ps
  at 23.04 fF on the top's `trig_record[44]` (`make handoff` on runs 150 and
  152), where the view check judges 2.0 ps up to 17 fF on the tile and 5 fF
  on the top.
- The sample buses' lanes 0 and 9 of every tile column run mainly on M3 or
  M5 where the plan has M7: 88 nets on M3 and 102 on M5, up to 130.1 ps from
  the port to the tile pin at SS without derate (`make sample-net-layers`
  on run 152).
- The ECO stage's handling of `DRT-1231` has no traced cause.
- After a step of the levels, runts are still marked until lock is lost
  (11 in the model with PRBS7 and 8 codes of noise); the model test stays
  in as a strict expected failure.
- On an idle line one histogram goes quiet and events are held off, so rare
  pulses on an idle line are caught in manual mode only.
- The sorting cases end a run of sortings by a tick and by `COMMAND.clear`
  only. A sorting in holding, and a run ended by lock, a re-centring or a
  loss of lock, have no bench case. The top's case reads channel 0's
  `STATUS` and `THRESHOLD_MID` 60 to 300 cycles after each burst, so it
  checks end states, not the edge of each sorting, which the tile's case
  times.
- The hysteresis boundary cases run at shift 7 only, so the margin's half
  bin taken as 0 at shift 0 has no bench case.
- The reference model acts on a decay tick at the edge that ends the cycle
  in which the count reaches `DECAY`, where the specification and the RTL
  act at edge c + 3. In a scratch run of the model on the tile's sorting
  case, the sorting after `DECAY` written under the count came at edge
  m + 3 against m + 6 in the bench. The bench follows the specification,
  and the model is unchanged.
- The S1 reset change has no case at the ports, since S3 drops those events
  with `CONTROL.arm` cleared either way.
- The tile's global route stage reads -32.3 ps of setup after its hold
  repair and +10.3 ps after its setup repair (run 150). Hold repair with a
  setup margin is not in the flow.
- Thin margins: the top's worst slew is 309 ps of 320 ps at SS
  (`u_cross_channel_logic.cell_385/B`, run 153), and the tile keeps +9.2 ps
  of hold at FF (run 151).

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
lock,design,bench,mutants,coverage` at both levels, the four-state reset
simulation of both levels and every run of the tile's bench with `BINS` set
to 24, 32 and 40 (`make bins`). `.ci/run` runs it side by side with the tile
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
| `make bins` | every run of the tile's bench, built with `BINS` set to 24, 32 and 40 |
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
