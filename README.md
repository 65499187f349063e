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
`runs/falun_mxu_route.png` shows the routed top of run `top-route-684904d`,
drawn the same way by `make top-picture-route`.

**Status: the tile is signed off; the top is not.** The build folder was
lost with the old machine, and both levels were built again from the
committed files. The tile at the frozen RTL (commit 98cde06) came out
figure for figure as in run `tile-route-98cde06`, and its whole `signoff
run` with `--record` gives SIGNOFF PASS (run `tile-signoff-rebuild`; the
tile's record row had been stale since the bench grew). The top was built
three times on it. The 120 um wire limit in repair (runs
`top-route-115ee1b` and `top-route-8deb7de`) and then buffer removal
turned off (run `top-route-684904d`) each came out worse than run
`top-route-bc092e6` of the old machine (-36.1 ps setup, -3.8 ps hold),
and both were taken out again, so the committed flow is again that run's
(commit 33ab864). Run `top-route-684904d` is the top's layout on this
machine: routed with no router violations, GDS, -125.3 ps setup and
-40.1 ps hold at FF in sign-off's slack check. Its timing ECO (`make
top-eco`, 550 cells from RVT to LVT, no cell moved, no wire changed)
meets setup in the flow's report and leaves -9.4 ps on 9 fill-port
endpoints in sign-off's, hold as before, 53 slew pins at SS, clock slew
and port skew passing (run `top-signoff-684904d`, sign-off's timing,
electrical and parasitics checks only). No whole sign-off run of the top was made on it;
the last one with `--record` is run `top-signoff-record-39b7737` (SIGNOFF
OPEN). Every bench run passes at the frozen RTL.

## RTL freeze

The RTL is frozen at commit 98cde06. Every bench run passes there. A later
change to `rtl/` needs a reason from a report, a review finding or a failing
test, named in its commit message.

## Targets and results

Figures are from the runs named in the last column; `runs/runs.rst` holds
the table of flow runs and a record of each.

| target (specification) | measured | run |
|---|---|---|
| main clock 800 MHz at SS, 0.63 V, 100 C, setup uncertainty 30 ps, 5% OCV | tile: +4.4 ps routed and extracted in the flow's report, +4.41 ps in sign-off's slack check (the same on the rebuilt tile). Top on this machine: -125.3 ps in the flow's final report and in sign-off's slack check (233 endpoints, drain control), -104.9 ps at global route after the incremental route; after the threshold-voltage ECO met in the flow's report and -9.4 ps in sign-off's (9 fill-port endpoints); on the old machine -36.1 ps (run `top-route-bc092e6`, whose flow is again the committed one); flat timing across the hierarchy below | `tile-route-98cde06`, `tile-signoff-rebuild`; `top-route-684904d`, `top-signoff-684904d`; `top-route-bc092e6` |
| hold at FF with 8 ps uncertainty | tile: +7.3 ps in the flow's report, +9.76 ps in sign-off. Top on this machine: -40.1 ps at FF (23 endpoints), -30.9 at TT, -12.6 at SS in sign-off, all on scan hops inside one drain-buffer entry; on the old machine -3.8 ps at SS (run `top-route-bc092e6`) | as above |
| latency from activation read to committed sum, at most 22 cycles | 18 | bench `+test=review` (latency), RTL 98cde06 |
| 256 MACs a cycle for the cluster, over adding passes | 256.00 | bench `+test=workload`, commit 9cdd149 |
| 32 MACs a cycle for each tile | 32.00 for the slowest tile | bench `+test=workload`, commit 9cdd149 |
| across whole output tiles, at least the smaller of P/(P+1) and P/8 of peak | 243.91 on the staggered workload; 237.45 at P = 8 (floor 227.56) and 128.00 at P = 4 (floor 128.00) with alternating row ranges | bench `+test=workload`, `+test=drain_rate`, commit 9cdd149 |
| no SLVT instance at either level | none: the platform copy has no SLVT view; 0 SLVT cells in the placed tile and top | `flow/platform.sh`, `make check-vt` on the placed databases of RTL 7abe2cf |
| RVT at least 25% of cells | tile 56,131 cells, 16 LVT (placed); top with its tiles 554,631 cells, 4,391 LVT (0.8%), routed | `make check-vt`, placed databases of RTL 7abe2cf; routed top of run `top-route-684904d` |
| tile utilization 56%, about 1:1.5, routed on M1 to M5 | 56% at the floorplan, 59% routed with the tree and repair; top routing layer M5; no overflow (M2 48.89%, M3 37.05%) and no router violations | `make floorplan-check`, `tile-route-98cde06` |
| tile pins on the long edge facing the spine | south edge: fill pins west, drain pins east, clk in the middle | `make floorplan-check` |
| two rows of four tiles, bottom row mirrored, channels at most 10 um | R0 and MX as planned, tile 166.43 x 111.78 um, die 705.71 x 260.56 um, every channel 9.972 um, spine 24 um | `make check-floorplan-top CHECK_STAGE=5_1_grt`, run `top-route-98cde06` |
| fabric ports north; APB and faults west | as stated | `make check-floorplan-top` |
| static IR drop at most 3% (2.5% top, 0.5% tile) | tile 0.35% (VDD) and 0.35% (VSS) from the top's denser M6 strap landings; top 1.30% (VDD) and 1.23% (VSS) from the pad footprints (3.79% and 4.08% before the straps were made denser) | `tile-ir-39b7737`; `top-signoff-39b7737` |
| eight scan chains a tile, four at the top | tile: 8 chains of 821 or 822 flops, and a pattern shifts through all 8 on the routed tile; top: 2,635, 2,636 and 2,636 flops on clk and 83 on pclk, stitched by clock gate and place, and a pattern shifts through all 68 chains (the top's 4 and the tiles' 64) on the routed tops of runs `top-route-98cde06`, `top-route-39b7737`, `top-route-bc092e6` and `top-route-684904d`, each chain on one clock | `make check-scan-tile CHECK_STAGE=6_final` on run `tile-route-98cde06`; `make check-scan-top` on runs `top-route-98cde06`, `top-route-39b7737`, `top-route-bc092e6` and `top-route-684904d` |
| coverage of lines and branches, 90% at each level | tile 100% of 663 lines and 100% of 300 branches; the top's coverage check passes (two branch arms missed: the test-mode reset bypass and one register read default) | `tile-signoff-98cde06`; `signoff run --only coverage` at the top, RTL 98cde06 |
| tile about 27,000 cells, cluster logic about 14,000 | tile 56,131 (placed); cluster 28,510 (placed, tiles aside) | `make check-vt` |
| sign-off of both levels (SIGNOFF PASS) | tile: SIGNOFF PASS with `--record` on the rebuilt tile, 28 checks passed, among them slack (36 of 36), clocks (slew 35.5 ps at TT against 60, port skew 24.0 ps at SS), drc, lvs, equiv, IR (0.35%) and mutants (29 of 30 and 18 of 20). Top: SIGNOFF OPEN on run `top-route-39b7737` with `--record`, 26 checks passed, among them structure, crossings, grid, IR, drc (on 384 of 1,917 windows), lvs, equiv, bench (16 of 16), gatesim, coverage, power, routing, levels and mutants (survivors 5, 22 and 94 only); open on clocks (clock slew 455.6 ps at TT, port skew 97.6 ps), slack (setup -175.5 ps, hold -28.1 ps at FF) and electrical (89 slew pins), each in `signoff/pending`. The run on `top-route-bc092e6` was cut off during drc. On `top-route-684904d` only slack, clocks, electrical and parasitics were run: clocks and parasitics pass, slack and electrical are open on the rows of `signoff/pending` | `tile-signoff-rebuild`; `top-signoff-record-39b7737`, `top-signoff-bc092e6`, `top-signoff-684904d` |

## What is open

- The top's timing. On this machine the committed flow (that of run
  `top-route-bc092e6`, commit 33ab864) has not been run yet; its clock tree
  is known to repeat (run `top-route-684904d` gave the same tree figure for
  figure). Run `top-route-684904d` misses setup by 125.3 ps on 233
  endpoints (drain control) and hold by 40.1 ps at FF on scan hops inside
  one drain-buffer entry, with 65 slew pins over 320 ps at SS; each miss is
  a row of `signoff/pending`. In every run the global route's repair meets
  setup and hold on the estimate, and the incremental route of the
  repaired nets and the detailed route undo it on the spine's long nets
  (records `runs/top-route-115ee1b.rst` and `runs/top-route-684904d.rst`):
  a second repair after that incremental route is the next thing to try.
  Fixing the injection and clear registers at the spine's centre was
  tried on the placed tile's views and came out worse
  (`runs/top-trial-placed-views.rst`).
- The timing ECO stage (`make top-eco`, `flow/falun_mxu/eco.tcl`) changes
  only the threshold voltage of placed cells, RVT to LVT by `replace_cell`
  along the failing setup paths, and proves that no cell was added, moved
  or changed in outline and that every routed net keeps its wire, so
  nothing is routed again. On run `top-route-684904d` it swapped 550 cells
  and met setup in the flow's re-extracted report; sign-off still reads
  -9.4 ps on 9 fill-port endpoints (`runs/top-route-684904d.rst`). It
  repairs no hold: that needs delay from new cells and wires, and a walk
  of the failing hold paths after `repair_timing` stopped in OpenSTA (an
  assertion in `sta::Path::prevArc`). Its first form with
  `repair_timing -sequence vt_swap` lost the wires of 110 nets on runs
  `top-route-8deb7de` and `top-route-684904d`, found by the flat timing
  check, and those figures are withdrawn (`runs/top-eco-8deb7de.rst`);
  the form before that, with hold buffers and a new detailed route, sent
  the router over the whole die and was stopped twice. The whole sign-off
  has not been run on an ECO database.
- The own checks on the top's final database (run `top-route-684904d`,
  `runs/top-signoff-684904d.rst`): Vt count passes (554,631 cells with the
  tiles, 0.8% LVT); the scan shift passes through all 68 chains; the
  floorplan check passes; the port-register skew fails at 50.2 ps from the
  mean against its own 30 (460 clk port registers from 880.8 to 976.8 ps at
  SS; sign-off's port skew, at most 62.5 ps, passes at 55.4); the flat
  timing fails in func at SS (setup -125.3 ps on 255 endpoints, hold
  -12.6 ps on 5) and in func at FF (hold -40.1 ps on 51), and passes in
  shift at SS and FF (hold +32.3 and +0.7 ps), where sign-off's hold check
  fails in shift as in func; that difference was not looked into. On the
  eco variant the flat setup at SS is -18.7 ps on 30 endpoints, hold as
  before, and the Vt count 0.9% LVT.
- `make signoff` has not been run from a clean checkout in one piece.
  Its steps were run one by one from an empty build folder on the new
  machine: the tile's flow and views took 1 h 37 min, the tile's whole
  sign-off 25 min, and the top's flow about 2 h 10 min (1 h 05 to 1 h 10
  of it in detailed routing on fourteen threads), so the whole target,
  with the top's sign-off, may fit in one session if it is started first.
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
with the same figures. The top's checks on the routed top of run
`top-route-684904d` are given in `runs/top-signoff-684904d.rst`.

| check | what it holds | seen to fail on |
|---|---|---|
| `flow/platform.sh check` | the platform copy has no SLVT view or reference | a planted SLVT Liberty and a config line |
| `scripts/vt_count.py` (`make check-vt`) | no SLVT cell at either level, RVT at least 25% | a cell renamed to SLVT |
| `scripts/check_floorplan.tcl` | the tile's utilization, aspect, keep-outs, pin sides, macro orientation, chains, routing layers | an R0 activation SRAM, a drain pin moved west and M6 as top layer |
| `scripts/check_floorplan_top.tcl` (`make check-floorplan-top`) | the top's utilization, channel widths, spine, tile orientation and pin sides | `u_tile4` rotated to R0 |
| `flow/mxu_tile/place_check.tcl` | no unconstrained endpoint, unmatched constraint, illegal macro or unconnected supply after global placement | buffers added after the grid without a supply |
| `flow/mxu_tile/views.tcl` | the tile model's clock tree path lies within its registers' arrivals | a latency zeroed at the tree stage |
| `scripts/flat_timing.tcl` (`make check-flat-timing`) | setup and hold across the hierarchy in OpenSTA, both modes, SS and FF, each tile's SPEF by instance after the top's, every loaded driver fully annotated | a missing SPEF, one tile's SPEF read twice and another's not at all |
| `scripts/scan_chains.py`, `tb/scan_shift_*` (`make check-scan`) | a pattern shifts through every chain of both levels, and each chain stays on one clock | chain lengths off by one, a cut SI pin at each level, a pclk flop moved onto clk |
| `tb/xcheck_falun_mxu_tb.sv` (`make check-xcheck`) | no control output is X or Z after reset in Icarus, including a second reset while idle | a run that skips `rst_n` |
| `scripts/port_clock_skew.tcl` (`make check-skew`) | the clock arrival at port registers against the tree's mean | a database without a tree |
| `mk/coverage.mk` (`make coverage`) | line and branch coverage of the bench at both levels, at least 90% | counts set to zero |
| `make model` | the two Murphi models pass, and each of five one-rule variants fails with its error | each variant, on every run |
| the bench's stream rules | every stream the bench sends keeps the interface's ordering rules | streams breaking rules 1, 2 and 3 |
| the proof in `flow/falun_mxu/eco.tcl` (`make top-eco`) | the ECO added, removed and moved no cell, changed each master only to its other Vt, and left every routed net its wire | one buffer sized up (FLW-0965); the real ECO on run `top-route-684904d`, which lost 110 wires (FLW-0966) |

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
