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
| main clock 800 MHz at SS, 0.63 V, 100 C, setup uncertainty 30 ps, 5% OCV | tile: +12.62 ps routed and in sign-off (its threshold-voltage ECO found no failing path). Top: +4.72 ps in sign-off's slack check on its final ecod variant, and +4.7 ps in flat timing across the hierarchy at SS; the flow's own report reads -7.50 ps on the two `fill_valid` to `u_fill.restart_lost` endpoints, which both pass | `rebuild-15b99b6` |
| hold at FF with 8 ps uncertainty | tile: +8.7 ps in the flow's report, +12.31 ps in sign-off. Top: +2.09 ps at FF in sign-off (both modes) and +2.1 ps in flat timing on the ecod variant; the flow's report reads -5.45 ps on 5 endpoints | `rebuild-15b99b6` |
| latency from activation read to committed sum, at most 22 cycles | 18 | bench `+test=review` (latency), run `bench-faults-732dbca` |
| 256 MACs a cycle for the cluster, over adding passes | 256.00 on the adding streams of the `stagger`, `stagger_noreuse` and `stagger_shuffled` runs, and with a new weight set each pass and no reuse where the interface's stream rule places the weight beats: among the middle 32 refill beats on tiles in step and staggered, and on tiles in step also one after every fourth refill beat or a pass early. Outside the rule: 254.18 on staggered output tiles with the beats one after every fourth refill beat, 252.06 behind the first or the last 16 refill beats, 229.26 in one burst ahead of the refill (pending row `bench-weight-placement`) | bench `+test=stagger`, `+test=stagger_noreuse`, `+test=stagger_shuffled`, `+test=rates`, `+test=rate_weight_placement`, run `bench-rates-e217749` |
| 32 MACs a cycle for each tile | 32.00 for the slowest tile on the same streams | the same |
| across whole output tiles, at least the smaller of P/(P+1) and P/8 of peak | 256.00 on the staggered workload; 233.74 at P = 8 (floor 225.93) and 128.00 at P = 4 (floor 128.00) with alternating row ranges; without activation reuse on alternating row ranges 234.20 with the weights written once (floor 226.70) and 233.18 with a new weight set each pass (floor 226.73) | bench `+test=workload`, `+test=rates`, run `bench-rates-e217749` |
| no SLVT instance at either level | none: the platform copy has no SLVT view; 0 SLVT cells in the placed tile and top | `flow/platform.sh`, `make check-vt` on the placed databases of RTL 7abe2cf |
| RVT at least 25% of cells | tile 447 LVT of 65,168 cells (0.7%); top's cluster logic 42,232 RVT and 623 LVT (1.5%); with its eight tiles 4,199 LVT (0.7%); 0 SLVT | `make check-vt` on the ecod variant of run `rebuild-15b99b6` |
| tile utilization 56%, about 1:1.5, routed on M1 to M5 | 56.6% at the floorplan (core 164.81 x 109.89 um, 1.50 to 1), 59.3% routed with the tree and repair; top routing layer M5; no router violations | `make floorplan-check`, `rebuild-15b99b6` |
| tile pins on the long edge facing the spine | south edge: fill pins west, drain pins east, clk in the middle | `make floorplan-check` |
| two rows of four tiles, bottom row mirrored, channels at most 10 um | R0 and MX as planned, tile 166.86 x 112.05 um, die 707.44 x 261.10 um, every channel 9.972 um, spine 24 um | `make check-floorplan-top` on the ecod variant of run `rebuild-15b99b6` |
| fabric ports north; APB and faults west | as stated | `make check-floorplan-top` |
| static IR drop at most 3% (2.5% top, 0.5% tile) | tile 0.38% (VDD and VSS, 2.67 mV); top 1.432% (10.0 mV at `u_tile4`) and 1.328% (9.29 mV at `u_tile7`) on its two rails from the pad footprints | `rebuild-15b99b6` (sign-off of both levels) |
| eight scan chains a tile, four at the top | tile: 8 chains of up to 840 flops, and a pattern shifts through all 8 on the routed tile; top: 3 chains of 2,831 flops on clk and one of 83 on pclk, stitched by clock gate and place, and a pattern shifts through all 68 chains (the top's 4 and the tiles' 64), each chain on one clock | `make check-scan` on the eco tile and the ecod top of run `rebuild-15b99b6` |
| coverage of lines and branches, 90% at each level | top: 100% of 1,026 lines and 99.57% of 468 branches (missed: a register read default in `mxu_clk_regs` and the test-mode reset bypass); tile as in its sign-off | sign-off of both levels, run `rebuild-15b99b6` |
| tile about 27,000 cells, cluster logic about 14,000 | cluster 29,007 cells from synthesis and 42,855 placed with the tree, repair and ECO cells (tiles aside); 483,396 cells at all levels | sign-off's size figures, run `rebuild-15b99b6` |
| sign-off of both levels (SIGNOFF PASS) | tile: SIGNOFF PASS with `--record` on its eco variant, 28 checks passed (setup +12.62 ps, hold +12.31 ps, port skew 23.9 ps against 62.5, clock slew 36.1 ps, IR 0.38%, drc 0 on 41 of 204 windows, bench 15 of 15, gatesim 24 of 24, mutants 29 of 30 and 19 of 20). Top: SIGNOFF PASS with `--record` on its ecod variant, 29 checks passed, among them slack (30 of 30), clocks (port skew 60.6 ps against 62.5, clock slew 54.0 ps against 60), drc (0), lvs, IR (1.432%), equiv, bench (16 of 16), gatesim (24 of 24), coverage, power (487.0 mW) and mutants (28 of 30, 20 of 20). Not from a clean `make signoff`: the last clean run was at commit cda7435 | `rebuild-15b99b6`; `signoff-clean-cda7435` |

## Status

**Both levels are signed off at the current RTL.** The tile (eco variant) and the top
(ecod variant) of run `rebuild-15b99b6` each gave SIGNOFF PASS with `--record`; the run
record `runs/rebuild-15b99b6.rst` holds every stage's figures. The RTL there holds the
staggered-stream fix (commit ad8196d), the fixes of six design faults seen at the cluster's
ports (run `bench-faults-732dbca`), the fill port's head load and kept fill-tree copies
(commit 82b9b44), and the drain engine's held slots from the cycle a row waits (commit
7148461, run `bench-rates-e217749`).

- Tile: routed at +12.62 ps of setup and +8.7 ps of hold with no router
  violation; sign-off 28 checks (setup +12.62 ps, hold +12.31 ps, port skew
  23.9 ps, clock slew 36.1 ps, IR 0.38%, drc 0, mutants 29 of 30 and 19 of
  20).
- Top: built from synthesis on that tile's views, routed at -85.80 ps of
  setup and -34.51 ps of hold (base variant), then closed by seven ECO
  passes on the routed database, each a scripted stage of `mk/top.mk`:
  threshold voltage (eco, 336 cells to LVT), routing ECO with the port-leaf
  balance, slew and hold (ecor, 148 hold buffers), threshold voltage
  (ecof), routing ECO with setup buffering and buffers behind delay cells
  on long wires (ecob), threshold voltage (ecobf), routing ECO that mends
  clock pins before setup and hold (ecoc: eight gated leaves of
  `u_drain.g_buffer[1]` at up to 104.9 ps of clock slew, and the port
  register `u_fill.last_taken` 75.5 ps early at FF), and a hold-only
  routing ECO (ecod). Each routing ECO routed clean in its first router
  session (25 to 50 min on 14 threads). Sign-off on ecod: setup +4.72 ps,
  hold +2.09 ps, port skew 60.6 ps of 62.5, clock slew 54.0 ps of 60, IR
  1.432%, drc 0 on 384 of 1,917 windows, power 487.0 mW.
- The passes ran at these commits, and every script they used is in the
  tree and in `make signoff`'s flow: eco and ecor at 42ce94e (the router's
  sessions on fourteen threads from commit adb38a8), ecof, ecob and ecobf
  at adb38a8, ecoc at 4ad6d8a, ecod at 5a364e9. Each later pass's
  behaviour is keyed to its pass number (`ECO_ROUTE_PASS`,
  `ECO_ROUTE_HOLD_ONLY`) so that an earlier pass keeps its behaviour; no
  pass was run again to show that. No ECO script or patch of an earlier
  layout is left unused.
- `make handoff` wrote both levels' hand-off folders from these layouts and
  sign-off outputs (record `runs/handoff-bbc5b2c.rst`).
- The release 1.0 is not made: it needs a clean `make signoff` at one
  commit.

## What is open

- The flow's own final report on the top's ecod variant reads -7.50 ps of
  setup (the two `fill_valid` to `u_fill.restart_lost` endpoints) and
  -5.45 ps of hold at FF on 5 endpoints, where sign-off (+4.72 and
  +2.09 ps) and flat timing (+4.7 and +2.1 ps) pass; the difference in the
  flow's constraints and views on those paths was not traced. Sign-off's
  port skew passes with 1.9 ps to spare (60.6 of 62.5 ps). The cause of the
  large hold repair stays: the north strip's port registers are clocked
  through a chain of delay buffers, which speeds up more from SS to FF than
  the spine's long repeated wires (`runs/top-ecor-365d3ee.rst`).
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
  30 ps) fails on the ecod variant of run `rebuild-15b99b6`: the cluster's
  478 clk port registers lie 23.6 ps from their mean (866.8 to 907.4 ps at
  SS), but its 68 pclk port registers lie 62.9 ps from theirs and the
  spine registers that face each tile 31.1 to 91.5 ps (`u_tile1` the
  worst). Sign-off's own window of 62.5 ps passes. Row `check-skew-top`.
- The views against flat timing (`make check-view-flat`, 5 ps) fail on the
  ecod variant: out of the tiles the views read up to 7.7 ps better than
  flat timing in setup at SS (`u_tile1/drain_data[39]`), 36.0 ps in hold at
  SS and 17.6 ps at FF (`u_tile6/err_uncorrectable`). A view has one late
  delay table for each output arc, which the installed OpenSTA cannot
  widen, so the routing ECO repairs hold with the tiles' arcs 0.89 early,
  and flat timing (`make check-flat-timing`) passes in all four sessions.
  Row `check-view-flat`.
- The top's pin placer packed 150 of the 151 fill pins into 25.3 um and
  the 141 drain pins into 31.1 um of the 136 um that `pins.tcl` gives each,
  with `fill_last` alone beside `clk` (`doc/pin_map.rst`, from the ecod
  variant).
- The bench confirms each protocol-model case's timing at the cluster's
  ports, except two that only a probe of a scratch copy saw and two that
  cannot be set up from the ports (`runs/bench-directed-7879e4e.rst`).
- Mutants: sign-off's check passes at both levels on the current RTL (run
  `rebuild-15b99b6`): tile survivors 0 and 96, top survivors 5 (a bit of the
  tile's `hold` count) and 22 (a reset constant of `u_clk_regs.inject_valid`),
  with mutant 20 set aside by sign-off. Each survivor is argued not to be
  visible at the ports, from the RTL, and not proved.
- The bench's replay-limit scenario checks the limit that a tile started
  with, since a new `CONFIG` value's arrival at the tile cannot be seen at
  the ports; no test writes a once setting while an earlier weight flip is
  still armed.
- The -2924.2 ps that the last threshold-voltage pass of commit cda7435
  printed, and the -3919.2 ps that the ecof pass of run `rebuild-15b99b6`
  printed after its swaps (its final report read -22.56 ps), are not
  explained.
- CI: `bash .ci/run` with an empty HOME passed on a clean clone of commit
  bbc5b2c in 33 min 34 s (the later commits change documents and run
  records only).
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
`bench-rates-e217749`). The signed-off layouts are of the current RTL (run `rebuild-15b99b6`).

## Own checks

Each was seen to fail once on a bad input (`make check-selftest` repeats
that for the scripts of `mk/checks.mk`).

`make -k checks CHECK_STAGE=6_final` on the ecod variant of run `rebuild-15b99b6`
(the tile's eco variant): the four-state check, the Vt count, the top's
floorplan check, the scan shift through the tile's 8 chains and the top's
68 (0 of 256 bits wrong), flat timing in all four sessions (func SS setup
+4.7 ps and hold +6.1 ps, FF hold +2.1 ps, no boundary pin over its slew or
load limit) and the tile's port-register skew pass; the view check and the
top's port-register skew fail as listed above.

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
| `make top-eco-balance`, `make top-eco-balance-final` | a second routing ECO on the ecof variant (port-leaf balance on the routed tree, slew on routed wires, setup buffering, hold, an incremental route) and the threshold-voltage pass after it, as the ecob and ecobf variants |
| `make top-eco-third`, `make top-eco-hold` | a third routing ECO on the ecobf variant (clock pins mended before setup and hold, as the ecoc variant) and a hold-only routing ECO on it (ecod, the final layout) |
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
