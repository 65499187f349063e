Whole sign-off of the top on the ecof variant of run top-route-ce637ad
=====================================================================

The top's layout after the three ECO passes of record top-eco-route-ce637ad
(``build/flow/falun_mxu`` pointing at ``build/flow/falun_mxu-adj``), with the
tile's views of the rebuilt tile and its report of run tile-signoff-rebuild.
``signoff/pending`` held no row for the top's sign-off items, only the two
own rows (check-skew-top, check-flat-timing). At commit e85332b::

   signoff run signoff/falun_mxu.toml -D variant=ecof -j 12 --record --out build/signoff/falun_mxu

from 03:23:14 to 03:58:26 (31 min 32 s of it in the run; drc the last to end).
This is run top-signoff-record-ecof-ce637ad.

A first pass of slack, clocks, electrical and parasitics alone on the same
variant, run top-signoff-ecof-ce637ad (``--only``, record
top-eco-route-ce637ad), gave the same four passes.

Verdict
-------

::

   SIGNOFF PASS falun_mxu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

   PASS  slack        30 of 30: setup +20.2 ps at SS, +182.8 at TT, +252.0 at FF;
                      hold +16.5 ps at SS, +15.6 at TT, +9.6 at FF, func and shift alike
   PASS  electrical   13 of 13
   PASS  clocks       16 of 16: port skew 47.9 ps against 62.5, clock slew 31.4 ps against 60
   PASS  drc          3 of 3: 0 violations on 384 of the die's 1,917 windows (--seed draws
                      others); 644,958 markers in rules that stock blocks break too, not judged
   PASS  lvs          7 of 7: metal and vias traced to the cells' pins, the tile not checked
                      inside (the kit has no LVS deck)
   PASS  ir           2 of 2: 1.32%, static, at the 700 and 650 source points
   PASS  mutants      2 of 2: 93.3% (control 95.0%); survivors 5, 22 and 94, as before
   PASS  equiv, gatesim (24 of 24), bench (16 of 16), coverage (lines 100%, branches 99.6%),
         power (474.8 mW, most of it the tiles' macros), routing, grid, structure,
         crossings, constrained, sdc, exceptions, corners, parasitics, macros, rtl, size,
         placement, design, levels, goals, lock

The record step wrote the figures to ``runs/signoff.csv``: cell area
6,010.1 um2, 39,474 placed cells, utilisation 84.9% with the tiles, wire
499,002 um, setup +0.020 ns, hold +0.0096 ns, power 474.8 mW.

Not signed off by this run, and open: the project's own flat timing
(setup -15.2 ps at SS on 8 endpoints into the tiles) and port-register
skew (39.7 ps against 30) checks, each a row of ``signoff/pending``; the
drc deck on the other 1,533 windows; a ``make signoff`` from a clean
checkout with the ECO passes in it.
