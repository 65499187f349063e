Runs
====

One row for each run of the flow that decided something. Slack is at SS
(setup) and FF (hold) from the flow's own reports, with ideal clocks before
the clock tree. Area is the standard-cell area of the level without macros
or tiles. Each record beside this file gives the tool's lines and the
decision that followed.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
     - record
   * - base_fa
     - first tile RTL
     - tile
     - global placement
     - -464.3
     - -45.6
     - not read
     - not run
     - not run
     - not read
     - tile-adder-map
   * - noadder
     - first tile RTL
     - tile
     - detailed placement
     - -82.8
     - -4.85
     - not read
     - not run
     - not run
     - not read
     - tile-adder-map
   * - tile at a6a600b
     - a6a600b
     - tile
     - detailed placement
     - -120.5
     - not read
     - not read
     - not run
     - not run
     - 7,281 (9,609 with macros)
     - tile-place-rvt
   * - tile at 7df59da
     - 7df59da
     - tile
     - detailed placement
     - -67.0
     - -2.94
     - not read
     - not run
     - not run
     - not read
     - tile-place-issue
   * - top on placed views
     - 7df59da and uncommitted fill edits
     - top
     - global route
     - -24.2 placed, -130.3 routed globally
     - -1.04 placed, -8.26 routed globally
     - +18.6
     - 0
     - not run
     - 4,259 (146,307 with tiles)
     - top-place-views
   * - tile at 8296a40
     - 8296a40
     - tile
     - detailed placement
     - -112.0
     - -60.3
     - not read
     - not run
     - not run
     - not read
     - tile-place-final
   * - top with reset tree
     - 5b8b4c3, views of the tile at 8296a40
     - top
     - detailed placement
     - -41.5
     - -0.68
     - +18.5
     - not run
     - not run
     - 4,415 (148,848 with tiles)
     - top-place-reset-tree
   * - tile at 5b8b4c3
     - 5b8b4c3
     - tile
     - detailed placement
     - -221.8
     - -4.94
     - +1.5
     - not run
     - not run
     - 7,439 (9,766 with macros)
     - tile-place-final
   * - tile at 7abe2cf
     - 7abe2cf
     - tile
     - detailed placement
     - -229.3
     - -0.35
     - +0.8
     - not run
     - not run
     - 7,448 (9,775 with macros)
     - tile-place-final
   * - tile route, stock hold repair
     - ab426e3
     - tile
     - clock tree, stopped in hold repair
     - -29.1
     - -0.03
     - -20.9 (TNS -1.59 ns, not converging)
     - not run
     - not run
     - not read
     - tile-route-first
   * - top with scan and tile trunk
     - ab426e3, views of the placed tile
     - top
     - clock tree
     - +0.3
     - 0
     - +8.3
     - not run
     - not run
     - not read
     - top-route-placed-views
   * - top with scan and tile trunk
     - ab426e3, views of the placed tile
     - top
     - global route
     - -0.14
     - -0.0001
     - -7.2
     - 0
     - not run
     - 6,338 (150,771 with tiles)
     - top-route-placed-views
   * - tile routed
     - ab426e3
     - tile
     - GDS
     - +2.0
     - 0
     - -1.7
     - 0
     - 0 (router)
     - 7,789 (10,116 with macros)
     - tile-route-first
   * - tile at 1d0b1cd
     - 1d0b1cd
     - tile
     - detailed placement
     - -36.1
     - -0.06
     - not read
     - not run
     - not run
     - not read
     - tile-route-1d0b1cd
   * - tile at 1d0b1cd
     - 1d0b1cd
     - tile
     - global route
     - -0.4
     - not read
     - +20.0
     - 0
     - not run
     - not read
     - tile-route-1d0b1cd
   * - top at 1d0b1cd
     - 1d0b1cd, views of the first routed tile
     - top
     - global route
     - +1.39
     - 0
     - +0.20
     - 0
     - not run
     - not read
     - top-route-1d0b1cd
   * - tile at 1d0b1cd
     - 1d0b1cd
     - tile
     - GDS
     - +8.5
     - 0
     - +4.5
     - 0
     - 0 (router)
     - 10,579 with macros
     - tile-route-1d0b1cd
   * - top route probe
     - 74cfc23, views of the tile's global placement
     - top
     - two detailed-routing passes, no tree
     - +31.9 placed
     - 0
     - not read
     - 0
     - 2,023 after the second pass
     - not read
     - top-route-probe
   * - tile at 98cde06
     - 98cde06 (flow 36c937d)
     - tile
     - GDS, SIGNOFF PASS
     - +4.4
     - 0
     - +7.3
     - 0
     - 0 (router), drc passes in sign-off
     - 10,559 with macros (cells 8,172.6 in sign-off)
     - tile-route-98cde06, tile-signoff-98cde06
   * - top at 98cde06
     - 98cde06 (flow f5c1826), views of the routed tile
     - top
     - GDS
     - -68.2 (+0.001 at global route)
     - -0.54
     - -33.5 (-81.6 at global route)
     - 0
     - 0 (router) in the sixth pass
     - 6,281 (cells)
     - top-route-98cde06
   * - tile drop at the new landings
     - 42b0f68, routed tile of run tile-route-98cde06
     - tile
     - sign-off ir only
     - not read
     - not read
     - not read
     - not run
     - not run
     - not read
     - tile-ir-39b7737 (in top-route-39b7737)
   * - top at 39b7737
     - 39b7737, views of the routed tile
     - top
     - GDS
     - -175.5 (+0.533 at global route)
     - -1.28
     - -36.7 (-89.9 at global route)
     - 0
     - 0 (router) after 8 passes
     - not read
     - top-route-39b7737
   * - top with leaf clusters
     - 9adf689, beside run top-route-39b7737
     - top
     - global route, stopped
     - -96.6 at global route
     - -0.78
     - -150.9 at global route, before repair
     - 0
     - not run
     - not read
     - top-route-39b7737
   * - top at bc092e6
     - bc092e6 (final report after 4bb3afb), views of the routed tile with input slew limits
     - top
     - GDS
     - -36.1 (-61.9 at global route)
     - -0.41
     - -3.8 (+10.0 against a 10 ps margin at global route)
     - 0
     - 0 (router) after 8 passes
     - not read
     - top-route-bc092e6
   * - top trial, wires up to 120 um
     - 115ee1b, views of the placed tile
     - top
     - global route
     - +2.0 at global route (-92.6 before repair)
     - 0
     - -3.4 at global route
     - 0
     - not run
     - not read
     - top-trial-placed-views
   * - top trial, configuration registers fixed at the spine's centre
     - 115ee1b and uncommitted hooks, views of the placed tile
     - top
     - global route, stopped in hold repair
     - -6.8 at global route (-245.3 before repair)
     - -0.09
     - -21.5 after the tree's repair
     - 0
     - not run
     - not read
     - top-trial-placed-views
   * - top at 115ee1b
     - 115ee1b, views of the rebuilt tile
     - top
     - detailed route (database lost before its final report)
     - -222.3 at global route after the incremental route (+3.0 after repair)
     - -1.46 at global route
     - +4.6 at global route
     - 0
     - 0 (router) after 9 passes
     - not read
     - top-route-115ee1b
   * - top at 8deb7de
     - 8deb7de (routed at 684904d, same route stages), views of the rebuilt tile
     - top
     - GDS
     - -140.3 (-223.6 at global route after the incremental route)
     - -2.00
     - -41.9 at FF (+10.0 at global route)
     - 0
     - 0 (router) after 9 passes
     - 155,398 with the tiles
     - top-route-115ee1b
   * - top at 684904d
     - 684904d, views of the rebuilt tile
     - top
     - GDS
     - -125.3 (-104.9 at global route after the incremental route)
     - -5.59
     - -38.8 at FF (+10.0 at global route)
     - 0
     - 0 (router) after 8 passes
     - 155,275 with the tiles
     - top-route-684904d
   * - top at 5ba647b
     - 5ba647b (the committed flow, as run top-route-bc092e6), ``make signoff`` from a clean checkout
     - top
     - detailed route, stopped in its first pass for the run below
     - -61.93 at global route after the incremental route (+0.9 after repair)
     - -0.755 at global route
     - +10.0 at global route
     - 0
     - not reached
     - 155,233 with the tiles
     - top-grt-capacity
   * - top-route-ce637ad
     - ce637ad (global route at 85% of the tracks), clock tree of run top-route-5ba647b, detailed route on 7 threads
     - top
     - GDS, and the eco variant's GDS
     - -74.6 (49 endpoints); +0.33 at global route after the incremental route; eco variant met
     - -1.384; 0 at global route
     - 9 endpoints in the final report; -7.9 at FF in sign-off on the eco variant
     - 0
     - 0 (router) after 8 passes
     - 155,133 with the tiles
     - top-grt-capacity, top-route-ce637ad
   * - top-route-ce637ad, ECO passes
     - e778ac0 (eco, ecor and ecof variants of run top-route-ce637ad)
     - top
     - GDS of each variant
     - eco met in the flow's report; ecor -10.26 (2 endpoints); ecof +20.25, and +20.2 in sign-off
     - ecor -0.019; ecof 0
     - ecor and ecof no hold violation; ecof +9.6 at FF in sign-off
     - 0
     - 0 (router) after 5 passes of the routing ECO
     - 155,133 with the tiles, 64 cells added
     - top-eco-route-ce637ad, top-signoff-ecof-ce637ad
   * - top at ce637ad, make signoff
     - ce637ad, clean checkout
     - both levels
     - GDS, eco variant, sign-off of both levels
     - as top-route-ce637ad, figure for figure (detailed route on 14 threads)
     - as top-route-ce637ad
     - as top-route-ce637ad
     - 0
     - 0 (router) after 8 passes
     - 155,133 with the tiles
     - signoff-clean-ce637ad
   * - top-route-ce637ad, flat-timing cells
     - cda7435 (the ecof variant made again from ecor)
     - top
     - GDS of the ecof variant
     - +35.25 in the flow's report; +25.2 in sign-off; flat timing +8.2 (was -15.2)
     - 0
     - no hold violation; +9.6 at FF in sign-off; flat timing +0.7 at FF
     - 0
     - 0 (router); 147 cells changed Vt, no wire changed
     - 155,133 with the tiles
     - top-flat-eco-ce637ad, top-signoff-flat-ce637ad
   * - both levels at cda7435, make signoff
     - cda7435, clean checkout (moved from 3d66ece during the tile's route)
     - both levels
     - GDS of the tile and of the top's ecof variant, sign-off of both levels, own checks
     - as top-route-ce637ad and its ECO passes, figure for figure; +25.2 in sign-off
     - 0 after ecof
     - +9.6 at FF in sign-off
     - 0
     - 0 (router), the routing ECO's after 5 passes
     - 155,133 with the tiles
     - signoff-clean-cda7435
   * - top-route-7143c9a
     - 7143c9a, a clone on this session's empty cache
     - both levels
     - routed base variant of the top (ECO passes not run)
     - -74.60 (as top-route-ce637ad)
     - -1.384
     - not read
     - 0
     - 0 (router)
     - as top-route-ce637ad
     - top-route-2583fe0, tile-route-27a6a56
   * - tile-route-27a6a56
     - 27a6a56 (14 fF on each input's driver, 40 fF outputs), views of adcc1f5
     - tile
     - GDS and views
     - +11.5
     - 0
     - +9.1 at FF
     - 0
     - 0 (router) after 7 passes
     - 10,553
     - tile-route-27a6a56
   * - top-route-2583fe0
     - 2583fe0 (port-register leaves), tile of tile-route-27a6a56; routing ECO of 041b443 and then a916039
     - top
     - routed base variant, the ECO passes, two ecof variants, sign-off of each
     - -92.56 (base variant); +15.52 after the last ECO; +15.52 in sign-off
     - -1.444; 0
     - +7.29 at FF in sign-off; flat +7.3
     - 0
     - 0 (router), every signal net routed again by each routing ECO
     - 6,196.6 (cluster logic, sign-off)
     - top-route-2583fe0, top-signoff-ecof-2583fe0, handoff-2583fe0
   * - top-eco-balance-2583fe0
     - c9cf5a6 and b749b43 (second routing ECO with the port-leaf balance and the wire split) on the ecof variant of top-route-2583fe0
     - top
     - ecob and ecobf variants, sign-off
     - +5.23 after the routing ECO; +15.26 after the last pass; +15.77 in sign-off
     - 0
     - +9.69 at FF in sign-off; flat +9.1
     - 0
     - 0 (router), 552 nets routed again incrementally
     - 6,223.8 (cluster logic, sign-off)
     - top-eco-balance-2583fe0, top-signoff-ecobf-2583fe0, handoff-784cfe9
   * - rebuild-49b7cc0
     - 49b7cc0 (current RTL), tile ECO of ba11e4a
     - tile
     - routed base variant, eco variant, sign-off
     - -7.5 (base); +9.6 after the ECO
     - -0.0075 (base); 0
     - +3.7 at FF (flow); +7.19 in sign-off's slack check
     - 0
     - 0 (router)
     - 10,723 (design area with the SRAMs)
     - rebuild-49b7cc0
   * - rebuild-49b7cc0
     - 49b7cc0 (current RTL), tile of the same run
     - top
     - global route; detailed route stopped in its second iteration
     - -85.3 after repair at the tree stage (284 endpoints); -73.3 after global route (196)
     - -13.39 and -6.26 (endpoints)
     - not read (7,517 and 637 hold buffers)
     - 0
     - not reached
     - not read
     - rebuild-49b7cc0
   * - top-cts-82b9b44 to top-cts-b42a48b
     - 82b9b44, a000cc1, deb9910, 3af1edc, b42a48b; tile of run rebuild-49b7cc0 (eco variant's views)
     - top
     - clock tree, each
     - -101.7, -2.5, -12.8, -12.8, +1.59 after repair at the tree stage
     - not read
     - met, -5.7, -148.2, -56.7, met
     - not reached
     - not reached
     - not read
     - top-route-365d3ee
   * - top-route-365d3ee
     - 365d3ee (current RTL), tile of run rebuild-49b7cc0 (eco variant)
     - top
     - detailed route, final report, eco; first routing ECO stopped by its proof with 513 router violations
     - +1.48 after repair at the tree stage; +0.21 after global route; -67.50 routed (base); -31.1 (eco)
     - -2.41 (base, routed)
     - -42.45 at FF (base, routed); -38.0 (eco)
     - 0
     - 0 (router)
     - not read
     - top-route-365d3ee
   * - top-ecor-365d3ee
     - c39d872, ee1bef9, 2d0da88, c5ee073 (routing ECO), on the eco variant of run top-route-365d3ee
     - top
     - routing ECO tries: refused at 2,936 violations (c39d872), a Tcl error (ee1bef9), stopped (2d0da88, c5ee073)
     - -31.1 before the ECO
     - not read
     - -38.0 at FF before; +3.9 on the ECO's estimate after its hold repair (trial)
     - not read
     - 2,936 (c39d872); 273 at a tenth of the first pass in each fresh session (c5ee073)
     - not read
     - top-ecor-365d3ee
   * - rebuild-15b99b6
     - 15b99b6 (current RTL)
     - tile
     - routed base variant, eco variant (no change), sign-off
     - +12.62
     - 0
     - +8.7 at FF (flow); +12.31 in sign-off
     - 0
     - 0 (router)
     - 10,732 (design area with the SRAMs)
     - rebuild-15b99b6
   * - rebuild-15b99b6
     - 15b99b6 (current RTL), tile of the same run
     - top
     - detailed route, final report (base), eco; routing ECOs ecor, ecob, ecoc, ecod and their threshold-voltage passes ecof, ecobf (commits 42ce94e to 5a364e9)
     - +0.13 after repair at the tree stage; +1.14 after global route; -85.80 routed (base); -22.07 (eco); -22.51 (ecor); -7.41 (ecobf); +4.72 in sign-off (ecod; the flow's report -7.50)
     - -2.35 (base, routed); -0.067 (eco); -0.013 (ecod, flow's report)
     - +5.41 after global route (7,448 and 4 hold buffers); -34.51 routed (base); -5.48 (ecor); -10.18 (ecobf); +2.09 in sign-off (ecod)
     - 0
     - 0 (router, every ECO)
     - not read
     - rebuild-15b99b6, handoff-bbc5b2c
