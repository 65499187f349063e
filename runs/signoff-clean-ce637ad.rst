make signoff from a clean checkout at commit ce637ad
====================================================

``make signoff SIGNOFF_RUN_ARGS=--record SIGNOFF_CORES=12`` in a fresh
clone of the repository at commit ce637ad, with its ``build/`` a link to an
empty folder under ``/var/cache``: both levels from synthesis to GDS, the
top's timing ECO, the whole ``signoff run`` of each level with
``--record``, and the own checks. Started at 22:54:45.

A first start at commit 5ba647b (22:10) was stopped in the top's detailed
route, at 22:58, once the global route's capacity change was found (record
top-grt-capacity); its clock tree served run top-route-ce637ad.

The flow
--------

::

   tile synthesis to GDS and views   22:54 to 00:12   (1 h 17 min)
   top synthesis to the clock tree   00:12 to 00:25
   top global route                  00:25 to 00:32
   top detailed route                00:32 to 01:21   (49 min, fourteen threads)
   top final report and GDS          01:21 to 01:25
   top timing ECO, report and GDS    01:25 to 01:31
   sign-off and own checks           from 01:31

Tile: final worst slack +4.41 ps, as in runs tile-route-98cde06 and
tile-signoff-rebuild. Top: the detailed route's violations by pass
(23,472, 4,325, 2,626, 161, 13, 11, 11, 0), the final report (-74.60 ps,
TNS -1,384.19 ps, 49 setup and 9 hold endpoints, 5 slew pins) and the ECO
(251 swaps in one round, setup met, 4 slew pins) are those of run
top-route-ce637ad, which routed the same global route on seven threads:
the router gave the same result on seven and on fourteen.

Sign-off
--------

Tile, ``signoff run signoff/mxu_tile.toml -j 12 --record``: SIGNOFF PASS,
28 checks passed, in 15 minutes; its figures (setup +4.408 ps, hold
+9.756 ps, power 58.199 mW, among others) equal those already recorded.

Top, ``signoff run signoff/falun_mxu.toml -D variant=eco -j 12 --record``,
in 37 minutes (drc the last to end)::

   SIGNOFF FAIL falun_mxu (not signed off): 27 passed; failed: slack; open: electrical

   FAIL  slack        26 of 33: three rows of signoff/pending, written for run
                      top-route-684904d, had nothing failing under them any more (setup at SS,
                      hold at TT in both modes: "remove the row"); hold -5.0 ps at SS
                      (3 endpoints) and -7.9 ps at FF (5), func and shift, stood under the old
                      rows; setup +0.039 ps at SS
   OPEN  electrical   7 of 13: slew 4 pins at SS, 2 at TT and FF, under the old rows
   PASS  clocks (port skew 48.1 ps, clock slew 31.4 ps), drc (0 on 384 of 1,917 windows),
         lvs, ir (1.32%), mutants (survivors 5, 22 and 94), equiv, gatesim, bench,
         coverage, power (474.8 mW), routing, grid, structure, crossings, and the rest

The checkout's pending rows were those of its commit, older than the
layout that it built, so the verdict is FAIL where the same failures under
rows written for this layout give OPEN (run top-signoff-ce637ad, on the
same figures). The record step wrote the top's figures to the clone's
``runs/signoff.csv``, which was copied into the repository (cell area
6,003.4 um2, setup +0.04 ps, hold -7.9 ps, power 474.8 mW, wire 498,757 um).

Own checks (the scripts of commit ce637ad)::

   check-xcheck           XCHECK PASS
   check-vt               PASS at both levels
   check-floorplan-top    PASS; floorplan-check-final (tile) PASS
   check-scan             SCAN PASS: 8 chains (tile), 68 chains (top)
   check-flat-timing      FAIL: func SS setup -30.7 ps (10 endpoints), hold -5.0 ps (3);
                          func FF hold -7.9 ps (10); shift SS hold +17.3 ps; shift FF hold
                          -5.9 ps (6). The shift sessions timed only the registers outside clock
                          gates, as this commit's script did (fixed at commits eeb364c and 39a7b57,
                          whose script reads -5.0 and -7.9 ps there on the same layout)
   check-skew             tile PASS (15.2 ps from the mean); top FAIL, 39.8 ps from the mean
                          against 30 (460 clk port registers, 893.2 to 963.5 ps at SS)
   coverage               PASS: falun_mxu lines 996/996, branches 370/372 (99.5%);
                          mxu_tile lines 663/663, branches 244/244

The target ended at 03:10:09 after 4 h 15 min (255 min), with exit 2 and
``signoff: failed: signoff-run-top check-flat-timing check-skew``; every
step ran. It is the first ``make signoff`` from a clean checkout run in one
piece.
