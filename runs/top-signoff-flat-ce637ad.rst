Whole sign-off of the top after the flat-timing cells (run top-route-ce637ad)
============================================================================

The ecof variant of run ``top-route-ce637ad`` made again by the last ECO
pass of commit cda7435, which first swaps the top's cells on the setup
paths that flat timing reads under 10 ps (record top-flat-eco-ce637ad: 147
cells to LVT). The tile's views and report are those of run
tile-signoff-rebuild. At commit 13673ec (the pending list still held the
flat-timing row, which no sign-off item reads)::

   signoff run signoff/falun_mxu.toml -D variant=ecof -j 7 --record --out /var/cache/falun-mxu/so9/falun_mxu

from 04:57:02 to 05:45:53 on 7 cores, beside ``make signoff`` in a clean
checkout on the others; drc the last to end (2,929 s). This is run
top-signoff-record-flat-ce637ad.

Verdict
-------

::

   SIGNOFF PASS falun_mxu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

   PASS  slack        30 of 30: setup +25.2 ps at SS (was +20.2), +187.1 at TT, +256.3 at FF;
                      hold +16.5 ps at SS, +15.6 at TT, +9.6 at FF, func and shift alike
   PASS  electrical   13 of 13
   PASS  clocks       16 of 16: port skew 47.9 ps against 62.5, clock slew 31.4 ps against 60
   PASS  drc          3 of 3: 0 violations on 384 of the die's 1,917 windows;
                      644,958 markers in 18 rules that stock blocks break too, not judged
   PASS  lvs          7 of 7, traced to the cells' pins; the tile not checked inside
   PASS  ir           2 of 2: 1.32% (VDD, 9.21 mV at u_tile7), 1.25% (VSS)
   PASS  mutants      2 of 2: survivors 5, 22 and 94, as before
   PASS  equiv, gatesim (24 of 24), bench (16 of 16), coverage, power (474.8 mW),
         routing, grid, structure, crossings, constrained, sdc, exceptions, corners,
         parasitics, macros, rtl, size, placement, design, levels, goals, lock

The record step rewrote ``runs/signoff.csv``: setup +0.025172 ns (was
+0.020249), power 474.836 mW (was 474.834); every other figure as in run
top-signoff-record-ecof-ce637ad (cell area 6,010.1 um2, a swap keeps the
outline).

The project's own flat timing passes on this variant in all four
sessions (func SS setup +8.2 ps, hold +0.7 ps at FF); its port-register
skew check still fails (39.7 ps from the mean against 30); the drc deck
ran on 384 of the 1,917 windows.
