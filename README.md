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

## Release 1.0

Release 1.0 is commit 3178883. The RTL is unchanged since. Later commits
change the flow: the top's setup repair margin on inputs that reach tile
registers and its ECO hold margin (469ee95), the ECO stage's rerouting
(43eec4a), M5 power straps beside each tile's centre pin group in the
top's grid (a2bc42e; its other change, an ECO slew margin, was taken back
in df959d3), and a sort in the synthesis script that makes builds repeat
(83e53a1, 815dec7). The other later commits change records, documents,
pictures and the pending list only.

**Current build: one uninterrupted pass of 815dec7 (runs 108 to 113).**
`nice make -j2 signoff THREADS=10` was started once in a fresh clone of
815dec7 with an empty `build/` and ended by itself with status 0
(record *repeatable synthesis and make signoff from a clean clone*,
`runs/repeatable_pass.rst`, section 2). It built both levels from
synthesis to GDS with their ECO stages; both ended in SIGNOFF PASS
(tile run 109, top run 112); `check-final` and every own check ran:
flat timing passed (+40.68 ps of setup at SS, +12.73 ps of hold at FF),
scan shift passed at both levels, four-state passed at both levels, the
clock arrival report was written, and the IR maps passed (VDD 1.796%,
VSS 1.874% at 1.25 times the workload, against 3%). `signoff run
--release` passed at both levels on the same databases (runs 110 and
113), and `make handoff handoff-cases` built and checked the views.

| Level | Sign-off (815dec7) | Release run (815dec7) |
|---|---|---|
| `channel_tile` | SIGNOFF PASS (run 109, 27 checks) | SIGNOFF PASS (run 110, 28 checks) |
| `trigger_top` | SIGNOFF PASS (run 112, 29 checks) | SIGNOFF PASS (run 113, 30 checks) |

**Builds repeat.** Synthesis used to number the nets differently in every
run, so that the tile's setup slack at SS from the same files was +22.8,
+44.0 and +11.9 ps in three earlier passes (runs 94, 100 and 104). A sort
of the design's objects after mapping gives one netlist for the same files
(`make synth-repeat`, which CI runs). A second clone of 815dec7 built both
levels with the same thread count beside and after the pass (`make
final-tile`, then `make final-top`): the netlists and the placed, globally
routed, detailed routed and final databases of both levels are byte for
byte those of runs 108 and 111, and the GDS and SPEF files differ only in
their dates. The tile's clock tree stage database differed in one hold
buffer's orientation (R180 against MX), which the next stage's
legalisation set alike; its cause was not traced (record, section 3).

The whole-die IR maps per rail at 1.25 times the workload
(`runs/ir_die_VDD.svg`, `runs/ir_die_VSS.svg`), the per-level IR pictures
and the layout pictures in `runs/` are from the current build;
`runs/signoff.csv` holds its recorded figures (runs 109 and 112).

## Targets

The table gives every target of the specification against the figure of
the current build (runs 108 to 113, commit 815dec7), and of an earlier
build, named by its runs, where the current build has no figure of its own.

| Target | Limit | Measured (run) | Status |
|---|---|---|---|
| Sample clock at SS, 0.63 V, 100 C, mode `func` | 1.0 GHz, 30 ps setup uncertainty, 5% OCV | setup slack: tile +43.0 ps (run 109), top +18.9 ps on `scan_out[7]`, +74.8 ps on register paths (run 112); flat timing +40.68 ps (after run 112) | met |
| Register clock and scan shift | 100 MHz each | setup slack in mode `shift` at SS: tile +5,678.6 ps, top +590.1 ps (runs 109 and 112), flat timing +590.08 ps | met |
| Hold at SS, TT and FF, both modes | 8 ps uncertainty | tile +41.1 / +25.7 / +14.0 ps (run 109), top +46.2 / +30.5 / +19.3 ps (run 112); flat timing +12.73 ps at FF | met |
| Top port budgets | samples 400 ps in, record 500 ps out, register port 4.5 ns | setup slack at SS with these budgets: samples +244.5 ps to the tile pins, record +245.0 ps, register port +4,947.0 ps out and +5,078.3 ps in (run 82, build of f8e0bab; not read out for later runs) | met |
| Throughput | 10 samples per cycle per channel, no stall | `bench_channel_samples_per_cycle` 10 at both levels | met |
| Trigger latency | fixed, at most 12 cycles | `bench_trigger_latency_cycles` 11 for every record | met |
| SLVT share | at most 28% per level | tile 0.5%, top 0.2% (`make check-final` after run 112) | met |
| Tile outline | 1.5:1 at 54% starting utilization, M1 to M6 | die 124.848 x 83.700 um (10,450 um², goal 10,600), 54.0% at the floorplan | met |
| Tile pins | one long edge, lane-major | all 256 pins on the south edge on M5, lane-major, 0 out of place (`make check-final`) | met |
| Top floorplan | two rows of four facing the spine, lower row mirrored | tiles 0 to 3 in R0, 4 to 7 in MX, columns aligned, spine 23.76 um (`make check-final`) | met |
| Top outline | goal 107,800 um² | die 532.062 x 199.800 um (106,306 um²) | met |
| Channels between tiles | at most 10 um | 7.97 to 8.02 um (`make check-final`) | met |
| Routing layers | top signals to M7, M8 and M9 power only | no net above M7, no supply above M9, no router violation (run 112) | met |
| Supply feed | VDD and VSS bumps at 50 um pitch only | sign-off's IR analysis fed only at the bump sites, four M8 and M9 straps under each 16 um pad (`signoff/trigger_top.power.toml`) | met |
| IR drop at 1.25 times the workload | 3% per rail, shared 0.75% tile and 2.25% top | VDD 1.796% (tile 0.512% + top 1.284%), VSS 1.874% (0.465% + 1.409%) (`make ir-maps` after runs 109 and 112); at the workload the top reads VDD 1.027% and VSS 1.128% against its 1.8% (run 112) | met |
| Cells | tile 25,000, top 13,000 (estimates) | tile 46,228 synthesized, 51,002 routed (run 108); top 6,129 synthesized, 9,139 routed (run 111) | planned sizes corrected (specification, section 9.1, from the release build) |
| Full scan and clock gating | every flop on a chain | tile 3,488 flops in 4 chains of 872; top 956 in chains of 869 and 87, and 8 chains of 3,488 through the tiles; `make scan-shift` shifts every chain of both final netlists without a miscompare (13,952 shifts at the top) | met |
| Mutants | 85% of 30, 70% of 20 | tile 30 of 30 and 20 of 20; top 29 of 30 and 19 of 20 | met |
| Coverage | 90% lines and branches | tile 100% and 99.27%, top 100% and 100% | met |

## Closed and open

Closed in this release:

- The level tracker is a lock state machine (acquiring, locked, holding,
  re-centring) with a lock window register, and the tile's units take reset
  through registers of their own, one cycle behind `rst_n`. Two reviews of
  the rules are in `doc/design_review.rst` (sections 3 and 4).
- Setup slack at SS is +43.0 ps in the tile and +18.9 ps at the top
  (+74.8 ps on register paths) in the current build (runs 109 and 112),
  and flat timing reads +40.68 ps; no path through `rst_n` is among the
  tile's worst.
- Builds repeat: synthesis gives one netlist for the same files (`make
  synth-repeat`, in CI), and a second build of both levels at the same
  thread count gave the same databases (runs 108 to 113).
- The top's VDD drop at the column clock buffers, 1.727% of 1.8% in run
  97, is 1.027% or less with the M5 straps beside the centre pin groups
  (runs 102 and 112); the top's worst VSS drop is 1.128% (run 112).
- The ECO stage routes resized and added cells to no violation (record
  *ECO routing on the routed tile*). It also mends pins over a slew or load
  limit, by sizing up buffers and inverters, and inputs wired straight to a
  cell (runs 64 and 74).
- `test_mode` is buffered by query in the flow, and the top's grid has four
  M8 and M9 straps under every bump pad.
- The tile's output buffers stand at their pins, so the tile's timing
  models match its extracted netlist within 0.47 ps, and `make handoff`
  builds and copies the views of both levels.
- Hand-off views of both levels with their checks, the chain listing and
  the planted scan fault, the whole-die IR maps per rail and the integration
  notes.

Open (each also in `signoff/pending` where it is a check or a known
weakness):

- Thin margins at the top (run 112): worst slew 300.4 ps of 320 ps at SS
  on a placement buffer (307.0 and 316.7 ps in runs 106 and 97), and the
  output path `u_tile7` to `scan_out[7]` at +18.9 ps of setup at SS. An
  ECO slew margin of 20 ps (a2bc42e) made the slew worse and was taken
  back; no other fix was tried.
- The ECO stage's handling of `DRT-1231` (a pin without access point on
  an unchanged cell) has no traced cause; none of the last four passes
  met it.
- The tile's clock tree stage database differed between two builds in one
  hold buffer's orientation, which the next stage's legalisation set
  alike; cause not traced. Thread counts other than 10 were not compared
  after placement.
- After a step of the levels, runts are still marked until lock is lost
  (11 in the model with PRBS7 and 8 codes of noise, against 466 before the
  lock state machine); the model test stays in as a strict expected
  failure.
- On an idle line one histogram goes quiet and events are held off, so rare
  pulses on an idle line are caught in manual mode only.
- The top's timing model carries only the late clock-to-output arrival, so
  it is optimistic for hold (by up to 242.45 ps on `reg_rdata[3]` at SS in
  the current build); see the
  integration notes.
- The chain stitching leaves a scan input that the RTL leaves unloaded
  without a port buffer (`scan_in[9]` at the top). In the release build a
  hold buffer of the clock tree stage stands there, in other builds the ECO
  stage buffered it, and sign-off's port buffer check passes in each. The
  stitching itself was not changed.
- Two of the top's mutants survive: one on the timestamp bit
  `trig_record[37]`, which a bench needs 2^37 cycles to reach, and one that
  holds the bridge's write enable at 1, which reasoning shows equivalent
  (the enable is read only with a request and is loaded at the same edge).
  The tile's two saturation branches of the silence counters are not
  covered.
- The top's IR analysis carries each tile as 9.165 mW, the tile's figure of
  run 48, against 9.139 mW in run 109.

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
| `make views-tile` | tile abstract and timing models from the routed tile, one corner per session, with its clock reports |
| `make synth-top`, `make place-top`, `make route-top`, `make final-top` | the same for the top, on the tile's views, with the tile's GDS merged |
| `make handoff` | GDS, LEF, Liberty (SS, TT, FF), netlist, SPEF, SDC per mode and scan chain listing of both levels, in `build/handoff/` once the view checks pass |
| `make handoff-cases` | the view checks on a mixed-corner model and a swapped-pin abstract, which must fail |
| `make scan-chains` | the chain listing of both final netlists (chain, position from scan-out, instance, cell) |
| `make signoff` | every stage of both levels, `signoff run` at both levels, the final floorplan check and the project's own checks |
| `make synth-repeat` | each level synthesised a second time into `build/<level>/repeat/` and compared byte for byte with its netlist |
| `make check-floorplan`, `make check-final` | floorplan, pin, channel, scan and SLVT targets of the placed or final databases |
| `make scan-shift` | the scan shift simulation through every chain of both final netlists, and the tile's planted scan fault, which must be reported at its chain, position and instance |
| `make four-state-final` | the four-state reset simulation on both final netlists |
| `make flat-timing`, `make clock-skew` | flat timing of the top with every tile, and clock arrival at the port registers, from the whole sign-off runs |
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
