# Falun-MXU

Falun-MXU is one matrix cluster of an automotive inference accelerator: a
residue-checked INT8 weight-stationary array of eight hardened tiles
(`mxu_tile`, 8 rows by 4 columns of PEs and five SRAMs each) and the cluster
logic (`falun_mxu`) that fills them from a 128-bit fabric port, drains their
32-bit partial sums back, holds the APB registers and reports faults. It is
built on ASAP7 with RVT and LVT cells only (no SLVT) for 800 MHz at the SS
corner. Every column sum is checked modulo 3, and a pass that fails a check
is replayed from its saved activations and weights.

![falun_mxu placed](runs/falun_mxu_place.png)

The placed top (run `top-place-reset-tree`): tiles in beige, drain buffers red, fill tree cyan, register bank and crossing purple. `runs/mxu_tile_place.png` shows the placed tile, drawn the same way by `make pictures`.

**Status: not signed off.** The trial netlist is placed at both levels.
The top is within 5% of the period at placement; the tile is not yet (its
issue logic misses by 229 ps on a few endpoints). Routing, GDS and the whole sign-off run are
the next work.

## Targets and results

Figures are from the runs named in the last column; `runs/runs.rst` holds
the table of flow runs and a record of each. Slack at this stage is from
placement with ideal clocks, so it is a trial figure.

| target (specification) | measured | run |
|---|---|---|
| main clock 800 MHz at SS, 0.63 V, 100 C, setup uncertainty 30 ps, 5% OCV | **tile: -229.3 ps, TNS -0.35 ns, missed** (best WNS so far -67.0 ps at commit 7df59da, with TNS -2.94 ns); top: -41.5 ps, within the 5% placement target | runs `tile-place-final` (commit 7abe2cf), `tile-place-issue`; `top-place-reset-tree` (commit 5b8b4c3) |
| hold at FF with 8 ps uncertainty | top: +18.5 ps, tile: +0.8 ps, both with ideal clocks and no hold repair yet | `top-place-reset-tree`, `tile-place-final` |
| latency from activation read to committed sum, at most 22 cycles | 18 | bench `+test=latency`, commit 7abe2cf |
| 256 MACs a cycle for the cluster | **255.30, missed** (listed in `signoff/pending`) | bench `+test=workload`, commit 7abe2cf |
| 32 MACs a cycle for each tile | **31.57 for the slowest tile, missed** | bench `+test=workload`, commit 7abe2cf |
| across whole output tiles, at least P/(P+1) of peak (227.6 at P = 8) | 243.43 | bench `+test=workload`, commit 7abe2cf |
| no SLVT instance at either level | none: the platform copy has no SLVT view; 0 SLVT cells in the tile | `flow/platform.sh`, `make vt-count` |
| RVT at least 25% of cells | tile: 100% after synthesis and 58,022 of 58,026 cells (100.0%) after placement | `make vt-count`, `tile-place-final` (commit 5b8b4c3) |
| tile utilization 56%, about 1:1.5, routed on M1 to M5 | 56%, core 160.38 x 106.92 um (1.50:1), top routing layer M5 | `make floorplan-check`, `tile-place-final` |
| tile pins on the long edge facing the spine | south edge: fill pins west, drain pins east, clk in the middle | `make floorplan-check` |
| two rows of four tiles, bottom row mirrored, channels at most 10 um | u_tile0 to u_tile3 R0, u_tile4 to u_tile7 MX, 10 um channels, die 689.5 x 255.7 um | `top-place-reset-tree` |
| fabric ports north; APB and faults west | as stated | `top-place-reset-tree` |
| static IR drop at most 3% (2.5% top, 0.5% tile) | not run | |
| eight scan chains a tile, four at the top | tile: 8 chains of 759 or 760 flops, stitched by location; top: not stitched yet | `make floorplan-check` |
| tile about 27,000 cells, cluster logic about 14,000 | tile 55,427 (RVT synthesis); cluster about 24,600 (tiles as black boxes) | commit 7df59da, commit 4a88cf3 |
| sign-off of both levels (SIGNOFF PASS) | not run yet; CI runs lock, design, bench and `--early` at both levels | `make ci` |

The planned sizes were estimates: the tile's first synthesis gave twice the
planned cells, and the plan was corrected to it without padding or cutting
the function (see `doc/plan.rst`).

## What is open

- The tile's placed timing: the row-flag lookup now ends at a register,
  but its address still waits for the issue decision
  (`runs/tile-place-final.rst`). The next change looks up both possible
  next rows in parallel and lets the decision pick between the registered
  results.
- The sustained rate misses by about one cycle a pass. With no activation
  reuse, the refill of a single-port bank has exactly the 128 cycles of the
  other bank's pass, so any cycle that the broadcast fill loses costs a
  whole pass (`runs/bench-workload-rate.rst`, design review item 18).
- Clock trees, routing, GDS, the tile's final views and the whole sign-off
  run at both levels, with the project's own flat timing, scan shift and
  four-state scripts.
- The top's scan chains, its crossing list for sign-off, the IR analysis
  and its feed points.
- Coverage and mutants join CI once the bench passes.
- The tile's SRAM views are typical only, so every SRAM figure is an
  estimate (the derate is derived in `doc/plan.rst`).

## Own checks

Each was seen to fail once on a bad input.

| check | what it holds | seen to fail on |
|---|---|---|
| `flow/platform.sh check` | the platform copy has no SLVT view or reference | a planted SLVT Liberty and a config line |
| `scripts/vt_count.py` | no SLVT cell, RVT at least 25% | a netlist with SLVT cells and 20% RVT |
| `scripts/check_floorplan.tcl` | utilization, aspect, keep-outs, pin sides, macro orientation, chains, routing layers | an R0 activation SRAM, a drain pin moved west and M6 as top layer |
| `flow/mxu_tile/place_check.tcl` | no unconstrained endpoint, unmatched constraint, illegal macro or unconnected supply after global placement | buffers added after the grid without a supply |
| `make model` | the two Murphi models pass, and each of five one-rule variants fails with its error | each variant, on every run |
| the bench's stream rules | every stream the bench sends keeps the interface's ordering rules | streams breaking rules 1, 2 and 3 |

## Using it

The project needs these tools on `PATH`: `signoff` (the project's sign-off
command, version 1.6d), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`),
Yosys with `read_slang`, Verilator, Icarus Verilog and KLayout. `make model`
also needs Rumur (Debian package `rumur`).

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: runs `make ci` |
| `make ci` | sign-off's lock, design and bench checks at both levels, the model's tests, the tile's flow through global placement with the Vt and floorplan checks, the tile's views, the top's synthesis and `signoff run --early` at both levels |
| `make sim` | the eleven bench runs in Verilator, with their figures |
| `make model` | the two Murphi models (outside CI, about three minutes) |
| `make tile-dplace`, `make tile-views`, `make top-place` | the flow stage by stage; each stage saves its database under `build/flow/` |

`build/` may be a link to a cache folder. Nothing in the repository depends
on files outside it and the installed tools.

## Layout

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/macros/` holds our simulation models of the three kit SRAMs |
| `tb/` | the self-checking top-level testbench |
| `model/` | the Python reference model, its tests and case generator, and the Murphi models |
| `constraints/` | SDC for each level and mode |
| `flow/` | the platform copy without SLVT, and the ORFS configuration and hooks of each level |
| `scripts/` | the Vt count and the floorplan check |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `doc/` | the plan, the interface, the protocol models and the design review |
| `runs/` | the run table, a record of each run that decided something, and layout pictures |
