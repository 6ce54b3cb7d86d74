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

The design is **not signed off**. The last whole `signoff run` of each level
is from the second pass: the tile ended in **SIGNOFF PASS** (run 48, 27
checks), the top in SIGNOFF FAIL (run 51) on `electrical` (the unbuffered
`test_mode` net, 523 ps of slew against 320 ps) and on a stale pending row
for `drc`. The table below gives the figures of those runs, made by `make`
with the flow of commit f99aba5 on the RTL frozen at 859460f (record *the
second pass of both levels*, `runs/second_pass.rst`).

The closure pass since then (record *the closure pass*,
`runs/closure_pass.rst`) changed the design and the flow, and no whole
sign-off run has been made of either level since:

- The level tracker is now a lock state machine (acquiring, locked,
  holding, re-centring) with a lock window register, and the tile's units
  take reset through registers of their own, one cycle behind `rst_n`. Two
  reviews of the rules are in `doc/design_review.rst` (sections 3 and 4).
  The specification, the reference model, the RTL and both benches follow
  them.
- The flow repairs setup 20 ps beyond zero. The tile on the new tracker
  (run 53, RTL of 21bda08) read +27.1 ps of setup and +16.1 ps of hold on
  its extracted wires, with no routing violation and nothing for the ECO to
  mend, where the old flow read -32.5 ps (run 52). The top on the second
  pass's tile views (run 54) read +65.9 ps of setup in sign-off's `slack`,
  against +4.4 ps.
- `test_mode` is buffered and its net repaired with its case analysis
  lifted (run 54 showed that one buffer at the port was not enough: 549 ps).
- The top's grid has four M8 and M9 straps under every bump pad, which took
  the top's VSS drop from 1.79% to 1.22% on run 51's routed top.
- The ECO stage routes resized and added cells to no violation (record *ECO
  routing on the routed tile*).

`make signoff` was started from a clean clone (run 52) and stopped at the
tile's ECO stage, before its fix, so it has not been shown end to end.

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

- The RTL in this tree (that of 21bda08) carries the tracker rules of
  dc3528d; their revision after the second review (52e4817: clears of
  eight edges, loss of lock clearing the levels, sorting, the enable held by
  the lock condition, two-group re-centring, reset of the threshold pipeline
  and mode tree, rounded filter step) is written (commits 1d5ed26 to
  fd15eda) but reverted (fc8dac5) until it has been through `make test`. The benches already test the
  revision, so `bench` fails at both levels (five tile runs, the top's
  workload run), and `coverage` and `mutants` cannot run; all six are in
  `signoff/pending`.
- No whole sign-off run of either level on the new tracker, and no clean
  `make signoff` end to end. The tile of run 53 is routed and extracted but
  not signed off; its die is 125.280 x 84.240 um (10,553.6 um2, goal
  10,600).
- The top's die and bump feed points follow the tile's new outline
  (125.280 x 84.240 um at run 53's floorplan), so
  `signoff/trigger_top.power.toml` must be written again by
  `make power-sources` from the next routed top before `make signoff-top`
  passes its `power-sources-check`.
- After a step of the levels, runts are still marked until lock is lost
  (11 in the model with PRBS7 and 8 codes of noise, against 466 before);
  the model test stays in as a strict expected failure.
- On an idle line one histogram goes quiet and events are held off, so rare
  pulses on an idle line are caught in manual mode only.
- The top's timing model carries only the late clock-to-output arrival, so
  it is optimistic for hold (by up to 249 ps on `reg_rdata`); see the
  integration notes.
- Three mutants cannot be reached (two at the top, one in the tile), as
  before.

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
`make THREADS=8` sets the thread count, which repeats a run exactly. The
placed tile's views (`TILE_VIEWS=build/channel_tile/views_placed`) let the
top's flow run before the tile is routed; CI uses them.
