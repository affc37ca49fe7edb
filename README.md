# Abashiri-PEA

Abashiri-PEA is the sparse INT8 convolution tile of an inference accelerator,
built in ASAP7 at 1.125 GHz. A tile takes sixteen-channel activations on its
west edge, forwards every beat east to the next tile, and computes a 3 x 3 or
1 x 1 convolution layer on a 4 x 4 array of processing elements that skip
every MAC whose activation or weight is zero. Filters are spread over the four
PE columns by nonzero weight count, and the drain requantizes the sums to INT8
and streams 16-byte output lines east. The tile has three levels: `pea_tile`
(front end, load port, scheduler, sequencer and control), `pea_column`
(placed four times) and `pea_drain`, with 32 SRAM macros.

![Placed tile](runs/pea_tile_placed.png)

## Status

The design is not signed off. The RTL is complete at full size with all 32
macros and passes its self-checking testbench, and every level is synthesized
and placed on its designed floorplan. The PE column and the drain meet setup at
SS after placement; the tile's own output ports do not yet. Clock trees,
routing, GDS and the full sign-off runs are the next work.

The table below compares the targets with the measured figures. Each figure
names the run that made it (records in [runs/](runs/README.rst)). The figures
are from commit `2fbb1fd`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, placed, ideal clocks | 888.8 ps, no negative slack | column +20.3 ps, drain +81.8 ps, tile -348.8 ps on its ports and port registers (open) | `floorplan_aspect` |
| Lane busy on the sustained layer | at least 75% | 63.1% (open) | `bench_lane_busy` |
| Pass-through latency | at most 4 cycles | valid after edge n + 2, asserted for every beat | `test=passthrough` |
| Selector pick and program counter update | one cycle | one cycle, no multicycle path | RTL, placed timing |
| `LANES` | 2 to 4 | 2 | `synth_lanes` |
| Cells, `pea_column` (each) | about 24,000 (48,000 planned) | 67,126 synthesized, 65,682 placed (open) | `synth_lanes`, `floorplan_aspect` |
| Cells, `pea_drain` | about 19,000 (38,000 planned) | 38,813 synthesized, 38,247 placed | `synth_lanes`, `floorplan_aspect` |
| Cells, `pea_tile` logic | about 11,000 (22,000 planned) | 24,736 synthesized (open) | `floorplan_aspect` |
| Outline | near 2 to 1, long west to east | 541.296 x 274.320 um, 1.97 to 1 | `floorplan_aspect` |
| Utilization at floorplan | 53% columns, 54% drain | 53.0%, 53.8% | `floorplan_aspect` |
| Channels | at most 12 um | 11.664 um and 10.8 um | `floorplan_aspect` |
| Layers | partitions M1-M6, top M1-M7, M8-M9 power | partitions held to M6 by the target check | `place_checks` |
| SLVT share | at most 28% | 0.0% column, 0.0% drain, 2.3% tile | `floorplan_aspect` |
| Static IR drop | 3% (2.7% top, 0.3% each partition) | not run | |
| Hold at FF, routing, DRC, LVS, power | clean | not run | |

## Open items

- Lane busy on the sustained layer is 63.1% against 75%. The eight-flag
  selector bounds it at 78.5% for a flag density of 0.175, and the zero
  padding and the lock step of the columns cost the rest (design review R13).
- The PE column, the drain and the top hold more cells than the plan
  estimated, because of the storage that the skipping selector and the
  four-lane drain need (runs/synth_lanes.rst). `LANES` is 2.
- The tile's output ports miss their 235 ps budget from the last register to
  the pin: the ready and valid outputs are gated by the synchronized core
  reset, which crosses the tile, and the port registers are not yet held next
  to their pins.
- The top's mutants are caught at exactly the bar (26 of 30 over all
  modules); the survivors are listed in the mutants report of each run.
- Clock tree synthesis, scan chain stitching, routing, GDS, DRC, LVS, power,
  IR drop, coverage, gate-level simulation, the ECO revision and the full
  sign-off runs have not been run.

## Tools

The project needs the machine's `signoff` command, which is its sign-off, and
OpenROAD, Yosys (with `read_slang`), Verilator, Icarus Verilog, KLayout and
Python 3 with pytest, with the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME`.

## Tests

The test command is `bash .ci/run`. It runs the model's unit tests, the
testbench and mutants through `signoff run --only lock,design,bench,mutants`
at every level, the flow of `pea_column` through placement, `signoff run
--early` at every level, and the floorplan and scan target check.

## Build

`make help` lists the targets. `make synth-LEVEL`, `make LEVEL-place` and
`make LEVEL-report` build and report a level (LEVEL is `column`, `drain` or
`tile`), with results under `build/`.

## Documents

- [doc/specification.rst](doc/specification.rst): the specification, with
  clocking, budgets, power grid and ECO provision
- [doc/interface.rst](doc/interface.rst): ports, registers and the outcome of
  meeting requests
- [doc/design_review.rst](doc/design_review.rst): review findings and the
  tests that cover them
- [doc/integration.rst](doc/integration.rst): notes for chip integration
