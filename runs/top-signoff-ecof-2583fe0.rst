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
