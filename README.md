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

The design is **not signed off**. The tile is: its whole `signoff run`
ended in **SIGNOFF PASS** (run 48, 27 checks). The top's whole run ended in
SIGNOFF FAIL (run 51): it passed 27 checks, `levels`, `slack`, `clocks`,
`ir`, `rtl` and `lvs` among them, and failed `electrical` on the unbuffered
`test_mode` net (six gates at 523 ps of slew against 320 ps) and `drc`,
whose deck found no marker outside the stock classes but which failed on a
pending row from the first pass that nothing failed under any more. The
pending list now holds `trigger_top:electrical` and no `drc` row; no whole
run of the top has been made since. The RTL is frozen at commit 859460f.

Both levels were rebuilt by `make` in this pass, the tile from synthesis and
the top from synthesis on the tile's views; `make signoff` has not been run
end to end from a clean checkout.

The figures below come from the second pass, made by `make` with the flow of
commit f99aba5 on the frozen RTL: the flow's runs 43 to 50 of
`runs/runs.rst` and the whole sign-off runs 48 (tile) and 51 (top), record
*the second pass of both levels* (`runs/second_pass.rst`). The project's own
checks ran on the final netlists and on those two runs. Timing is
sign-off's, on its own extraction, at SS with 5% OCV and the specification's
uncertainty. `.ci/run` passed from a clean clone of f99aba5 in 31.2 minutes
on 5 threads.

| Target | Limit | Measured | Status |
|---|---|---|---|
| Sample clock at SS, 0.63 V, 100 C | 1.0 GHz | setup slack in `func`: tile +12.8 ps, top +4.4 ps (`scan_out[7]`); flat timing +5.76 ps | met |
| Hold at SS, TT and FF | 0 ps | tile +33.0 / +22.5 / +17.9 ps, top +42.5 / +25.2 / +14.9 ps, both modes; flat timing +14.94 ps at FF | met |
| Throughput | 10 samples per cycle per channel | `bench_channel_samples_per_cycle` 10 at both levels | met (bench) |
| Trigger latency | at most 12 cycles, fixed | `bench_trigger_latency_cycles` 11 for every record | met (bench) |
| Tile cells | 50,000 ceiling (25,000 planned) | 45,534 synthesized, 49,443 placed with taps, `BINS` 24 | planned size corrected to about 45,500 |
| Top cells of its own | 26,000 ceiling (13,000 planned) | 6,124 synthesized, 8,940 routed | met |
| Tile outline | 1.5:1 at 54% | die 123.984 x 83.160 um, core 121.824 x 81.000 um (1.504:1), 54.0% at the floorplan, 57.9% routed | met |
| Top outline | two rows of four, spine | die 528.606 x 198.720 um, core 526.446 x 196.560 um, spine 23.76 um, 80.9% routed with the tiles | met |
| Channels between tiles | at most 10 um | 7.97 to 8.02 um (`make check-final`) | met |
| SLVT share | at most 28% per level | tile 0.2%, top 0.2% (flow, routed) | met |
| Routing layers | tile M2 to M6; top signals to M7, M8 and M9 power only | as specified; the sample buses run north on M7 over the lower row; no router violation at either level | met |
| IR drop | 0.6% tile, 1.8% top at the workload (3% together at 1.25x) | tile 0.38%; top VDD 1.49%, VSS 1.79% with the tiles' 9.165 mW each; together at 1.25x VDD 2.34%, VSS 2.69% | met |
| Electrical | Liberty and SDC limits | tile met; top: `test_mode` drives six reset bypass gates with no buffer, 523 ps of slew against 320 ps | top open |
| Mutants | 85% of 30, 70% of 20 | tile 100% and 95%; top 29 of 30 and 19 of 20 | met |
| Coverage | 90% lines and branches | 100% and 100% at both levels | met |
| Scan | full scan, chains by location | tile 4 chains (839, 840, 840, 840), U-shaped to the pin edge; top 10 chains, 27,827 cells; shift simulation passes on the final netlists | met |

Open items (each also in `signoff/pending` where it is a check or a known
weakness):

- The top's `test_mode` port has no buffer: `buffer_ports` leaves ports
  under case analysis alone, and repair skips the constant net. A buffer
  put on the port by `insert_buffer` is the planned fix; it is not made.
- Five faults of the changed level-tracker rules, found by the second review
  (`doc/design_review.rst`, section 3), are not fixed: events enabled while
  the level error exceeds the threshold margins, a stale base level held by
  stray hits, events enabled while a level still walks, one-sided signals of
  low duty cycle never re-centred, and the enable's timing after an apply.
- Between a step of the levels and the re-centring of mid, runts are marked
  falsely (466 in 1,005 cycles at `DECAY` 1024 in the model). The model test
  stays in as a strict expected failure.
- An ECO that moves, resizes or adds cells did not converge in incremental
  detailed routing (350 violations after one pass, run 44; 220 at 70% of
  the first pass with the resized cells freed, run 45); the cause is not
  found. The tile's last 18.2 ps of setup were mended by swapping 43 cells
  to their SLVT twins, which needs no routing.
- The top's global router blocks every layer over a block, M7 too; the
  top's stages hand it the tile as a core cell for the call (see
  `flow/trigger_top/setup.tcl`). The detailed router reads the tile's
  obstructions as they are, and sign-off's `routing`, `lvs` and `drc` pass.
- The bridge's 64-cycle settling time after a `clk` reset is bounded only
  loosely by the bench; two top mutants (a broadcast register enable that
  only reloads the same value, timestamp bit 37) and one tile mutant (a
  bin's update enable stuck at 1, whose extra edges load the same count)
  cannot be reached.
- CI takes about 31 minutes, over its 20-minute aim, since the floorplan
  check needs the top placed.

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
