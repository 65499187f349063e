Top's sign-off items and own checks on run top-route-684904d
============================================================

On the base variant of run top-route-684904d (``build/flow/falun_mxu``
pointing at ``build/flow/falun_mxu-r``), with the tile's views and report
of run tile-signoff-rebuild.

Sign-off, timing and electrical only
------------------------------------

``signoff run signoff/falun_mxu.toml --only slack,clocks,electrical,parasitics
-j 8`` on cores 7 to 14, first with ``signoff/pending`` as it stood (rows
of run top-signoff-39b7737), then again with the rows rewritten for this
run::

   PASS  clocks       16 of 16 items passed (port skew 55.4 ps at SS, 45.4 at TT, 36.7 at FF
                      against 62.5; clock slew 30.3 ps at TT against 60, 0 of 7,990 pins over)
   PASS  parasitics   3 of 3 items passed
   OPEN  slack        23 of 30 items passed
         setup/func/SS  -125.26 ps, u_drain.g_half[1].u_node.out_valid to
                        u_drain.g_buffer[1].u_buffer.out_data[127], 233 of 17,323 endpoints, 6.287 ns in all
         hold SS -12.6 ps (5 endpoints), TT -30.9 (3), FF -40.1 (23), func and shift alike,
                        u_drain.g_buffer[5] entry 2 row[70] QN to row[8] SI
   OPEN  electrical   7 of 13 items passed: slew 65 pins at SS, 14 at TT, 9 at FF, worst
                      place11719/A at 454.4 ps against 320
   SIGNOFF PARTIAL falun_mxu (not signed off)

With the old rows the clocks check failed only on them (port skew at
three corners and clock slew at TT, which now pass): those five rows are
gone. The rows for hold at SS in both modes are new. The other 29 checks,
drc and lvs among them, were not run on this layout.

A first pass of the same items on the run's eco variant was made before
the eco database was found to lack the wires of 110 nets
(record top-eco-8deb7de); its figures are not used.

On the eco variant of commit c6adf14 (record top-route-684904d, last
section), with ``-D variant=eco``::

   PASS  parasitics   3 of 3 items passed
   OPEN  slack        setup/func/SS -9.431 ps, fill_data[23] to u_fill.u_skid.out_data[23],
                      9 of 17,323 endpoints, 40 ps in all; hold as on the base variant
   OPEN  electrical   slew 53 pins at SS (worst place11719/A 454.4 ps), 14 at TT, 9 at FF

The pending rows were written for the eco variant from this pass.

Own checks
----------

::

   make check-vt            PASS: 554,631 cells with the tiles, 550,240 RVT (99.2%), 4,391 LVT, 0 SLVT
   make check-floorplan-top PASS (on the eco variant, whose placement is the base's)
   make check-scan-top      SCAN PASS: 68 chains
   make check-skew-top      FAIL: 460 clk port registers, mean 926.6 ps, 880.8 to 976.8 ps at SS,
                            50.2 ps from the mean against 30; pclk 68 registers, 7.1 ps from the mean
   make check-flat-timing   FAIL in func.slow and func.fast:
                            func slow   setup -125.3 ps (255 endpoints, TNS -6,581.3 ps), hold -12.6 ps (5)
                            func fast   setup +242.3 ps, hold -40.1 ps (51 endpoints, TNS -458.6 ps)
                            shift slow  setup +5,114.5 ps, hold +32.3 ps
                            shift fast  setup +5,410.3 ps, hold +0.7 ps

Sign-off's hold check fails in shift as in func on the same scan hop,
while the flat check passes in shift; the two were not compared further.

Own checks on the eco variant (commit c6adf14)::

   make check-flat-timing   FAIL in func.slow and func.fast:
                            func slow   setup -18.7 ps (30 endpoints, TNS -225.5 ps), hold -12.6 ps (5)
                            func fast   setup +243.8 ps, hold -40.1 ps (51 endpoints)
                            shift slow  hold +32.3 ps; shift fast hold +0.7 ps
                            no driver without parasitics
   make check-vt            PASS: 554,631 cells with the tiles, 4,941 LVT (0.9%), 0 SLVT
