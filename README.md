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

Release 1.0 is commit 3178883. The RTL is unchanged since; commits
469ee95 and 43eec4a change the flow (the top's setup repair margin on
inputs that reach tile registers, the top's ECO hold margin, and the ECO
stage's rerouting), and the other later commits change records,
documents, pictures and the pending list only. The current build is of
the flow of 43eec4a (runs 84 to 92, summarized next); the detailed figures
further down, unless a run of 84 to 92 is named, come from the build of
commit f8e0bab (runs 78 to 83) or the release build.

**Current build (runs 84 to 92).** `make -j2 signoff THREADS=10` was
started in a fresh clone of the flow of 469ee95 with an empty `build/`. It
stopped twice in the top's ECO stage (a pin without access point in
detailed routing) and was continued in the same clone with two changes of
the ECO stage, the second of which is 43eec4a; it then ended with status 0
(record *make signoff after the tile input margin*,
`runs/scan_margin_pass.rst`). Both levels ended in SIGNOFF PASS (tile run
85, top run 92) and every own check passed: flat timing +43.52 ps of setup
at SS and +13.50 ps of hold at FF, scan shift, four-state, `check-final`,
clock skew, and IR maps (VDD 1.627%, VSS 1.671% at 1.25 times the
workload). Top setup at SS +39.6 ps (output `scan_out[7]`), +81.2 ps on
register paths; top hold at FF +18.5 ps; tile setup +42.8 ps, hold
+13.5 ps at FF. Because the pass was continued after two stops, it is not
yet the one uninterrupted `make signoff` from a clean checkout that closes
the build; that pass has not been made of 43eec4a. No release run of the
top, hand-off views or pictures were made from the current build.

**One pass from a clean clone (build of f8e0bab).** `make -j2 signoff
THREADS=10` was run once, without a stop, in a fresh clone of f8e0bab with
an empty `build/` (record *one make signoff from a clean clone*,
`runs/single_pass.rst`, runs 78 to 83). Both levels were built from
synthesis to GDS with their ECO stages and ended in SIGNOFF PASS, and
`signoff run --release` passed at both levels on the same databases. The
project's own checks did not all pass: `make flat-timing` failed, by
-13.22 ps of setup at SS in mode `func` on the scan path from `scan_in[7]`
into `u_tile7` (see Open below), and `make signoff` ended there with an
error. The other own checks passed; make had not started `check-final`,
`clock-skew` and `ir-maps` when it stopped, and they were run in the same
clone after it.

| Level | `make signoff`, one pass | `signoff run --release` |
|---|---|---|
| `channel_tile` | SIGNOFF PASS (run 79, 27 checks) | SIGNOFF PASS (run 81, 28 checks) |
| `trigger_top` | SIGNOFF PASS (run 82, 29 checks) | SIGNOFF PASS (run 83, 30 checks) |

**The release build (runs 69 to 77).** The first build of the release was
made by the same command in a fresh clone of fc07274, stopped in the top's
ECO stage, and built again from that stage in the same clone at 3178883
(record *the release build*, `runs/release_run.rst`). Both levels passed
sign-off and the release runs, and every own check passed, flat timing at
+37.11 ps. The two builds differ because synthesis numbers its nets
differently from run to run, so placement does not repeat.

The project's own checks after runs 79 and 82: the floorplan and scan
targets (`make check-final`, 77 items) passed; the scan shift simulation of
every chain and the tile's planted scan fault passed; the four-state reset
simulation of both final netlists passed; flat timing failed as above;
the clock arrival report was written (the tiles' boundary registers' mean
arrival 384.4 to 425.0 ps at SS); and the IR maps passed (VDD 2.106%, VSS
1.786% at 1.25 times the workload, against 3%). The hand-off views of both levels (`make handoff
handoff-cases` on the databases of runs 78 and 80) were built and their
checks passed: the timing models are within the 2 ps tolerance at every
port and corner (0.49 ps at most in the tile, 0.46 ps in the top), the
abstracts' pins match the databases, the GDS labels and the pin plan, and
both checks fail their bad cases. The top's planted scan fault (`make
scan-case-top`) was run on the release build's netlists and passed.

The whole-die IR maps per rail at 1.25 times the workload,
`runs/ir_die_VDD.svg` and `runs/ir_die_VSS.svg`, and the per-level IR
pictures in `runs/` are from the current build (sign-off runs 85 and 92
and `make ir-maps` after them).

## Targets

The table gives every target of the specification against the figure of
the current build (runs 84 to 92), and of the build of f8e0bab (runs 78 to
83) where the current build has no figure of its own.

| Target | Limit | Measured (run) | Status |
|---|---|---|---|
| Sample clock at SS, 0.63 V, 100 C, mode `func` | 1.0 GHz, 30 ps setup uncertainty, 5% OCV | setup slack: tile +42.8 ps (run 85), top +39.6 ps on `scan_out[7]`, +81.2 ps on register paths (run 92); flat timing +43.52 ps (after run 92; -13.22 ps in the build of f8e0bab) | met |
| Register clock and scan shift | 100 MHz each | setup slack in mode `shift` at SS: tile +5,687.3 ps, top +543.1 ps (runs 85 and 92), flat timing +543.05 ps | met |
| Hold at SS, TT and FF, both modes | 8 ps uncertainty | tile +33.5 / +22.9 / +13.5 ps (run 85), top +47.7 / +28.6 / +18.5 ps (run 92); flat timing +13.50 ps at FF | met |
| Top port budgets | samples 400 ps in, record 500 ps out, register port 4.5 ns | setup slack at SS with these budgets: samples +244.5 ps to the tile pins, record +245.0 ps, register port +4,947.0 ps out and +5,078.3 ps in (run 82, build of f8e0bab; not read out for run 92) | met |
| Throughput | 10 samples per cycle per channel, no stall | `bench_channel_samples_per_cycle` 10 at both levels | met |
| Trigger latency | fixed, at most 12 cycles | `bench_trigger_latency_cycles` 11 for every record | met |
| SLVT share | at most 28% per level | tile 0.5%, top 0.2% (flow, routed, runs 84 and 87) | met |
| Tile outline | 1.5:1 at 54% starting utilization, M1 to M6 | die 124.848 x 83.700 um (10,450 um², goal 10,600), 54.0% at the floorplan, 58.4% routed | met |
| Tile pins | one long edge, lane-major | all 256 pins on the south edge on M5, lane-major, 0 out of place (`make check-final`) | met |
| Top floorplan | two rows of four facing the spine, lower row mirrored | tiles 0 to 3 in R0, 4 to 7 in MX, columns aligned, spine 23.76 um (`make check-final`) | met |
| Top outline | goal 107,800 um² | die 532.062 x 199.800 um (106,306 um²) | met |
| Channels between tiles | at most 10 um | 7.97 to 8.02 um (`make check-final`) | met |
| Routing layers | top signals to M7, M8 and M9 power only | no net above M7, no supply above M9, no router violation (run 92) | met |
| Supply feed | VDD and VSS bumps at 50 um pitch only | sign-off's IR analysis fed only at the bump sites, four M8 and M9 straps under each 16 um pad (`signoff/trigger_top.power.toml`) | met |
| IR drop at 1.25 times the workload | 3% per rail, shared 0.75% tile and 2.25% top | VDD 1.627% (tile 0.281% + top 1.346%), VSS 1.671% (0.294% + 1.377%) (`make ir-maps` after runs 85 and 92) | met |
| Cells | tile 25,000, top 13,000 (estimates) | tile 46,228 synthesized, 50,984 routed (run 84); top 6,129 synthesized (build of f8e0bab), 8,956 routed (run 91) | planned sizes corrected (specification, section 9.1, from the release build) |
| Full scan and clock gating | every flop on a chain | tile 3,488 flops in 4 chains of 872; top 956 in chains of 869 and 87, and 8 chains of 3,488 through the tiles; `make scan-shift` shifts every chain of both final netlists without a miscompare (13,952 shifts at the top) | met |
| Mutants | 85% of 30, 70% of 20 | tile 30 of 30 and 20 of 20; top 29 of 30 and 19 of 20 | met |
| Coverage | 90% lines and branches | tile 100% and 99.27%, top 100% and 100% | met |

## Closed and open

Closed in this release:

- The level tracker is a lock state machine (acquiring, locked, holding,
  re-centring) with a lock window register, and the tile's units take reset
  through registers of their own, one cycle behind `rst_n`. Two reviews of
  the rules are in `doc/design_review.rst` (sections 3 and 4).
- Setup slack at SS is +42.8 ps in the tile and +39.6 ps at the top in
  the current build (runs 85 and 92; +53.0 and +50.1 ps in the release
  build), and flat timing, which missed by 13.22 ps in the build of
  f8e0bab, reads +43.52 ps, and no path
  through `rst_n` is among the tile's worst. Between the two builds of the
  same files the tile's figure moved by 9.3 ps.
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

- The pass of the current build was not uninterrupted (see above), and
  the top's ECO stage works round `DRT-1231` on an unchanged flop's pin
  without a traced cause.
- The top's worst slew at SS is 310 ps on `place3217/Y`, 10 ps under the
  limit (run 92; 318.1 ps in run 82, 317.3 ps in the release build).
- After a step of the levels, runts are still marked until lock is lost
  (11 in the model with PRBS7 and 8 codes of noise, against 466 before the
  lock state machine); the model test stays in as a strict expected
  failure.
- On an idle line one histogram goes quiet and events are held off, so rare
  pulses on an idle line are caught in manual mode only.
- The top's timing model carries only the late clock-to-output arrival, so
  it is optimistic for hold (by up to 251.3 ps on `reg_rdata` at SS); see the
  integration notes.
- The chain stitching leaves a scan input that the RTL leaves unloaded
  without a port buffer (`scan_in[9]` at the top). In the release build a
  hold buffer of the clock tree stage stands there, and in the closing build
  the ECO stage buffered it. The stitching itself was not changed.
- Two of the top's mutants survive: one on the timestamp bit
  `trig_record[37]`, which a bench needs 2^37 cycles to reach, and one that
  holds the bridge's write enable at 1, which reasoning shows equivalent
  (the enable is read only with a request and is loaded at the same edge).
  The tile's two saturation branches of the silence counters are not
  covered.
- The top's IR analysis carries each tile as 9.165 mW, the tile's figure of
  run 48, against 9.107 mW in run 79 (9.088 mW in runs 70 and 73).
- Builds do not repeat: synthesis numbers the tile's nets differently
  from run to run (same cells, same connections), so placement and every
  later stage differ, at a fixed thread count on the same machine too
  (record *one make signoff from a clean clone*, section 1). The cause of
  the numbering's change was not traced.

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
levels.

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
`make THREADS=8` sets the thread count. A build does not repeat a
former one exactly, even at the same count, since synthesis numbers its
nets differently from run to run. The placed tile's views (`TILE_VIEWS=build/channel_tile/views_placed`) let the
top's flow run before the tile is routed; CI uses them.
