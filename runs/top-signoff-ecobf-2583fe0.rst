Top sign-off, ecobf variant (run top-eco-balance-2583fe0)
=========================================================

``make signoff-run-top SIGNOFF_VARIANT=ecobf SIGNOFF_RUN_ARGS=--record
SIGNOFF_CORES=10`` at commit a12a27c, on the ecobf variant of run
``top-eco-balance-2583fe0`` (the second routing ECO on the ecof variant of
run ``top-route-2583fe0``, then the threshold-voltage pass), with the tile's
sign-off output of run ``tile-signoff-27a6a56``. The row
``falun_mxu:electrical:slew/*`` was taken out of ``signoff/pending`` before
the run, since the flow's final report of the variant read no slew
violation. The figures went to ``runs/signoff.csv``.

::

   PASS  electrical   13 of 13 items passed, 133 s
   PASS  slack        30 of 30 items passed, 135 s
   PASS  clocks       16 of 16 items passed, 414 s
   PASS  mutants      2 of 2 items passed, 1768 s
   PASS  drc          3 of 3 items passed, 2739 s
   SIGNOFF PASS falun_mxu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

::

   figure                               this run            ecof variant, second sign-off
   setup, func SS                       +15.77 ps           +15.52 ps
   hold, FF                             +9.69 ps            +7.29 ps
   slew pins over the limit             0                   1 (place11843/A, 384 ps)
   port skew (sign-off, clk, SS)        22.5 ps of 62.5     57.1 ps
   clock slew (TT)                      39.1 ps of 60       39.0 ps
   IR drop VDD / VSS                    1.316% / 1.249%     1.316% / 1.249%
   power                                475.8 mW            475.8 mW
   cell area (cluster logic)            6,223.8 um2         6,196.6 um2
   drc                                  0 on 384 windows    0 on 384 windows
   mutants                              28 of 30, 19 of 20  28 of 30, 19 of 20

drc ran on 384 of the die's 1,917 windows, as in every run of the top. The
mutants' three survivors are those of the earlier runs (5, 22 and 94).

Own checks
----------

``make -k checks CHECK_STAGE=6_final CHECK_TOP_RESULTS=.../ecobf`` on the same
variant:

::

   check-xcheck          XCHECK PASS
   check-vt              tile 461 LVT (0.7%); cluster logic 40,667 RVT, 870 LVT (2.1%);
                         with the tiles 4,558 LVT (0.8%); 0 SLVT; PASS
   check-floorplan-top   PASS
   check-scan            PASS, 8 chains in the tile and 68 at the top
   check-flat-timing     func SS setup +11.5 ps, hold +12.1 ps; func FF hold +9.1 ps;
                         shift SS and FF pass; no boundary pin over its slew or load limit
   check-view-flat       FAIL: out of the tiles 26.2 ps in setup at SS and 32.0 ps in hold
                         at SS against 5 ps; into the tiles conservative
   check-skew-tile       PASS, 15.5 ps from the mean
   check-skew-top        FAIL: cluster port registers 18.1 ps from the mean (pass); each
                         tile's facing registers 52.5 to 70.3 ps from theirs (fail)

The two failures stand in ``signoff/pending`` (rows ``check-view-flat`` and
``check-skew-top``), with their causes in ``runs/top-eco-balance-2583fe0.rst``.
The tile's checks other than the skew (``floorplan-check-final``, coverage)
were not run again, since the tile did not change.
