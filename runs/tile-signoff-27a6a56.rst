Run tile-signoff-27a6a56: the whole sign-off of the rebuilt tile
================================================================

``signoff run signoff/mxu_tile.toml -j 7 --record`` on the tile of run
tile-route-27a6a56, with the bench of commit 609d048 (short_02 reaching its
timing), 18:16 to 18:43 on cores 0 to 6.

::

   SIGNOFF PASS mxu_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   setup   +11.5 ps at SS (func), +388.9 ps at TT, +509.5 ps at FF
   hold    +9.1 ps at FF, +23.8 ps at TT, +37.1 ps at SS (func and shift)
   clocks  slew 36.7 ps, port skew 24.1 ps, clock skew 41.1 ps
   ir      0.35% (2.47 mV)
   power   58.2 mW
   drc     0 violations
   mutants 96.7% (29 of 30), control 90% (18 of 20)

An earlier whole run of the same tile (16:17 to 16:50) failed bench,
coverage, mutants and gatesim, each on the short run's case short_02, whose
new timing check the case did not yet reach; every other check passed with
the figures above. The case's stimulus was then fixed (commit 609d048) and
this run made again. The --record run wrote the tile's rows of
``runs/signoff.csv``.
