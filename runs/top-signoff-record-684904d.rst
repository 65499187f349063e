Whole sign-off of the top on the eco variant of run top-route-684904d
=====================================================================

The first whole sign-off run of the top on a layout of this machine, and on
an ECO database: the eco variant (``make top-eco``, commit c6adf14) of run
top-route-684904d, with the tile's views and report of run
tile-signoff-rebuild. Started at commit 5ba647b with::

   taskset -c 8-14 signoff run signoff/falun_mxu.toml -D variant=eco -j 6 --record \
     --out build/signoff/falun_mxu

It took 76 minutes (drc alone 76 of them, from the run's start; it ran
beside the other checks). ``signoff/pending`` held the rows written for
this variant from the partial run top-signoff-684904d.

Verdict
-------

::

   SIGNOFF OPEN falun_mxu (not signed off): 27 passed; open: slack, electrical;
   not applicable: frozen, antenna, rebuilt, faults, record

   OPEN  electrical   7 of 13 items passed: slew 53 pins at SS (worst place11719/A 454.4 ps
                      against 320), 14 at TT, 9 at FF, the same pins in func and shift
   OPEN  slack        23 of 30 items passed:
                      setup/func/SS  -9.431 ps, fill_data[23] to u_fill.u_skid.out_data[23],
                                     9 of 17,323 endpoints, 40 ps in all
                      hold SS -12.6 ps (5 endpoints), TT -30.9 (3), FF -40.1 (23), func and
                                     shift alike, u_drain.g_buffer[5] entry 2 row[70] QN to row[8] SI
   PASS  clocks       16 of 16 (port skew 56.4 ps against 62.5, clock slew 30.3 ps)
   PASS  drc          3 of 3 (0 violations; the deck ran on 384 of the die's 1,917 windows;
                      647,648 markers in 18 rules that stock blocks break too are not judged)
   PASS  lvs          7 of 7 (metal and vias traced to the cells' pins; the tile not checked inside)
   PASS  ir           2 of 2 (1.32%, 9.2 mV, static, at the 700 and 650 source points)
   PASS  mutants      2 of 2 (survivors 5, 22 and 94, as in run top-signoff-record-39b7737)
   PASS  equiv, gatesim (24 of 24), bench (16 of 16), coverage (lines 100%, branches 99.6%),
         power (475.0 mW, 465.6 of it the tiles' macros), routing, grid, structure,
         crossings, constrained, sdc, exceptions, corners, parasitics, macros, rtl, size,
         placement, design, levels, goals, lock

Every failing item stood on a row of ``signoff/pending``, so the rows are
unchanged in substance; their reasons now name this run. The record step
wrote the run's figures to ``runs/signoff.csv`` (cell area 6,145.9 um2,
setup -9.4 ps, hold -40.1 ps, power 475.0 mW, among others).

What was not run: the drc deck on the other 1,533 windows.
