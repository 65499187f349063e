Run top-route-ce637ad: the top routed with the global router at 85% of the tracks
=================================================================================

The first routed top with ``TOP_GRT_ADJUSTMENT = 0.15`` (commit ce637ad,
record top-grt-capacity). Work folder ``build/flow/falun_mxu-adj``, started
from the clock tree (``4_cts.odb``) that ``make signoff`` had built from a
clean checkout at commit 5ba647b (run top-route-5ba647b), which is the
committed flow's tree: the change touches nothing before the global
route. Views of the rebuilt tile. The stages are ORFS's own, called as
``mk/top.mk`` calls them: global route on eight threads (cores 2 to 6),
detailed route on seven (cores 8 to 14, moved to 0 to 6 at 00:13 when the
clean checkout's run took 7 to 14), final report and GDS, then ``make
top-eco`` (cores 0 to 6). The committed flow routes on fourteen threads,
and the router's result depends on the count, so ``make signoff``'s run of
the same commit is a route of its own.

Figures
-------

::

   stage                                    top-route-ce637ad            top-route-684904d
   global route, after repair               +0.3 ps                      not read
   global route, after its incremental      +0.33 ps, TNS 0              -104.9 ps
   global route, slew pins                  2                            not read
   global route stage, time                 5 min 39 s                   35 min
   detailed route, violations by pass       23,472 4,325 2,626 161       23,328 4,338 2,863 137
                                            13 11 11 0                   18 9 9 0
   detailed route, time                     77 min on 7 threads          65 to 72 min on 14
   final report, setup at SS                -74.6 ps, 49 endpoints,      -125.3 ps, 233 endpoints
                                            TNS -1.384 ns
   final report, hold endpoints             9                            hold -38.8 ps at FF
   final report, slew pins                  5                            65

Routed wire: the count over the final DEF (routed length against the half
perimeter of the pins' cells, taken at the cells' origins, so that a net to
a tile pin reads long) finds 53 nets with more than 50 um of excess: 48 of
them nets of 31 to 75 pins, whose tree is longer than a half perimeter, and
5 two-pin nets with 59 to 64 um (net407 and net412 with about 90 um on M6,
the other three on M4). On run top-route-684904d the same count gave 148,
most of them two- and three-pin nets with about 150 um of M7 each (record
top-grt-capacity; 69 of the 148 two-pin nets). The count is
``python3 scripts/route_detours.py 6_final.def``.

The worst path in the final report is the reset ``clk_rst_n`` from
``u_clk_reset.u_sync.q`` to ``u_tile3``: ``place9913`` (BUFx6f) drives
48.95 fF, and the slew reaches 422.7 ps at ``place9911/A`` after 140 ps of
wire.

Timing ECO
----------

``make top-eco``::

   ECO before: worst slack max -74.6, min -6.6
   ECO setup round 1: 49 failing paths, 251 RVT cells on them
   ECO setup round 2: 0 failing paths
   ECO: 251 cells changed Vt; no instance added, removed or moved; 40489 routed nets keep their wires
   ECO after: worst slack max 0.0, min -6.6

The eco variant's final report: setup met (+0.04 ps, TNS 0), 9 hold
endpoints, 4 slew pins.

Sign-off on the eco variant, timing and electrical only (run top-signoff-ce637ad)
---------------------------------------------------------------------------------

``signoff run signoff/falun_mxu.toml --only slack,clocks,electrical,parasitics
-D variant=eco``, first with the pending rows of run top-route-684904d
(SIGNOFF FAIL: three rows under which nothing failed any more, setup at SS
and hold at TT in both modes), then with the rows rewritten::

   OPEN  slack        26 of 30 items passed
         setup         +0.039 ps at SS, +157.8 at TT, +239.5 at FF: met
         hold/func/SS  -4.96 ps, u_drain.g_buffer[3] entry 3 row[88] QN to
                       u_fill.g_column[3].valid[0] SI, 3 endpoints, 8.1 ps in all
         hold/func/FF  -7.88 ps, fill_dest[1] to u_fill.u_skid.skid_data[129] D,
                       5 endpoints, 13.1 ps in all
         hold at TT    +0.13 ps: met; shift as func
   OPEN  electrical   7 of 13: slew 4 pins at SS (u_tile1/cfg_inject_bit[3] 205.7 ps against
                      the view's 80; place9911/A 409.4, place11018/A 332.2, place12525/A 328.2
                      against 320), 2 at TT and FF
   PASS  clocks       16 of 16: port skew 48.1 ps at SS against 62.5, clock slew 31.4 ps
   PASS  parasitics   3 of 3
   SIGNOFF PARTIAL

Own checks on the eco variant
-----------------------------

::

   make check-vt            PASS: top 484 LVT (0.8%), with the tiles 4,561 LVT (0.8%), 0 SLVT
   make check-floorplan-top PASS
   make check-skew-top      FAIL: 460 clk port registers, mean 923.7 ps, 893.2 to 963.5 ps at SS,
                            39.8 ps from the mean against 30 (was 50.2 on run top-route-684904d)

What is left needs new cells: a hold buffer on each of 8 endpoints and a
larger driver on the reset net and the configuration net into u_tile1,
which a routing ECO would place and route. None was made in this run.
