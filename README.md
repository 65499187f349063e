# Falun-MXU

Falun-MXU is one matrix cluster of an automotive inference accelerator: a
residue-checked INT8 weight-stationary array of eight hardened tiles
(`mxu_tile`, 8 rows by 4 columns of PEs and five SRAMs each) and the cluster
logic (`falun_mxu`) that fills them from a 128-bit fabric port, drains their
32-bit partial sums back, holds the APB registers and reports faults. It is
built on ASAP7 with RVT and LVT cells only (no SLVT) for 800 MHz at the SS
corner. Every column sum is checked modulo 3, and a pass that fails a check
is replayed from its saved activations and weights.

![mxu_tile routed](runs/mxu_tile_route.png)

The routed tile at the frozen RTL (run `tile-route-98cde06`), SRAMs in beige.
`runs/falun_mxu_route.png` shows the routed top of run `top-route-ce637ad`
(its ecof variant, after the three ECO passes), drawn the same way by `make top-picture-route`.

**Status: both levels give SIGNOFF PASS; one of the project's own checks,
the port-register skew, still fails at the top.** The tile, rebuilt from the committed files on
this machine, came out figure for figure as run `tile-route-98cde06` and
its whole `signoff run` gives SIGNOFF PASS (runs `tile-signoff-rebuild`
and, from a clean checkout, `signoff-clean-ce637ad`). The top's whole
`signoff run` with `--record` gives SIGNOFF PASS, 29 checks passed, on the
ecof variant of run `top-route-ce637ad` as the last ECO pass of commit
cda7435 makes it (run `top-signoff-record-flat-ce637ad`,
`runs/top-signoff-flat-ce637ad.rst`): setup +25.2 ps at SS, hold +9.6 ps
at FF, no slew pin over, drc clean on its 384 windows, IR 1.32%. The
project's flat timing across the hierarchy passes on it in all four
sessions.

How it got there. The top's timing had fallen apart after the global
route's repair in every run on this machine: the router, left 75% of each
layer's tracks by the platform, sent 44 of the repaired nets 50 um and
more round the spine over the tiles, a drain-buffer clock among them
(record `runs/top-grt-capacity.rst`). With 85% (commit ce637ad) none is
sent round, and run `top-route-ce637ad` routes with no router violation to
-74.6 ps on 49 endpoints (-125.3 ps on 233 in run `top-route-684904d`).
Three ECO passes follow it (`runs/top-eco-route-ce637ad.rst`): RVT to LVT
on the failing setup paths (251 cells, `make top-eco`); 8 slew buffers and
30 hold buffers placed alone and their 127 nets routed again (`make
top-eco-route`); RVT to LVT once more at a 15 ps margin, sparing cells
short of hold (`make top-eco-final`). That last pass first takes the top's
cells on the setup paths that flat timing reads under 10 ps (147 cells):
the tiles' Liberty views leave out the tiles' own OCV and the slew that the
top delivers, and read some paths into the tiles 35 ps better than the
tiles' netlists do (`runs/top-flat-eco-ce637ad.rst`).

Still open at the top: the port registers' clock is 39.7 ps from the mean
against the project's own 30; flat timing reads three pins of the top over
the Liberty slew limit, on nets from a tile output. `make signoff` from a
clean checkout, with the three ECO passes, rebuilt the tile's and the top's
final netlists byte for byte and gave SIGNOFF PASS at both levels and every
own check but the skew (commit cda7435, 4 h 15 min,
`runs/signoff-clean-cda7435.rst`).
Every bench run passes at the frozen RTL.

## RTL freeze

The RTL is frozen at commit 98cde06. Every bench run passes there. A later
change to `rtl/` needs a reason from a report, a review finding or a failing
test, named in its commit message.

## Targets and results

Figures are from the runs named in the last column; `runs/runs.rst` holds
the table of flow runs and a record of each.

| target (specification) | measured | run |
|---|---|---|
| main clock 800 MHz at SS, 0.63 V, 100 C, setup uncertainty 30 ps, 5% OCV | tile: +4.4 ps routed and extracted in the flow's report, +4.41 ps in sign-off's slack check (the same on the rebuilt tile and from the clean checkout). Top: +25.2 ps at SS in sign-off's slack check on the ecof variant of run `top-route-ce637ad` with the flat-timing cells (+35.25 ps in the flow's final report; +20.2 ps in sign-off before them); before the ECOs -74.6 ps on 49 endpoints, +0.33 ps at global route after its incremental route; run `top-route-684904d`: -125.3 ps (233 endpoints). Flat timing across the hierarchy on the same variant: +8.2 ps at SS (-15.2 ps on 8 endpoints into the tiles before the flat-timing cells) | `tile-route-98cde06`, `tile-signoff-rebuild`, `signoff-clean-ce637ad`; `top-route-ce637ad`, `top-signoff-record-flat-ce637ad`, `top-flat-eco-ce637ad` |
| hold at FF with 8 ps uncertainty | tile: +7.3 ps in the flow's report, +9.76 ps in sign-off. Top: +9.6 ps at FF, +15.6 at TT, +16.5 at SS in sign-off, both modes, on the ecof variant of run `top-route-ce637ad` after 30 hold buffers of the routing ECO (-7.9 ps at FF before it); flat timing +0.7 ps at FF; the same in sign-off after the flat-timing cells | `tile-signoff-rebuild`; `top-signoff-record-ecof-ce637ad`, `top-signoff-record-flat-ce637ad` |
| latency from activation read to committed sum, at most 22 cycles | 18 | bench `+test=review` (latency), RTL 98cde06 |
| 256 MACs a cycle for the cluster, over adding passes | 256.00 | bench `+test=workload`, commit 9cdd149 |
| 32 MACs a cycle for each tile | 32.00 for the slowest tile | bench `+test=workload`, commit 9cdd149 |
| across whole output tiles, at least the smaller of P/(P+1) and P/8 of peak | 243.91 on the staggered workload; 237.45 at P = 8 (floor 227.56) and 128.00 at P = 4 (floor 128.00) with alternating row ranges | bench `+test=workload`, `+test=drain_rate`, commit 9cdd149 |
| no SLVT instance at either level | none: the platform copy has no SLVT view; 0 SLVT cells in the placed tile and top | `flow/platform.sh`, `make check-vt` on the placed databases of RTL 7abe2cf |
| RVT at least 25% of cells | tile 484 LVT (0.8%) in the routed netlist; top's cluster logic 38,719 RVT and 755 LVT (1.9%) at the ecof variant of run `top-route-ce637ad`; with its eight tiles 4,627 LVT (0.8%); 0 SLVT | `make check-vt` on the ecof variant of `top-route-ce637ad` |
| tile utilization 56%, about 1:1.5, routed on M1 to M5 | 56% at the floorplan, 59% routed with the tree and repair; top routing layer M5; no overflow (M2 48.89%, M3 37.05%) and no router violations | `make floorplan-check`, `tile-route-98cde06` |
| tile pins on the long edge facing the spine | south edge: fill pins west, drain pins east, clk in the middle | `make floorplan-check` |
| two rows of four tiles, bottom row mirrored, channels at most 10 um | R0 and MX as planned, tile 166.43 x 111.78 um, die 705.71 x 260.56 um, every channel 9.972 um, spine 24 um | `make check-floorplan-top CHECK_STAGE=5_1_grt`, run `top-route-98cde06` |
| fabric ports north; APB and faults west | as stated | `make check-floorplan-top` |
| static IR drop at most 3% (2.5% top, 0.5% tile) | tile 0.35% (VDD) and 0.35% (VSS) from the top's denser M6 strap landings; top 1.32% (9.2 mV, the larger rail) from the pad footprints on the ecof variant of run `top-route-ce637ad`; 1.30% (VDD) and 1.23% (VSS) on run `top-route-39b7737` (3.79% and 4.08% before the straps were made denser) | `tile-ir-39b7737`; `top-signoff-record-ecof-ce637ad`, `top-signoff-record-flat-ce637ad`, `top-signoff-39b7737` |
| eight scan chains a tile, four at the top | tile: 8 chains of 821 or 822 flops, and a pattern shifts through all 8 on the routed tile; top: 2,635, 2,636 and 2,636 flops on clk and 83 on pclk, stitched by clock gate and place, and a pattern shifts through all 68 chains (the top's 4 and the tiles' 64) on the routed tops of runs `top-route-98cde06`, `top-route-39b7737`, `top-route-bc092e6` and `top-route-684904d`, each chain on one clock | `make check-scan-tile CHECK_STAGE=6_final` on run `tile-route-98cde06`; `make check-scan-top` on runs `top-route-98cde06`, `top-route-39b7737`, `top-route-bc092e6` and `top-route-684904d` |
| coverage of lines and branches, 90% at each level | tile 100% of 663 lines and 100% of 300 branches; the top's coverage check passes (two branch arms missed: the test-mode reset bypass and one register read default) | `tile-signoff-98cde06`; `signoff run --only coverage` at the top, RTL 98cde06 |
| tile about 27,000 cells, cluster logic about 14,000 | tile 56,131 (placed); cluster 28,510 (placed, tiles aside) | `make check-vt` |
| sign-off of both levels (SIGNOFF PASS) | tile: SIGNOFF PASS with `--record`, 28 checks passed, among them slack (36 of 36), clocks (slew 35.5 ps at TT against 60, port skew 24.0 ps at SS), drc, lvs, equiv, IR (0.35%) and mutants (29 of 30 and 18 of 20); the same from a clean checkout. Top: SIGNOFF PASS with `--record` on the ecof variant of run `top-route-ce637ad` with the flat-timing cells, 29 checks passed (as before them), among them slack (30 of 30, setup +25.2 ps), electrical (13 of 13), clocks (port skew 47.9 ps against 62.5, clock slew 31.4 ps), drc (0 on 384 of 1,917 windows), lvs (traced to the cells' pins), IR (1.32%), equiv, bench (16 of 16), gatesim (24 of 24), coverage, power (474.8 mW) and mutants (survivors 5, 22 and 94) | `tile-signoff-rebuild`, `signoff-clean-ce637ad`, `signoff-clean-cda7435`; `top-signoff-record-flat-ce637ad`, `signoff-clean-cda7435`, `top-signoff-record-ecof-ce637ad` |

## What is open

- Flat timing across the hierarchy (`make check-flat-timing`) passes on
  the ecof variant since the last ECO pass reads it (commit cda7435, record
  `runs/top-flat-eco-ce637ad.rst`); before, it failed at SS on 8 setup
  endpoints into the tiles (-15.2 ps) that sign-off passed at +20.2. The
  cause stays in the tile's views: they are written with no OCV derate and
  an ideal input slew, and their setup arcs are scalar, so at the top they
  read paths into a tile up to 35 ps better than the tile's own netlist and
  SPEF do (22 ps of the tile's OCV, 21 ps of input slew on this path).
  Sign-off times the top by those views. Only the last ECO pass and the
  flat check see the difference.
- Flat timing at SS also reads three pins of the top over the Liberty slew
  limit (`wire13326/A` 380.6 ps against 320; the B pins of `_47125_` and
  `_47131_` at 346.2 and 343.0 ps), each on the net from a tile's
  `stat_latency[5]` output, which the tile drives with a BUFx2 into about
  30 fF of the top's wire. The views' output pins carry no capacitance or
  transition limit, so neither the top's repair nor sign-off's electrical
  check sees it. The flat check judges setup and hold only and does not
  fail on it. A limit on the views' outputs, or a stronger output buffer in
  the tile, would need the top's flow run again.
- The port-register skew at the top (`make check-skew-top`) is 39.7 ps
  from the mean against the project's own 30, the skew that the tile's
  port budgets allow between a spine and a tile register (sign-off's port
  skew, at most 62.5 ps, passes at 47.9). The check's comment had called
  30 ps sign-off's window and said that the plan names it; neither was so
  (corrected in commit 13673ec). The spread lies between leaf groups of
  the top's register tree: 57 registers under `clk_reg_reg4_7_*` at 892.8
  to 895.0 ps, 31 under `clk_reg_reg5_0_*` and `clk_reg_reg4_5_3` at 958.4
  to 963.1 ps (the drain and fill skid registers). Speeding the late
  groups' buffers by threshold voltage alone would bring them to within
  about 0.5 ps of the limit on paper, so this waits for the tree's balance
  to be redone. A row of `signoff/pending`.
- The last pass's 15 ps margin and 25 ps hold guard, and the 10 ps margin
  of its flat-timing list, were set from this one layout (which the clean
  run of record `runs/signoff-clean-cda7435.rst` rebuilt unchanged).
- The threshold-voltage ECO's hold guard reads each cell's output hold
  slack in the flow's view, which on port paths runs about 10 ps above
  sign-off's: that is why the guard is 25 ps.
- drc ran on 384 of the top's 1,917 windows in each sign-off run; one more
  draw (`--only drc --seed 2` on the ecof variant, 0 violations on 384
  windows) was run; which windows the two draws share is not read.
- With activations not reused, the fill has no slack. A descriptor beat
  that a staggered stream splits between tiles costs each tile that is
  still in adding passes one cycle (seen in the workload trace before its
  window was placed on adding passes only). The interface note does not
  yet say whether the sustained rate must hold on such a stream.
- Mutants. Every survivor of the last draws now has a check or a written
  reason, but sign-off's mutants check has not been run again at the top
  on the new checks. At the top (commit 74cfc23) four survived. Survivor 29 flips the
  row scan's start test for row 124 alone in tile 6, and the whole-sequence
  check of commit c006600 catches it. The other three cannot be seen at the
  ports: the reset value of the datapath gate's hold count in tile 2, a
  load pulse of the injection settings at reset (it loads the reset value),
  and the drain registers' load enable stuck on in tile 1 (they hold the
  same values whenever `drain_valid` is 1). In the tile's own draw (run
  `tile-signoff-98cde06`) nine survived; in the tile's whole run of
  `tile-signoff-rebuild`, after those checks, 29 of 30 and 18 of 20 were
  caught (its survivors were not read one by one). Three cannot be seen at the ports:
  0 (the mutated term never decides, since the candidate slot's fence is
  clear whenever no activation word is held, argued from the RTL and not
  proved), 95 (test mode only) and 97 (the drain row differs only while
  `drain_valid` is 0). The checks of commit 8185ead catch the other six
  (15, 17, 25, 90, 99 and 104). Each new check was seen to fail on a
  scratch copy of the RTL with its mutation switched on by a plusarg, and
  all twelve runs pass on the real RTL (23.55 s).
- Weaknesses of the tests: the hold of a clear until the pipeline is empty
  is not exercised (the clear always arrives later), nor is the weight
  fence of a pass that enters with one word staged and written in the
  same cycle; the bench's counterexample timings are not confirmed at the
  ports; adder and array verdicts in the same cycle cannot be set up from
  the ports.
- The tile's `drain_last` output has no reset; the four-state check
  judges it only while `drain_valid` is 1.
- The tile's SRAM views are typical only, so every SRAM figure is an
  estimate (the derate is derived in `doc/plan.rst`).
- The top's flow stages are redone on a change of their inputs' content
  (commit c8172d1), as the tile's are; the tile's views and the timing
  ECO are still chained by file dates.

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
(`runs/top-flat-eco-ce637ad.rst`).

| check | what it holds | seen to fail on |
|---|---|---|
| `flow/platform.sh check` | the platform copy has no SLVT view or reference | a planted SLVT Liberty and a config line |
| `scripts/vt_count.py` (`make check-vt`) | no SLVT cell at either level, RVT at least 25% | a cell renamed to SLVT |
| `scripts/check_floorplan.tcl` | the tile's utilization, aspect, keep-outs, pin sides, macro orientation, chains, routing layers | an R0 activation SRAM, a drain pin moved west and M6 as top layer |
| `scripts/check_floorplan_top.tcl` (`make check-floorplan-top`) | the top's utilization, channel widths, spine, tile orientation and pin sides | `u_tile4` rotated to R0 |
| `flow/mxu_tile/place_check.tcl` | no unconstrained endpoint, unmatched constraint, illegal macro or unconnected supply after global placement | buffers added after the grid without a supply |
| `flow/mxu_tile/views.tcl` | the tile model's clock tree path lies within its registers' arrivals | a latency zeroed at the tree stage |
| `scripts/flat_timing.tcl` (`make check-flat-timing`) | setup and hold across the hierarchy in OpenSTA, both modes, SS and FF, each tile's SPEF by instance after the top's, every loaded driver fully annotated, every scan input timed in shift | a missing SPEF, one tile's SPEF read twice and another's not at all, scan_en's case left on its port in shift |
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
| `make sim` | the twelve bench runs in Verilator, with their figures (23.55 s in all at commit 8185ead, one thread) |
| `make model` | the two Murphi models (outside CI, about three minutes) |
| `make tile-final`, `make tile-views TILE_VIEW_ODB=...`, `make top-final` | the flow stage by stage to GDS; each stage saves its database under `build/flow/` |
| `make top-eco`, `make top-eco-route`, `make top-eco-final` | the top's three ECO passes on the routed top, as the eco, ecor and ecof variants; ecof is the final layout, and its pass first reads flat timing (`scripts/flat_eco_cells.tcl`) |
| `make top-eco-route-selftest` | the routing ECO's proof on bad edits of the ecor database |
| `make checks` | the own checks above on the final databases |
| `make signoff` | both levels from a clean flow to GDS, `signoff run` of both, and the own checks (outside CI, hours) |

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
| `doc/` | the plan, the interface, the protocol models and the design review |
| `runs/` | the run table, a record of each run that decided something, and layout pictures |
