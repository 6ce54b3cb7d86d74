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

The design is **not signed off**. Both levels are routed at full size on their
designed floorplans, with GDS and the tile's hand-off views, and a whole
`signoff run` of each level has been made and recorded (runs/signoff_tile.rst,
runs/signoff_top.rst). The tile's recorded run passes 25 checks and leaves
`slack` (0.8 ps of hold at FF) and `rtl` open; the top leaves `slack`,
`electrical`, `clocks`, `ir`, `drc`, `rtl`, `levels` and `record` open. The
RTL is frozen at commit 859460f. Every check that still fails stands in
`signoff/pending` with its figure and cause.

The figures below come from the runs of commits fe11e44 to ab685de on the
frozen RTL: the flow's runs 24 to 35 of `runs/runs.rst` and the whole sign-off
runs of both levels made on them (runs 37, 39 and 40). The tile was built by
`make`. The top's last stages (extraction, ECO, fill and GDS) were started by
hand with the same stage scripts, and its trunk buffers were renamed in place
(run record *whole sign-off runs of the top*), so the top has not yet been
rebuilt by one `make` run from a clean checkout. Bench, mutant and coverage
figures come from the same whole runs and from `signoff run --only
lock,design,bench,mutants,coverage` at commit 9bd9392. Timing is sign-off's, on its own extraction, at SS with 5% OCV and
the specification's uncertainty.

| Target | Limit | Measured | Status |
|---|---|---|---|
| Sample clock at SS, 0.63 V, 100 C | 1.0 GHz | setup slack: tile +14.2 ps, top +30.5 ps (flow), sign-off top -5.7 ps on `scan_out[7]` in `func` | tile met; top open by 5.7 ps on one scan output |
| Hold at SS and FF | 0 ps | tile -0.8 ps at FF on one sample input; top met in both modes | tile open |
| Throughput | 10 samples per cycle per channel | `bench_channel_samples_per_cycle` 10 at both levels | met (bench) |
| Trigger latency | at most 12 cycles, fixed | `bench_trigger_latency_cycles` 11 for every record | met (bench) |
| Tile cells | 50,000 ceiling (25,000 planned) | 44,032 synthesized, 45,050 routed, `BINS` 24 | planned size corrected to about 43,000 |
| Top cells of its own | 26,000 ceiling (13,000 planned) | 5,797 at the floorplan, 8,636 routed | met |
| Tile outline | 1.5:1 at 54% | die 123.55 x 82.62 um, core 121.39 x 80.46 um (1.509:1), 53.9% at the floorplan, 55.5% routed | met |
| Top outline | two rows of four, spine | die 526.88 x 197.64 um, spine 23.76 um | met |
| Channels between tiles | at most 10 um | 7.97 to 8.02 um | met |
| SLVT share | at most 28% per level | tile 0.1%, top 0.3% routed | met |
| Routing layers | tile M2 to M6; top signals to M7, M8 and M9 power only | as specified; the router ends with no violation at both levels | met |
| IR drop | 0.6% tile, 1.8% top at the workload (3% together at 1.25x) | tile 0.26% (1.8 mV); top 3.08% (VDD) and 3.73% (VSS) with the tiles' power; together at 1.25x 4.12% and 4.98% | tile met, top open |
| Mutants | 85% of 30, 70% of 20 | tile 30 of 30 and 19 of 20; top 29 of 30 and 19 of 20 | met |
| Coverage | 90% lines and branches | 100% and 100% at both levels | met |
| Flat timing | setup and hold met across the hierarchy | `make flat-timing`: setup +5.8 ps at SS, hold +1.1 ps at FF, both modes | met |
| Scan | full scan, chains by location | tile 4 chains (839, 840, 840, 840); top 10 chains, 27,827 cells; shift simulation passes on the final netlists | met |

Open items beyond the sign-off checks (each also in `signoff/pending`):

- Five faults of the changed level-tracker rules, found by the second review
  (`doc/design_review.rst`, section 3), are not fixed: events enabled while
  the level error exceeds the threshold margins, a stale base level held by
  stray hits, events enabled while a level still walks, one-sided signals of
  low duty cycle never re-centred, and the enable's timing after an apply.
- Between a step of the levels and the re-centring of mid, runts are marked
  falsely (466 in 1,005 cycles at `DECAY` 1024 in the model). The model test
  stays in as a strict expected failure.
- The ECO stage's incremental detailed routing did not converge, so the
  tile's 0.8 ps hold miss and the top's slew and capacitance misses stay.
- The top's IR drop is worst along its south edge, where the flow placed the
  sample input buffers at their ports instead of in the spine, below the
  lowest M8 straps. The same buffers give the top's 36 slew misses. One
  scan output (chain 7) misses its budget by 5.7 ps, and 33 clock pins of
  the top exceed the 60 ps clock slew at TT.
- sign-off's `rtl` check finds every output different from the RTL at both
  levels, while `equiv` proves the final netlists equal to the synthesized
  ones and `gatesim` passes every bench run on them. The likely causes, not
  yet confirmed, are the flop mapping, which stores each register's
  complement, and the hit-count arrays, which synthesis names per 32-bit
  word.
- The eight tile clock pins stand at equal trunk distance, but the tiles'
  registers' mean arrival spreads over 47.3 ps at SS (`make clock-skew`).
- The bridge's 64-cycle settling time after a `clk` reset is bounded only
  loosely by the bench; two top mutants (a broadcast register enable that
  only reloads the same value, timestamp bit 37) and one tile mutant (a
  clock enable whose extra edges load the same count) cannot be reached.
- CI takes about 35 minutes (33.1 minutes from a clean clone of 3eeee4a),
  over its 20-minute aim, since the floorplan check needs the top placed.

## Documents

| Document | Contents |
|---|---|
| `doc/specification.rst` | the specification and plan: units, pipeline, reset, floorplan, clocking, size |
| `doc/interface.rst` | ports, registers and the outcome where requests meet |
| `doc/design_review.rst` | review findings and the test or run covering each |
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
simulation of both levels. `.ci/run` runs it, then the tile flow through
global placement, the floorplan check of both placed levels (the top on the
placed tile's views) and `signoff run --early` at both levels.

| Target | Result |
|---|---|
| `make synth-tile`, `make place-tile`, `make route-tile` | tile netlist, placed and routed databases under `build/channel_tile/` |
| `make final-tile` | tile after the ECO stage, fill and extraction, and its GDS |
| `make views-tile` | tile abstract and timing models from the routed tile, one corner per session, with its clock reports |
| `make synth-top`, `make place-top`, `make route-top`, `make final-top` | the same for the top, on the tile's views, with the tile's GDS merged |
| `make handoff` | GDS, LEF, Liberty (SS, TT, FF), netlist, SPEF and SDC of the tile, and the top's GDS, in `build/handoff/` |
| `make signoff` | every stage of both levels, `signoff run` at both levels, the final floorplan check and the project's own checks |
| `make check-floorplan`, `make check-final` | floorplan, pin, channel, scan and SLVT targets of the placed or final databases |
| `make scan-shift` | the scan shift simulation through every chain of both final netlists |
| `make four-state-final` | the four-state reset simulation on both final netlists |
| `make flat-timing`, `make clock-skew` | flat timing of the top with every tile, and clock arrival at the port registers, from the whole sign-off runs |
| `make ir-maps` | IR maps per rail at 1.25 times the workload power, from the whole sign-off runs |
| `make power-sources` | the top's bump feed points for sign-off, `signoff/trigger_top.power.toml` |
| `make early` | `signoff run --early` at both levels |
| `make pictures` | the layout pictures in `runs/` |

Each stage saves its database and reruns only when the content of its inputs
changes. The flow's stages are `flow/*.tcl` with each level's settings in
`flow/<level>/` (setup, floorplan, power grid, clock and ECO files).
`make THREADS=8` sets the thread count, which repeats a run exactly. The
placed tile's views (`TILE_VIEWS=build/channel_tile/views_placed`) let the
top's flow run before the tile is routed; CI uses them.
