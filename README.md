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

![Placed channel tile](runs/channel_tile_place.png)

## Status

The design is **not signed off**. Both levels are placed at full size on
their designed floorplans and meet setup at SS after placement. Clock trees,
routing, GDS, the hand-off views beyond the placed tile's abstract and timing
models, IR analysis and a whole `signoff run` are the next phase, and every
check that needs them stands open in `signoff/pending`.

The table gives the targets against the measured results. Placement figures
come from runs 18 and 19 of `runs/runs.rst`, made by `.ci/run` from a clean
clone of commit be2f335, and from run 17 for the top with its S1 capture
fences (the flow of commit e74bd25). Bench and mutant figures come from `signoff run
--only lock,design,bench,mutants` at commit d3568ef.

| Target | Limit | Measured | Status |
|---|---|---|---|
| Sample clock at SS, 0.63 V, 100 C | 1.0 GHz | placed setup WNS with ideal clocks: tile -0.3 ps, top +112.0 ps (+114.9 ps with fences) | within the -50 ps placement target; no tree or routing yet |
| Hold at SS and FF | 0 ps | tile -9.5 ps at SS before the tree and hold repair; FF not timed yet | open |
| Throughput | 10 samples per cycle per channel | `bench_channel_samples_per_cycle` 10 at both levels | met (bench) |
| Trigger latency | at most 12 cycles, fixed | `bench_trigger_latency_cycles` 11 for every record | met (bench) |
| Tile cells | 50,000 ceiling (25,000 planned) | 43,846 synthesized, 44,631 placed, `BINS` 24 | planned size corrected to about 43,000 |
| Top cells of its own | 26,000 ceiling (13,000 planned) | 5,806 synthesized, 7,501 placed (7,664 with fences) | met |
| Tile outline | 1.5:1 at 54% | 123.1 x 82.6 um (1.49:1), 54.0% at floorplan, 54.9% placed | met |
| Channels between tiles | at most 10 um | 8.0 um | met |
| SLVT share | at most 28% per level | tile 1.7%, top 0% after placement | met at placement |
| Top routing layers | signals to M7, M8 and M9 power only | set in the flow, not routed yet | open |
| IR drop | 0.6% tile, 1.8% top at 1.25x load | not analysed yet | open |
| Mutants | 85% of 30, 70% of 20 | tile 49 of 50 caught; top 29 of 30 and 19 of 20 | met |
| Coverage | 90% lines and branches | not measured yet (from RTL freeze) | open |

Open items beyond the sign-off checks:

- Five faults of the changed level-tracker rules, found by the second review
  (`doc/design_review.rst`, section 3), are not fixed: events enabled while
  the level error exceeds the threshold margins, a stale base level held by
  stray hits, events enabled while a level still walks, one-sided signals of
  low duty cycle never re-centred, and the enable's timing after an apply.
- Between a step of the levels and the re-centring of mid, runts are marked
  falsely (466 in 1,005 cycles at `DECAY` 1024 in the model). The model test
  stays in as a strict expected failure.
- The bridge's 64-cycle settling time after a `clk` reset has no test that
  fails without it, and two top mutants cannot be reached by any bench (a
  broadcast register enable that only reloads the same value, timestamp bit
  37); one tile mutant is a clock enable whose extra edges load the same
  count.
- The placed tile's worst paths are the histograms' halving decision and the
  reset into the hit counts (run record *worst paths of the placed tile*);
  both are RTL restructurings planned before the clock tree.
- CI takes well over its 20-minute aim, since the floorplan check needs the
  top placed, and the top needs the placed tile's views.


## Documents

| Document | Contents |
|---|---|
| `doc/specification.rst` | the specification and plan: units, pipeline, reset, floorplan, clocking, size |
| `doc/interface.rst` | ports, registers and the outcome where requests meet |
| `doc/design_review.rst` | review findings and the test or run covering each |
| `runs/` | the table of runs and a record of each run that decided something |

## Building and testing

The project needs the installed tools of its machine: Yosys (with `read_slang`),
OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3 with pytest,
and the sign-off command `signoff`, which is the project's sign-off. Only a run
of `signoff` that ends in SIGNOFF PASS counts as signed off.

The test command is

    make test

which runs the reference model's tests, `signoff run --only lock,design,bench`
at both levels and the four-state reset simulation of both levels.
`.ci/run` runs it, then the tile flow through global placement, the floorplan
check and `signoff run --early` at both levels.

| Target | Result |
|---|---|
| `make synth-tile`, `make place-tile` | tile netlist and placed database under `build/channel_tile/` |
| `make views-tile` | tile abstract and timing models, one corner per session |
| `make synth-top`, `make place-top` | top netlist and placed database under `build/trigger_top/` |
| `make check-floorplan` | floorplan and scan targets of both placed levels |
| `make early` | `signoff run --early` at both levels |
| `make model` | the reference model's tests |
