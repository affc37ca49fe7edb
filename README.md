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

The design is not signed off. The RTL is frozen at full size with all 32
macros, passes its twelve bench runs, and holds the fixes of both reviews of
the plan (R1 to R19 in [doc/design_review.rst](doc/design_review.rst)).

The drain is signed off. Built from the frozen RTL with the flow of commit
`13a2f66` (hold repaired with the kit's delay cells, and a repair stage on
its routed database) through scan, clock tree, routing and GDS, its
sign-off run passes every check in both modes (SIGNOFF PASS, setup
+11.8 ps at SS, hold +10.1 ps at FF, drop 0.213%; runs/drain_route.rst
section 9); the builds of commits `4551c30` and `acae371` passed as well.
The PE column's seventh build (flow of commit `0a2177d`) takes hold
repair with the kit's delay cells, which halves its hold buffers (2,606
against 5,085) and leaves the rows under its north pins at 88% in place
of 97%. Its detailed route then ended with no violation in five passes
(1 h 50 min), where the sixth build's route stopped at 578 violations in
that square. Its routed database reads setup +11.6 ps at SS and hold
+10.1 ps at FF on extracted parasitics with no slew violator, and the
final database is filled from it (runs/column_route.rst sections 11.6 and
11.7). Its sign-off run passes every check in both
modes (SIGNOFF PASS, setup +11.6 ps at SS, hold +10.1 ps at FF, drop
0.245%), so the column is signed off. The tile, built on the routed
views of both partitions (flow of commit `84fa33d`, run 10), is routed
without violations with a GDS. Its first full sign-off run ends SIGNOFF
FAIL: bench, coverage, mutants, placement, grid, macros, routing, LVS
and the constraint checks pass, while setup (-521.4 ps at SS), hold,
slew, port skew, clock slew and DRC (two V8 shapes of the grid) fail,
and seven checks stop on 366 nets named like instances. A copy with
those nets renamed passes equivalence, the RTL proof, gate-level
simulation, power (372.4 mW) and static drop (1.44% against 2.7%), with
hold -31.7 ps at FF. Run 12 (commit `4857040`) stopped in its global
route stage at an overflow of 295. With each copy of the north channel
registers packed over its column's pins, a tile built on early views of
both partitions (their hold stages) ended the same 80 rounds at an
overflow of 10 (section 11.6), and with a fiftieth in place of a
twentieth of M4 and M6 held back in the channels, at 2 (commit
`0a2177d`, runs/tile_route.rst section 11.7). Run 13, on the hand-off
views of both signed-off partitions, reaches no overflow in global
route with those settings, but only with about 165,000 um of detours
through the south channel, and reads -3,948.2 ps of setup at SS before
repair (section 11.8): the north channel carries up to 512 nets where
the plan counted about 339. A trial with the columns' instruction bus on
their south edges and the drain's north input registers over the drain
ends global route with no overflow in 15 rounds. The figures of this paragraph come from the
commits named in it.

![Routed tile](runs/pea_tile_routed.png)

## RTL Freeze

The RTL is frozen at commit `5648186`. A later RTL change needs a reason from
a report, a review or a failing test. Since the freeze, commit `c572c07`
leaves the unused lane bit out of the tile's south channel, because the
tile's sign-off run found its four registers unconstrained. At the
synthesized areas and the utilization targets (53% for the columns, 54%
for the drain), the outline is 541.296 x 274.320 um, a die area of
148,488 um2 (0.148 mm2), with each column 88.992 x 252.720 um and the
drain 61.776 x 252.720 um (`flow/floorplan.mk`, from `make outline`).

## Targets

The table below compares the targets with the measured figures. Each figure
names the run that made it (records in [runs/](runs/README.rst)). The drain
figures come from the RTL of commit `5648186` and the flow of commit
`13a2f66`; the others come from the commits that their
records name.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 888.8 ps, no negative slack | drain +11.8 ps (sign-off, extracted, flow `13a2f66`); column +11.6 ps (sign-off, extracted, flow `0a2177d`); tile -521.4 ps (sign-off, run 10, open) | `drain_route`, `column_route`, `tile_route` |
| Hold at FF | no negative slack | drain +10.1 ps (sign-off, flow `13a2f66`); column +10.1 ps (sign-off, flow `0a2177d`); tile -31.7 ps (sign-off checks on run 10 with its nets renamed, open) | `drain_route`, `column_route`, `tile_route` |
| Lane busy on the sustained layer | at least 75% | 63.1% with `LANES` = 2, and 61.7% to 62.8% with `LANES` = 4 over four seeds, each the total of four random instances (open) | `bench_lane_busy`, `bench_dealing` |
| Pass-through latency | at most 4 cycles | valid after edge n + 2, asserted for every beat; worst 2 edges over 1,500 beats | `test=passthrough`, `tile_route` |
| Selector pick and program counter update | one cycle | one cycle, no multicycle path | RTL, drain and column timing |
| `LANES` | 2 to 4 | 2 | `synth_lanes` |
| Cells, `pea_column` (each) | about 24,000 | 67,126 synthesized (open) | `synth_lanes` |
| Cells, `pea_drain` | about 19,000 | 37,436 synthesized (sign-off) | `drain_route` |
| Cells, `pea_tile` logic | about 11,000 | 26,534 synthesized, with a copy of the north channel registers for every column (open) | `make synth-tile`, `tile_route` |
| Outline | near 2 to 1, long west to east | 541.296 x 274.320 um, 1.97 to 1 | `floorplan_aspect` |
| Utilization at floorplan | 53% columns, 54% drain | 53.0%, 53.8%; drain 57% after routing, column 62% after its tree | `floorplan_aspect`, `drain_route`, `column_route` |
| Channels | at most 12 um | 11.664 um and 10.8 um | `floorplan_aspect` |
| Layers | partitions M1-M6, top M1-M7, M8-M9 power | drain and column routed on M2 to M6, tile on M2 to M7 | `drain_route`, `column_route`, `tile_route` |
| SLVT share | at most 28% | 0.0% column, 0.0% drain, 2.3% tile (placed) | `floorplan_aspect` |
| Static IR drop | 3% (2.7% top, 0.3% each partition) | drain 0.213% VDD, 0.210% VSS (sign-off, flow `13a2f66`); column 0.206% VDD, 0.245% VSS (sign-off, flow `0a2177d`); tile 1.301% VDD and 1.443% VSS (sign-off checks on run 10 with its nets renamed) | `drain_route`, `column_route`, `tile_route` |
| Clock skew at port registers | within 44 ps of the mean | drain 12.5 ps (sign-off, flow `13a2f66`); column 18.8 ps (sign-off, flow `0a2177d`); tile 121.2 ps at SS, 299 of 685 registers over (sign-off, run 10, open) | `drain_route`, `tile_route` |
| Coverage | 90% of lines and branches | 99.6% of lines, 99.4% of branches (tile bench, in CI) | bench coverage run |
| Routing, DRC, LVS | clean | drain: 0 router violations, DRC passed (on 37 of 182 windows), LVS passed; column: 0 router violations and 0 antenna violations, DRC and LVS passed (sign-off, flow `0a2177d`); tile: 0 router violations and 0 antenna violations on the routed views, LVS passed (partitions traced to their pins), DRC failed on 2 V8 shapes of the grid (on 308 of 1,540 windows) | `drain_route`, `column_route`, `tile_route` |

## Open items

Every miss is listed with its figure in [signoff/pending](signoff/pending).

- Lane busy on the sustained layer is 63.1% with `LANES` = 2 (61.7% to
  62.8% with `LANES` = 4) against 75%. The eight-flag selector bounds a lane near 72% at the stated densities, and the lock step
  of the PE rows costs the rest (design review R13 and R14). Dealing rows
  by cost across the whole layer gained 0.4 points and was not kept.
- The PE column's seventh build is routed without violations and filled
  from its route (runs/column_route.rst section 11.7). Its sign-off run passes (SIGNOFF PASS);
its first run listed only the four pending rows of the fourth build as
stale, which were removed. Its
  repair stage (`make column-eco`), which repairs hold to the 15 ps
  margin, stopped once more in its incremental route with DRT-1231 on a
  scan input pin of a net that the repair did not touch; it is no longer
  on the column's path to its final database, and why the router finds
  no access point there was not found. Run once more, its route passed
  its first pass without that stop and was then stopped by the machine's
  memory limit in its second pass (runs/column_route.rst section 12). The column's views were written
  from its signed-off final database, its scan shift simulation passes on
  both chains, and the target check on its final database meets every
  target (runs/column_route.rst section 11.8).
- The tile's first full sign-off run (run 10,
  [runs/tile_route.rst](runs/tile_route.rst), section 9) fails setup at
  SS by 521.4 ps at the row broadcast into columns 2 and 3, slew at 156
  pins (worst 1,406 ps at a long-wire buffer fed by a buffer that stood
  180 um outside its nets' box), hold (-31.7 ps at FF with all
  parasitics), output hold (-27.5 ps at FF, 271 of 329 outputs, worst
  `east_pass_tdata[122]`), port skew (121.2 ps
  against 44.4 at SS, 299 of 685 port registers) and clock slew (176.3 ps
  at TT, channel leaves routed on M2 and M3). Seven checks stopped on 366
  nets named like instances, which the tree stage now renames. Port
  budgets also lose about 90 ps to the 5% derate on clock paths of about
  780 ps that the reference and the capturing registers do not share.
- Four channel registers of run 10 took bit 1 of each column's
  `res_lane`, which the column drives low with two lanes: they were
  unconstrained and showed as asynchronous crossings. The RTL of commit
  `c572c07` leaves them out; run 12 has no sign-off run yet.
- The tile's mutants pass with five survivors. None of them changes a
  port or register of the tile, for the reasons in
  [runs/tile_mutants.rst](runs/tile_mutants.rst), so they stay listed.
  Tracing them found a ring refill that no case exercised, which the
  `word_order` case of `test=frames` now covers. A sixth, in the west
  stage's next-beat logic, moved `west_tready` by a cycle and is now
  caught by the `banks_full` rounds of `test=passthrough`.
- Run 12 of the tile ([runs/tile_route.rst](runs/tile_route.rst),
  section 11) gives every column its own copy of the north channel
  registers, so that the row broadcast reaches columns 2 and 3 from a
  register beside them, and all 683 port registers of its tree lie
  within 44.4 ps of the mean. The copies crowd the north channel: a trial
  global route of the tree with five rounds ended at an overflow of
  14,378, and layouts with a shared copy for columns 0 and 1 did worse.
  Its tree reads -182.2 ps of setup at SS in `func` (placement
  parasitics): hold repair at FF on the port inputs puts delay ahead of
  the whole `east_pass_tready` fanout (186 ps at SS), which the setup
  budget cannot carry. Its global route stage ran all 80 rounds and
  stopped at an overflow of 295 (section 11.4): 156 on one net from the
  west region's north end that the router took across column 0 at
  y = 53 um, where the column leaves no track, and 139 in the north
  channel between x = 60 and 200 um. The specification keeps the channels
  at 12 um at most, so the north channel (10.8 um) cannot grow much.
  Each copy now stands over its column's north pins, a 33 um stretch of
  the 89 um edge, in place of the column's whole width: on scratch views
  of the partitions, a trial global route of five rounds ended at an
  overflow of 2,102 against 7,587 with the copies spread (section 11.5).
  Abstracts of placed partitions (`TILE_VIEWS_FROM=placed`) have no
  clock tree and no longer give a tile tree worth judging; early views
  from the partitions' hold stages (`make LEVEL-early-views`,
  `TILE_VIEWS_FROM=early`) serve for trials. On them, the tile's global
  route ended 80 rounds at an overflow of 10 (run 12: 295), at the west
  end of column 1's copy, and its tree read -154.5 ps of setup at SS in
  `func` on placement parasitics, with 120 ps of skew between two of the
  top's registers in the west region and a west port register clocked
  102.5 ps before the mean arrival (section 11.6). On the hand-off views
  of both partitions (run 13, section 11.8) the global route reaches no
  overflow only with long detours, which cost timing: the north channel
  carries 344 to 512 nets across its cuts, and the south channel 131 to
  334. Relaxed layer adjustments and copies spread over each column's
  width were tried and not kept. With the column's 67 instruction pins
  moved to its south edge on a copy of its LEF, the north channel no
  longer overflows and setup before repair reads -131.3 ps at SS, but
  the south channel overflows by 110 under column 3, where the result
  buses to the drain pass. With the drain's north input registers also
  packed over the drain in the north channel, the global route ends in
  15 rounds with no overflow and the least wire of all trials, at
  -344.3 ps of setup at SS and -41.2 ps of hold at FF before repair, and
  its stage ends in 26 min at -323.6 ps of setup at SS with hold met at
  both corners. These two changes are the floorplan of the tile's next
  build; they
  change the plan's pin edges of the column, so the column must be built
  and signed off again with them. The tile's route, final
  database and sign-off run on the hand-off views are open, as are flat
  timing on the routed levels and the clock arrival script.
- The rounding ECO was tried on a copy of the routed drain
  ([runs/drain_rounding_trial.rst](runs/drain_rounding_trial.rst)). The
  signed-off drain keeps 99.3 ps at the quotient stage against the 120 ps
  kept for the ECO (`make eco-slack` on the build of runs/drain_route.rst
  section 9). The ECO revision itself is not made.
- The PE column, the drain and the top hold more cells than the plan
  estimated, because of the storage that the skipping selector and the
  four-lane drain need (runs/synth_lanes.rst).

## Tools

The project needs the machine's `signoff` command, which is its sign-off, and
OpenROAD, Yosys (with `read_slang`), Verilator, Icarus Verilog, KLayout and
Python 3 with pytest, with the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME`.

## Tests

The test command is `bash .ci/run`. It runs the model's unit tests, the unit
testbenches, the testbench and mutants through `signoff run --only
lock,design,bench,mutants` at every level, the flow of `pea_column` through
placement, `signoff run --early` at every level, the reset structure check,
and the floorplan and scan target check.

Coverage of the tile bench is measured in CI from RTL freeze on.

The project's own checks outside CI are `scripts/xprop/run.sh` (four-state
simulation after reset, which passes), `scripts/scan_shift/scan_shift.py` (a
pattern through every chain of a routed level, which passes on the signed-off
drain and column and on all twelve chains of the routed tile of run 10),
`scripts/flat_timing.sh` (the levels timed together, and two abutted tiles),
`scripts/clock_arrivals.sh` (clock arrival at the port and partition boundary
registers), `scripts/tile_regions.tcl` (mean clock arrival in each region of
the tile, run in OpenROAD with a stage's environment) and
`scripts/passthrough_latency.sh`.

## Build

`make help` lists the targets. `make synth-LEVEL`, `make LEVEL-place` and
`make LEVEL-report` build and report a level (LEVEL is `column`, `drain` or
`tile`), with results under `build/`. A partition continues through
`LEVEL-stitch`, `LEVEL-cts`, `LEVEL-grt`, `LEVEL-hold`, `LEVEL-route`,
`LEVEL-final` (GDS) and `LEVEL-views` (LEF, Liberty at SS, TT and FF,
netlist, SPEF and SDC). The drain's final stage takes the database of
its repair stage (`LEVEL-eco`: extraction, slew and hold repair and an
incremental route), the column's its route, and
`make signoff-LEVEL` runs the sign-off command on it. `make handoff` builds
the GDS and views of every level, and `make signoff` builds every level from
the RTL, runs the sign-off command on each and then the project's own
checks, and fails at the end if any of them failed. It takes hours.

## Documents

- [doc/specification.rst](doc/specification.rst): the specification, with
  clocking, budgets, power grid and ECO provision
- [doc/interface.rst](doc/interface.rst): ports, registers and the outcome of
  meeting requests
- [doc/design_review.rst](doc/design_review.rst): review findings and the
  tests that cover them
- [doc/integration.rst](doc/integration.rst): notes for chip integration
