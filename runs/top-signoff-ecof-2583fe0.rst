Top sign-off, ecof variant of run top-route-2583fe0 (first routing ECO)
=======================================================================

``make signoff-run-top SIGNOFF_RUN_ARGS=--record`` on the ecof variant of run
``top-route-2583fe0`` (the routing ECO with every signal net routed again, then
the last threshold-voltage pass), with the tile's sign-off output of run
``tile-signoff-27a6a56``. The figures went to ``runs/signoff.csv``.

::

   FAIL  clocks       14 of 16 items passed, 962 s
           fail slew/func/TT: 78.669 ps (at most 60), u_drain.u_skid.out_data[38]$_SDFFE_PN0P_/CLK; 1 of 7990 pins over
           fail slew/shift/TT: 78.669 ps (at most 60), u_drain.u_skid.out_data[38]$_SDFFE_PN0P_/CLK; 1 of 7990 pins over
   PASS  drc          3 of 3 items passed, 3514 s
   SIGNOFF FAIL falun_mxu (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, faults, record

Every other check passed. The one failing pin is a port register whose leaf
of the port-register tree (``cts_pre.tcl``) holds seven fill skid flops and
this drain skid flop, far from them: its clock wire adds 24 ps and a slew of
78.7 ps at TT where its neighbours see 15 ps.

::

   figure                               this run           design of commit cda7435
   setup, func SS                       +16.97 ps          +25.2 ps
   hold, func FF                        +5.47 ps           +9.6 ps
   port skew (sign-off, clk, SS)        40.5 ps of 62.5    47.9 ps
   clock slew (TT)                      78.7 ps of 60      31.4 ps
   IR drop VDD / VSS                    1.316% / 1.249%    1.32%
   power                                475.8 mW           474.8 mW
   drc                                  0 on 384 windows   0 on 384 windows
   mutants, bench, gatesim, coverage    pass               pass

The own checks on the same variant (``make checks``): Vt count (0 SLVT, RVT
98.0% of the cluster logic), floorplan, four-state reset and scan (68 chains)
pass; flat timing passes at SS in both modes (setup +11.5 ps, hold +11.2 ps,
no boundary pin over its slew or load limit) and fails at FF in func on
hold, by up to 3.7 ps on 30 endpoints, each a tile's ``drain_data`` or
``drain_row`` output into a drain buffer entry of ``u_tile2`` or ``u_tile6``,
which the views pass (the views' single late table, row ``check-view-flat``).
The port-register skew reads 37.7 ps from the mean against 30 (877.0 to
949.3 ps). The shift session at FF was stopped before it ended.

Both misses go back to the routing ECO: it now repairs hold with the tiles'
arcs taken 0.89 early (the views' spread, derived in the plan's section
on the tile views), and splits the wire of any register clock pin over 60 ps
with a buffer halfway along it.

Second sign-off, after the routing ECO with the hold guard
----------------------------------------------------------

The same command on the ecof variant of the second routing ECO (hold guard
and clock split, ``runs/top-route-2583fe0.rst``), at 12 jobs:

::

   FAIL  electrical   7 of 13 items passed, 107 s
           fail slew/func/SS: 1 pins over; worst place11843/A 0.384 ns (at most 0.32)
   PASS  clocks       16 of 16 items passed
   SIGNOFF FAIL falun_mxu (not signed off): 28 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, faults, record

The clock pin is mended and flat timing now passes in all four sessions,
but the router, stopped once by DRT-1231, routed every signal net again and
laid the net from the ECO's own slew buffer ``wire21952`` (BUFx8) to
``place11843`` with 38.3 fF of wire: 54 ps at the driver, 384 ps at the load.
The first layout had no such pin. The row ``falun_mxu:electrical:slew/*`` of
``signoff/pending`` lists it; the buffer that it needs waits for a routing
ECO whose incremental route completes.

::

   figure                               first ECO          second ECO
   setup, func SS                       +16.97 ps          +15.52 ps
   hold, func FF                        +5.47 ps           +7.29 ps
   port skew (sign-off, clk)            40.5 ps of 62.5    57.1 ps of 62.5
   clock slew (TT)                      78.7 ps of 60      39.0 ps
   slew, worst data pin (SS)            under 320 ps       384.0 ps (1 pin)
   IR drop VDD / VSS                    1.316% / 1.249%    1.316% / 1.249%
   power                                475.8 mW           475.8 mW
   mutants                              pass               28 of 30, 19 of 20
   drc                                  0                  0 on 384 windows

Own checks on the second ecof variant (``make checks``, cores 12 to 14): flat
timing passes in all four sessions (setup +11.5 ps at SS; hold +12.2 ps at SS
and +7.3 ps at FF; no boundary pin over its slew or load limit), scan shifts
through all 68 chains, the four-state and floorplan checks pass, and the
tile's port-register skew passes (15.5 ps).

Two own checks fail there. The port-register skew reads 54.4 ps from the mean
(876.6 to 969.1 ps; 37.7 ps on the first ecof variant): the clock split put
``u_drain.u_skid.out_data[38]`` at 969.1 ps, after the buffer that mended its
slew, and sign-off's own port skew rose to 57.1 ps of its 62.5. The views
against flat timing fail as before (32.0 ps in hold at SS, row
``check-view-flat``). The Vt count: cluster logic 40,469 RVT and 802 LVT
(1.9%), with the tiles 4,490 LVT of 554,047 cells (0.8%), no SLVT.
