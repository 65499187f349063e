# Falun-MXU

Falun-MXU is one matrix cluster of an automotive inference accelerator: a
residue-checked INT8 weight-stationary array of eight hardened tiles
(`mxu_tile`, 8 rows by 4 columns of PEs and five SRAMs each) and the cluster
logic (`falun_mxu`) that fills them from a 128-bit fabric port, drains their
32-bit partial sums back, holds the APB registers and reports faults. It is
built on ASAP7 with RVT and LVT cells only (no SLVT) for 800 MHz at the SS
corner. Every column sum is checked modulo 3, and a pass that fails a check
is replayed from its saved activations and weights.

![falun_mxu routed](runs/falun_mxu_route.png)

The routed cluster of the current RTL (base variant of run `rebuild-15b99b6`, before
its ECO passes): eight tiles in beige around the spine of cluster logic, with the
fabric ports' registers in the north strip above the two middle tiles, drawn by
`make top-picture-route`. `runs/mxu_tile_route.png` shows one routed tile of the
current RTL (run `rebuild-15b99b6`), drawn by `make tile-picture-route`.

The project needs the machine's `signoff` command (version 1.6d): it judges
what the flow built, at each level, and only its last line SIGNOFF PASS means
that a level is signed off. SIGNOFF OPEN, PARTIAL or FAIL do not. Where
`signoff` cannot judge something, the project's own checks below stand in,
and `signoff/pending` lists what is open with its reason.

## Targets and results

Figures are from the runs named in the last column; `runs/runs.rst` holds
the table of flow runs and a record of each.

| target (specification) | measured | run |
|---|---|---|
| main clock 800 MHz at SS, 0.63 V, 100 C, setup uncertainty 30 ps, 5% OCV | tile at the current RTL: +12.62 ps routed and in sign-off (its threshold-voltage ECO found no failing path; run `rebuild-15b99b6`). Top at the current RTL: rebuilt from synthesis on that tile, +0.13 ps after repair at the tree stage, +1.14 ps after global route, -85.80 ps routed (base variant, TNS -2.35 ns on 76 endpoints), -22.07 ps after its threshold-voltage ECO (336 cells to LVT, 4 endpoints), not yet closed (run `rebuild-15b99b6`). Top on the RTL before the drain-control mend: -67.50 ps on the routed base variant of run `top-route-365d3ee`, -31.1 ps after its threshold-voltage ECO, no routing ECO accepted. Top at RTL 98cde06: +15.77 ps in sign-off's slack check on the ecobf variant of run `top-eco-balance-2583fe0`; flat timing across the hierarchy +11.5 ps at SS | `rebuild-15b99b6`; `top-route-365d3ee`; `top-signoff-ecobf-2583fe0` |
| hold at FF with 8 ps uncertainty | tile at the current RTL: +8.7 ps in the flow's report, +12.31 ps in sign-off (run `rebuild-15b99b6`). Top at the current RTL: -34.51 ps on the routed base variant of run `rebuild-15b99b6` (137 endpoints, worst `u_fill.u_skid.out_data[70]` to `u_fill.root_data[70]`), before any routing ECO. Top on the RTL before the drain-control mend: -42.45 ps at FF on the routed base variant of run `top-route-365d3ee` (-38.0 ps after its threshold-voltage ECO); 174 endpoints fail at FF without margin, most from the north strip's fill registers into the spine (`runs/top-ecor-365d3ee.rst`). Top at RTL 98cde06: +9.69 ps at FF in sign-off on the ecobf variant of run `top-eco-balance-2583fe0`, both modes | `rebuild-15b99b6`; `top-ecor-365d3ee`; `top-signoff-ecobf-2583fe0` |
| latency from activation read to committed sum, at most 22 cycles | 18 | bench `+test=review` (latency), run `bench-faults-732dbca` |
| 256 MACs a cycle for the cluster, over adding passes | 256.00 on the adding streams of the `stagger`, `stagger_noreuse` and `stagger_shuffled` runs, and with a new weight set each pass and no reuse where the interface's stream rule places the weight beats: among the middle 32 refill beats on tiles in step and staggered, and on tiles in step also one after every fourth refill beat or a pass early. Outside the rule: 254.18 on staggered output tiles with the beats one after every fourth refill beat, 252.06 behind the first or the last 16 refill beats, 229.26 in one burst ahead of the refill (pending row `bench-weight-placement`) | bench `+test=stagger`, `+test=stagger_noreuse`, `+test=stagger_shuffled`, `+test=rates`, `+test=rate_weight_placement`, run `bench-rates-e217749` |
| 32 MACs a cycle for each tile | 32.00 for the slowest tile on the same streams | the same |
| across whole output tiles, at least the smaller of P/(P+1) and P/8 of peak | 256.00 on the staggered workload; 233.74 at P = 8 (floor 225.93) and 128.00 at P = 4 (floor 128.00) with alternating row ranges; without activation reuse on alternating row ranges 234.20 with the weights written once (floor 226.70) and 233.18 with a new weight set each pass (floor 226.73) | bench `+test=workload`, `+test=rates`, run `bench-rates-e217749` |
| no SLVT instance at either level | none: the platform copy has no SLVT view; 0 SLVT cells in the placed tile and top | `flow/platform.sh`, `make check-vt` on the placed databases of RTL 7abe2cf |
| RVT at least 25% of cells | tile 461 LVT of 64,097 cells (0.7%) in the routed netlist of run `tile-route-27a6a56`; top's cluster logic 40,667 RVT and 870 LVT (2.1%) on the ecobf variant of run `top-eco-balance-2583fe0`; with its eight tiles 4,558 LVT (0.8%); 0 SLVT | `make check-vt` on that variant |
| tile utilization 56%, about 1:1.5, routed on M1 to M5 | 56% at the floorplan, 59% routed with the tree and repair; top routing layer M5; no overflow (M2 48.89%, M3 37.05%) and no router violations | `make floorplan-check`, `tile-route-98cde06` |
| tile pins on the long edge facing the spine | south edge: fill pins west, drain pins east, clk in the middle | `make floorplan-check` |
| two rows of four tiles, bottom row mirrored, channels at most 10 um | R0 and MX as planned, tile 166.43 x 111.78 um, die 705.71 x 260.56 um, every channel 9.972 um, spine 24 um | `make check-floorplan-top CHECK_STAGE=5_1_grt`, run `top-route-98cde06` |
| fabric ports north; APB and faults west | as stated | `make check-floorplan-top` |
| static IR drop at most 3% (2.5% top, 0.5% tile) | tile 0.38% (VDD and VSS, 2.67 mV) at the current RTL (run `rebuild-15b99b6`); top 1.316% on VDD (9.21 mV at `u_tile7`) and 1.249% on VSS from the pad footprints, on the ecobf variant of run `top-eco-balance-2583fe0` (RTL 98cde06) | `rebuild-15b99b6`; `top-signoff-ecobf-2583fe0` |
| eight scan chains a tile, four at the top | tile: 8 chains of 821 or 822 flops, and a pattern shifts through all 8 on the routed tile; top: 2,635, 2,636 and 2,636 flops on clk and 83 on pclk, stitched by clock gate and place, and a pattern shifts through all 68 chains (the top's 4 and the tiles' 64) on the routed tops of runs `top-route-98cde06`, `top-route-39b7737`, `top-route-bc092e6` and `top-route-684904d`, each chain on one clock | `make check-scan-tile CHECK_STAGE=6_final` on run `tile-route-98cde06`; `make check-scan-top` on runs `top-route-98cde06`, `top-route-39b7737`, `top-route-bc092e6` and `top-route-684904d` |
| coverage of lines and branches, 90% at each level | tile 100% of 663 lines and 100% of 300 branches; the top's coverage check passes (two branch arms missed: the test-mode reset bypass and one register read default) | `tile-signoff-98cde06`; `signoff run --only coverage` at the top, RTL 98cde06 |
| tile about 27,000 cells, cluster logic about 14,000 | tile 56,131 (placed); cluster 28,510 (placed, tiles aside) | `make check-vt` |
| sign-off of both levels (SIGNOFF PASS) | tile at the current RTL: SIGNOFF PASS with `--record` on the eco variant of run `rebuild-15b99b6`, 28 checks passed (setup +12.62 ps, hold +12.31 ps, port skew 23.9 ps against 62.5, clock slew 36.1 ps, IR 0.38%, drc 0 on 41 of 204 windows, bench 15 of 15, gatesim 24 of 24, mutants 29 of 30 and 19 of 20). Top at the current RTL: not signed off. Top, RTL 98cde06 (flow of commit a12a27c): SIGNOFF PASS with `--record` on the ecobf variant of run `top-eco-balance-2583fe0`, 29 checks passed, among them slack (30 of 30), clocks (port skew 22.5 ps against 62.5), drc (0 on 384 of 1,917 windows), lvs, IR (1.316%), equiv, bench (16 of 16), gatesim (24 of 24), coverage, power (475.8 mW) and mutants (28 of 30, 19 of 20). Not from a clean `make signoff`: the last clean run was at commit cda7435 | `rebuild-15b99b6`; `top-signoff-ecobf-2583fe0`, `signoff-clean-cda7435` |

## Status

**The tile is signed off at the current RTL; the top is not.** Both levels gave SIGNOFF
PASS with `--record` on their final layouts of RTL 98cde06 (runs
`tile-signoff-27a6a56` and `top-signoff-ecobf-2583fe0`), and the RTL has
changed since: the staggered-stream fix (commit ad8196d), the fixes of
six design faults seen at the cluster's ports (run `bench-faults-732dbca`),
the fill port's head load and kept fill-tree copies (commit 82b9b44), and
the drain engine's held slots from the cycle a row waits (commit 7148461,
run `bench-rates-e217749`).

- The tile was rebuilt on the current RTL (run `rebuild-15b99b6`): routed
  at +12.62 ps of setup and +8.7 ps of hold with no router violation, and
  SIGNOFF PASS with `--record` on its eco variant (28 checks; setup
  +12.62 ps, hold +12.31 ps, port skew 23.9 ps, clock slew 36.1 ps, IR
  0.38%, drc 0, mutants 29 of 30 and 19 of 20).
- The top was built again from synthesis on that tile's views in the same
  run: +0.13 ps after repair at its tree stage, no overflow and +1.14 ps
  after global route, and a detailed route with no violation in 49 min on
  14 threads. Routed, the base variant reads -85.80 ps of setup (76
  endpoints), -34.51 ps of hold (137 endpoints, the fill skid registers
  into the fill root as on the last top) and 10 slew violations. Its
  threshold-voltage ECO (`make top-eco`) swapped 336 cells to LVT and left
  -22.07 ps of setup on 4 endpoints, with hold as it was. Its routing ECO,
  last threshold-voltage pass, sign-off and own checks on a final layout
  are not done, so the release 1.0 is not made.
- The top's last routed layout, on the RTL before the drain-control mend
  (run `top-route-365d3ee`), has no accepted routing ECO. The ECO's router
  stops on pins without access (DRT-1231) on the SE pins of three drain
  flops that the ECO does not touch, and within one session it keeps the
  stopped try's violations, which is where the 513 and 2,936 violations
  of its refused runs came from (`runs/top-ecor-365d3ee.rst`). The ECO now
  sizes slew drivers in place, repairs hold to 5 ps, and routes in
  sessions of its own from the edited database. A full reroute in such a
  session was stopped before it ended, so the ECO is not yet shown to
  route clean.

## What is open

- The top on the current RTL (run `rebuild-15b99b6`, routed at -85.80 ps
  of setup and -34.51 ps of hold): its ECO passes, its sign-off, its own
  checks and the pin map. Its routing ECO is
  not yet shown to route clean (`runs/top-ecor-365d3ee.rst`): the router
  stops on SE pins of drain flops that the ECO does not touch, and the
  full reroute that follows three such stops was not run to its end. On
  the layout of run `top-route-365d3ee` the north strip's port registers
  were clocked up to 151 ps before the spine's fill registers at FF,
  because a chain of delay buffers speeds up more from SS to FF than the
  spine's long repeated wires; 174 endpoints failed hold there without
  margin.
- Weight beats of a new weight set outside the interface's stream rule
  keep a tile below one vector a cycle: 254.18 MACs a cycle on staggered
  output tiles with the beats one after every fourth refill beat, 252.06
  behind the first or the last 16 refill beats, 229.26 in one burst ahead
  of the refill (run `rate_weight_placement` of `make sim`, run
  `bench-rates-e217749`). Row `bench-weight-placement`.
- A stimulus that was not kept, of staggered output tiles with descriptor
  beats in random order and weights written once, read 241.42 MACs a cycle
  (seed 1), with the tiles running a few cycles apart. The bench's
  `stagger_shuffled` run, written to that description, reads 256.00 on
  seeds 1 to 17, so the case is neither confirmed nor refuted. Row
  `bench-stagger-drift`.
- The top's port-register skew check (`make check-skew-top`, own limit
  30 ps) fails in its second half. On the tree of run `top-route-365d3ee`
  the cluster's port registers lie 19.6 ps from their mean, but the
  tile-facing registers of five tiles lie 31.9 to 52.3 ps from theirs, the
  latest being drain buffer output registers. The fill tree's column
  registers, the extremes before, are no longer merged. Routed (base
  variant), the port registers read 66.2 ps and the tile-facing sets 36.0
  to 80.5 ps; the first routing ECO balances the port leaves on the
  extracted wires. Row `check-skew-top`.
- The views against flat timing (`make check-view-flat`, 5 ps) fail on the
  routed base variant of run `top-route-365d3ee`: out of the tiles the views
  read up to 7.2 ps better in setup at SS (26.2 ps on the last signed-off
  top, before the tile's output buffers stood at their pins) and 25.8 ps in
  hold at SS. A view has one late delay table for each output arc, which the
  installed OpenSTA cannot widen, so the routing ECO repairs hold with a
  guard. Row `check-view-flat`.
- The top's pin placer packed the fill pins into 14.4 um and the drain pins
  into 49.2 um of the 136 um that `pins.tcl` gives each on run
  `top-route-2583fe0` (the plan's top pins); the pin map of the current top
  is not yet written.
- The bench confirms each protocol-model case's timing at the cluster's
  ports, except two that only a probe of a scratch copy saw and two that
  cannot be set up from the ports (`runs/bench-directed-7879e4e.rst`).
- Mutants: sign-off's check passes on the tile at the current RTL (run
  `rebuild-15b99b6`, survivors 0 and 96) and passed on the top at commit
  82b9b44 (survivors 5 and 22); the top's mutants were not run on the
  current RTL here (CI runs them). Each survivor is argued not to be visible
  at the ports, from the RTL, and not proved.
- The bench's replay-limit scenario checks the limit that a tile started
  with, since a new `CONFIG` value's arrival at the tile cannot be seen at
  the ports; no test writes a once setting while an earlier weight flip is
  still armed.
- The -2924.2 ps that the last threshold-voltage pass of commit cda7435
  printed is not explained.
- CI: the last landed CI passed in 1,660 s. It was not run on a clean
  clone of this session's commits before landing, since the cores were
  taken by the rebuild. `signoff run --only lock,design,bench` at the top
  passed on the RTL and bench of commit c5ee073 (bench 16 of 16, 431 s).
- drc runs on 384 of the top's 1,917 windows in each sign-off run.
- The tile's `drain_last` output has no reset; the four-state check judges
  it only while `drain_valid` is 1.
- The tile's SRAM views are typical only, so every SRAM figure is an
  estimate (the derate is derived in `doc/plan.rst`).

## RTL freeze

The RTL was frozen at commit 98cde06. A later change to `rtl/` needs a
reason from a report, a review finding or a failing test, named in its
commit message. Such changes followed: the staggered-stream fix of commit
ad8196d, for the failing bench run `stagger_noreuse` (design review row
28), the fixes of six design faults, each for a failing bench scenario
(run `bench-faults-732dbca`), and the drain engine's held slots, for the
failing bench scenario `rate_output_tiles_new_weights` (run
`bench-rates-e217749`). The signed-off layouts in `runs/` are of
98cde06.

## Own checks

Each was seen to fail once on a bad input (`make check-selftest` repeats
that for the scripts of `mk/checks.mk`).

On the routed tile of run `tile-route-98cde06` the tile's own checks pass:
the scan shift through all 8 chains (821 or 822 flops, 0 of 256 bits
wrong), the port registers' clock (311 registers, 372.5 to 402.6 ps,
15.2 ps from the mean against 30) and the floorplan check on the final
database; on the tile rebuilt from the committed files they pass again
with the same figures. On the ecof variant of run `top-route-ce637ad` the
top's Vt count, floorplan check and scan shift (68 chains) pass, and the
port-register skew fails as listed above (`runs/top-eco-route-ce637ad.rst`);
flat timing passes on it once the last pass reads flat timing
(`runs/top-flat-eco-ce637ad.rst`). On the ecobf variant of run
`top-eco-balance-2583fe0` (the current final layout) the four-state, Vt,
floorplan, scan (68 chains) and flat timing checks pass, and the view and
the top's port-skew checks fail as listed above
(`runs/top-signoff-ecobf-2583fe0.rst`).

| check | what it holds | seen to fail on |
|---|---|---|
| `flow/platform.sh check` | the platform copy has no SLVT view or reference | a planted SLVT Liberty and a config line |
| `scripts/vt_count.py` (`make check-vt`) | no SLVT cell at either level, RVT at least 25% | a cell renamed to SLVT |
| `scripts/check_floorplan.tcl` | the tile's utilization, aspect, keep-outs, pin sides, macro orientation, chains, routing layers | an R0 activation SRAM, a drain pin moved west and M6 as top layer |
| `scripts/check_floorplan_top.tcl` (`make check-floorplan-top`) | the top's utilization, channel widths, spine, tile orientation and pin sides | `u_tile4` rotated to R0 |
| `flow/mxu_tile/place_check.tcl` | no unconstrained endpoint, unmatched constraint, illegal macro or unconnected supply after global placement | buffers added after the grid without a supply |
| `flow/mxu_tile/views.tcl` | the tile model's clock tree path lies within its registers' arrivals | a latency zeroed at the tree stage |
| `scripts/flat_timing.tcl` (`make check-flat-timing`) | setup and hold across the hierarchy in OpenSTA, both modes, SS and FF, each tile's SPEF by instance after the top's, every loaded driver fully annotated, every scan input timed in shift; slew and load against their Liberty limits on every pin of every net across a tile's edge | a missing SPEF, one tile's SPEF read twice and another's not at all, scan_en's case left on its port in shift, a 20 ps slew limit (`flat_boundary_slew`); the base variant of the rebuilt design of commit 7143c9a, with three pins over 320 ps at SS |
| `scripts/view_flat_slacks.tcl`, `scripts/view_flat_compare.py` (`make check-view-flat`) | at every tile pin, the slack that the top reads with the tile's views is at most 5 ps above flat timing's, setup at SS and hold at SS and FF | a table with one pin removed; the base variant of the rebuilt design of commit 7143c9a (views up to 64.6 ps optimistic) |
| the outline goal in `flow/*/floorplan.tcl` | each level's die within the die-area goal of its locked limits | the tile's floorplan with the goal set to 10,000 um2 |
| `scripts/scan_chains.py`, `tb/scan_shift_*` (`make check-scan`) | a pattern shifts through every chain of both levels, and each chain stays on one clock | chain lengths off by one, a cut SI pin at each level, a pclk flop moved onto clk |
| `tb/xcheck_falun_mxu_tb.sv` (`make check-xcheck`) | no control output is X or Z after reset in Icarus, including a second reset while idle | a run that skips `rst_n` |
| `scripts/port_clock_skew.tcl` (`make check-skew`) | the clock arrival at port registers against the tree's mean | a database without a tree |
| `mk/coverage.mk` (`make coverage`) | line and branch coverage of the bench at both levels, at least 90% | counts set to zero |
| `make model` | the two Murphi models pass, and each of five one-rule variants fails with its error | each variant, on every run |
| the bench's stream rules | every stream the bench sends keeps the interface's ordering rules | streams breaking rules 1, 2 and 3 |
| the proof in `flow/falun_mxu/eco.tcl` (`make top-eco`, `make top-eco-final`) | the ECO added, removed and moved no cell, changed each master only to its other Vt, and left every routed net its wire | one buffer sized up (FLW-0965); the real ECO on run `top-route-684904d`, which lost 110 wires (FLW-0966) |
| the proof in `flow/falun_mxu/eco_route.tcl` (`eco_route_proof` in `eco_common.tcl`, `make top-eco-route`) | no cell that the routing ECO did not change moved, the router left no violation, every net is routed | a cell moved by one site (FLW-0982), a net without its wire (FLW-0984), a router count of 1 (FLW-0983, the branch only), each on the ecor database of run `top-route-ce637ad` (`make top-eco-route-selftest`), which passes unchanged |

## Using it

The project needs these tools on `PATH`: `signoff` (the project's sign-off
command, version 1.6d), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`),
Yosys with `read_slang`, Verilator, Icarus Verilog and KLayout. `make model`
also needs Rumur (Debian package `rumur`).

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: runs `make ci` |
| `make ci` | sign-off's lock, design, bench, coverage and mutants checks at both levels, the model's tests, the tile's flow through global placement with the Vt and floorplan checks, the tile's views, the top's synthesis and `signoff run --early` at both levels |
| `make sim` | the sixteen bench runs in Verilator, with their figures; the bench is built at -O0 (191 s of runs at commit e217749 on one core), and `rate_weight_placement` fails (pending row `bench-weight-placement`) |
| `make model` | the two Murphi models (outside CI, about three minutes) |
| `make tile-final`, `make tile-views TILE_VIEW_ODB=...`, `make top-final` | the flow stage by stage to GDS; each stage saves its database under `build/flow/` |
| `make tile-eco` | the tile's threshold-voltage ECO on its routed database (RVT to LVT on failing setup paths, no new wire), as the eco variant, the tile's final layout |
| `make top-eco`, `make top-eco-route`, `make top-eco-final` | the top's first three ECO passes on the routed top, as the eco, ecor and ecof variants; the ecof pass first reads flat timing (`scripts/flat_eco_cells.tcl`) |
| `make top-eco-balance`, `make top-eco-balance-final` | a second routing ECO on the ecof variant (port-leaf balance on the routed tree, slew on routed wires, hold, an incremental route) and the threshold-voltage pass after it, as the ecob and ecobf variants; ecobf is the final layout |
| `make top-eco-route-selftest` | the routing ECO's proof on bad edits of the ecor database |
| `make checks` | the own checks above on the final databases |
| `make top-tile-boundary` | the slew at every tile input and the load on every tile output of the top (`TOP_BOUNDARY_STAGE`), from which the tile's port loads are derived |
| `make signoff` | both levels from a clean flow to GDS, `signoff run` of both, and the own checks (outside CI, hours) |
| `make handoff` | the hand-off folder of both levels in `build/handoff` (GDS, abstracts, Liberty, netlists, sign-off's SPEF and SDC, timing, IR and Vt reports, a manifest); it stops on a view that is missing, empty or older than its database (`make handoff-selftest`) |
| `make pin-map` | `doc/pin_map.rst`, the cluster's outline, tiles and pins by bus, from the top's final database |

`build/` may be a link to a cache folder. Nothing in the repository depends
on files outside it and the installed tools.

## Layout

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/macros/` holds our simulation models of the three kit SRAMs |
| `tb/` | the self-checking top-level testbench, and the benches of the scan and four-state checks |
| `model/` | the Python reference model, its tests and case generator, and the Murphi models |
| `constraints/` | SDC for each level and mode |
| `flow/` | the platform copy without SLVT, the ORFS configuration and hooks of each level, the shared scan stitcher and the picture scripts |
| `scripts/` | the own checks |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `doc/` | the plan, the interface, the integration notes with the generated pin map, the protocol models and the design review |
| `runs/` | the run table, a record of each run that decided something, and layout pictures |
