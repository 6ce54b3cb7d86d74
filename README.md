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

Release 1.0 is commit 9f8d389: the design and flow of commit cf81aa6 and
the IR map generator that drew the whole-die maps from its build. The
commits after 9f8d389 change records, documents and the pending list only.
`make signoff` was started in a clean clone of a8f6fef, stopped at the top's
first sign-off run, and was run again in the same clone at cf81aa6, which
changed only the ECO stage; the stamps rebuilt the top from its ECO stage and
kept the rest. No single pass from a clean checkout of cf81aa6 has been made.
The figures below come from that build and from `signoff run --release` at
both levels after it (record *the closing make signoff*,
`runs/closing_run.rst`, runs 59 to 68).

| Level | `make signoff` | `signoff run --release` |
|---|---|---|
| `channel_tile` | SIGNOFF PASS (runs 60 and 65, 27 checks) | SIGNOFF PASS (run 67, 28 checks) |
| `trigger_top` | SIGNOFF PASS (run 66, 29 checks) | SIGNOFF PASS (run 68, 30 checks) |

The project's own checks after runs 65 and 66 (`make check-final
own-checks`) all passed: the floorplan and scan targets (77 items), the scan
shift simulation of every chain and the planted scan fault, the four-state
reset simulation of both final netlists, flat timing and the IR maps. Of
the hand-off views' checks (`make handoff` after runs 65 and 66), the
abstracts' pins and the top's timing models pass, and the tile's FF timing
model misses its 2 ps tolerance by 0.05 ps on two outputs, so the views are
not copied into `build/handoff/` (see Open below).

The whole-die IR maps per rail at 1.25 times the workload are
`runs/ir_die_VDD.svg` and `runs/ir_die_VSS.svg`.

## Targets

The table gives every target of the specification against the release
run's figure.

| Target | Limit | Measured (run) | Status |
|---|---|---|---|
| Sample clock at SS, 0.63 V, 100 C, mode `func` | 1.0 GHz, 30 ps setup uncertainty, 5% OCV | setup slack: tile +45.7 ps (run 65), top +85.2 ps on `scan_out[3]` (run 66), flat timing +29.17 ps | met |
| Register clock and scan shift | 100 MHz each | setup slack in mode `shift` at SS: tile +5,633.6 ps, top +629.2 ps | met |
| Hold at SS, TT and FF, both modes | 8 ps uncertainty | tile +38.3 / +24.0 / +16.4 ps (run 65), top +42.0 / +26.8 / +16.2 ps (run 66); flat timing +12.69 ps at FF | met |
| Top port budgets | samples 400 ps in, record 500 ps out, register port 4.5 ns | setup slack at SS with these budgets: samples +222.0 ps to the tile pins, record +284.5 ps, register port +4,946.9 ps out and +5,030.3 ps in (run 66) | met |
| Throughput | 10 samples per cycle per channel, no stall | `bench_channel_samples_per_cycle` 10 at both levels | met |
| Trigger latency | fixed, at most 12 cycles | `bench_trigger_latency_cycles` 11 for every record | met |
| SLVT share | at most 28% per level | tile 0.7%, top 0.1% (flow, routed) | met |
| Tile outline | 1.5:1 at 54% starting utilization, M1 to M6 | die 124.848 x 83.700 um (10,450 um², goal 10,600), 54.0% at the floorplan, 58.5% routed | met |
| Tile pins | one long edge, lane-major | all 256 pins on the south edge on M5, lane-major, 0 out of place (`make check-final`) | met |
| Top floorplan | two rows of four facing the spine, lower row mirrored | tiles 0 to 3 in R0, 4 to 7 in MX, columns aligned, spine 23.76 um (`make check-final`) | met |
| Top outline | goal 107,800 um² | die 532.062 x 199.800 um (106,306 um²) | met |
| Channels between tiles | at most 10 um | 7.97 to 8.02 um (`make check-final`) | met |
| Routing layers | top signals to M7, M8 and M9 power only | no net above M7, no supply above M9, no router violation (run 66) | met |
| Supply feed | VDD and VSS bumps at 50 um pitch only | sign-off's IR analysis fed only at the bump sites, four M8 and M9 straps under each 16 um pad (`signoff/trigger_top.power.toml`) | met |
| IR drop at 1.25 times the workload | 3% per rail, shared 0.75% tile and 2.25% top | VDD 1.955% (tile 0.386% + top 1.569%), VSS 1.859% (0.376% + 1.484%) (`make ir-maps` after runs 65 and 66) | met |
| Cells | tile 25,000, top 13,000 (estimates) | tile 46,228 synthesized, 51,043 routed; top 6,129 synthesized, 8,956 routed | planned sizes corrected (specification, section 9.1) |
| Full scan and clock gating | every flop on a chain | tile 3,488 flops in 4 chains of 872; top 956 in chains of 869 and 87, and 8 chains of 3,488 through the tiles; `make scan-shift` shifts every chain of both final netlists without a miscompare (13,952 shifts at the top) | met |
| Mutants | 85% of 30, 70% of 20 | tile 30 of 30 and 20 of 20; top 29 of 30 and 19 of 20 | met |
| Coverage | 90% lines and branches | tile 100% and 99.27%, top 100% and 100% | met |

## Closed and open

Closed in this release:

- The level tracker is a lock state machine (acquiring, locked, holding,
  re-centring) with a lock window register, and the tile's units take reset
  through registers of their own, one cycle behind `rst_n`. Two reviews of
  the rules are in `doc/design_review.rst` (sections 3 and 4).
- The tile's setup slack at SS is +45.7 ps, far above the run-to-run spread
  of about 3 ps, and no path through `rst_n` is among its worst.
- The ECO stage routes resized and added cells to no violation (record
  *ECO routing on the routed tile*), and it now also mends pins over a slew
  or load limit and inputs wired straight to a cell (run 64).
- `test_mode` is buffered by query in the flow, and the top's grid has four
  M8 and M9 straps under every bump pad.
- Hand-off views of both levels with their checks, the chain listing and
  the planted scan fault, the whole-die IR maps per rail and the integration
  notes.

Open (each also in `signoff/pending` where it is a check or a known
weakness):

- `make check-timing-models` fails on the tile's FF model: clock to
  output at 4 fF on `event_type[12]` and `event_valid[4]` has 2.05 and
  2.01 ps more slack than the extracted netlist, against the check's 2.0 ps
  tolerance, so `make handoff` stops before it copies the views. The top's
  models and both abstracts pass.
- The top's worst slew at SS is 319.4 ps on `u_tile_register_bus.cell_94/A`,
  0.6 ps under the limit (run 66).
- No single pass of `make signoff` from a clean checkout of cf81aa6 has been
  made (see Release 1.0 above).
- After a step of the levels, runts are still marked until lock is lost
  (11 in the model with PRBS7 and 8 codes of noise, against 466 before the
  lock state machine); the model test stays in as a strict expected
  failure.
- On an idle line one histogram goes quiet and events are held off, so rare
  pulses on an idle line are caught in manual mode only.
- The top's timing model carries only the late clock-to-output arrival, so
  it is optimistic for hold (by up to 236.1 ps on `reg_rdata` at SS); see the
  integration notes.
- The chain stitching leaves a scan input that the RTL leaves unloaded
  without a port buffer (`scan_in[9]` at the top). The ECO stage buffers it;
  the stitching itself was not changed, because that would have rebuilt both
  levels from placement.
- Two of the top's mutants survive: one on the timestamp bit
  `trig_record[37]`, which a bench needs 2^37 cycles to reach, and one that
  holds the bridge's write enable at 1, which reasoning shows equivalent
  (the enable is read only with a request and is loaded at the same edge).
  The tile's two saturation branches of the silence counters are not
  covered.
- Runs repeat exactly at a fixed thread count on one machine only: the
  closing build on a replaced machine read +9.8 ps at the tile's global
  placement where the same commit had read -5.7 ps.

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
`flow/<level>/` (setup, floorplan, power grid, clock and ECO files).
`make THREADS=8` sets the thread count, which repeats a run exactly on\none machine. The
placed tile's views (`TILE_VIEWS=build/channel_tile/views_placed`) let the
top's flow run before the tile is routed; CI uses them.
