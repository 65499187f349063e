Top sign-off on run top-route-39b7737
=====================================

``signoff run signoff/falun_mxu.toml -j 12`` on cores 0 to 11, signoff
1.6d, on the routed top of run top-route-39b7737 (configuration as of commit
becf833: the APB [[allow]] entries, the register crossing's entries and
the feed points under the denser M9 straps). The own checks ran beside it
on cores 12 to 14.

Sign-off
--------

Verdicts as the run printed them, in the order they came::

   PASS  lock, size, design, structure, placement, crossings, grid, equiv,
         macros, parasitics, corners, rtl, exceptions, bench (16 of 16),
         constrained, sdc, coverage, gatesim, power, routing, lvs
   FAIL  clocks       11 of 16 items passed
   FAIL  ir           2 of 4 items passed (only the two stale pending rows)
   N/A   frozen, rebuilt, antenna

At 04:30 UTC slack, electrical, mutants and drc had printed no verdict
yet; slack and electrical had written their reports, which are read
below. The run ended at 05:20 UTC::

   PASS  mutants      2 of 2 items passed, 2493 s (survivors 5, 22 and 94 only,
                      as in run top-signoff-98cde06)
   PASS  drc          3 of 3 items passed, 5491 s
         note: the deck ran on 384 of the die's 1917 windows; --seed draws others
         note: 644417 markers lie in 18 rules that stock blocks break too, and are not judged
   OPEN  slack        25 of 30 items passed
         fail setup/func/SS: -0.17551 ns, u_clk_regs.inject[6]$_SDFFE_PN0P_/QN to
              u_tile3/cfg_inject_target[1]; 104 of 17323 endpoints miss, by 3.473 ns in all
         fail hold/func/FF: -0.028068 ns, u_tile5/drain_data[123] to
              u_drain.g_buffer[5].u_buffer.g_entry[3].row[123]$_DFF_P_/D; 2644 of 17379 endpoints miss
         fail hold/func/TT: -0.016186 ns, 7 of 17379 endpoints miss
   OPEN  electrical   7 of 13 items passed (89 slew pins at SS, 72 at TT and FF)
   ERROR record       runs/signoff.csv has no row for falun_mxu: run once with --record, and commit it
   SIGNOFF FAIL falun_mxu (not signed off): 25 passed; failed: ir, clocks, record;
         open: slack, electrical; not applicable: frozen, antenna, rebuilt, faults

drc passes on its sample of windows with the denser grid, so the vias
between the M6 and M7 straps (cut pitch 0.078 um) hold there. The record
check needs a whole run with ``--record``, which at the top takes about as
long as this one; it is a pending row.

ir: 1.30% on VDD and 1.23% on VSS against 2.5%, fed at 700 and 650
points, so the grid of commit becf833 meets the top's share (3.79% and
4.08% in run top-signoff-98cde06). Its two pending rows go.

slack, from its reports (``timing/*/setup.rpt``, ``hold.rpt``)::

   func SS setup   -175.5 ps  u_clk_regs.inject[6] to u_tile3 (as in the flow's report)
   func TT hold     -16.2 ps  5 paths in the report
   func FF hold     -28.1 ps  u_tile5 to u_drain.g_buffer[5].u_buffer.g_entry[3].row[123]
   shift            the same hold figures

electrical, from ``timing/*/max_slew.rpt``: 89 pins over 320 ps at SS and
72 at TT and FF, worst ``place8043/A`` at 852 ps at SS. That pin ends a
281 um net from ``place8046`` (BUFx6f at x 87.8 um) to ``place8043`` at
x 369.0 um, which repair left without a repeater even with the 20% slew
margin.

structure and crossings pass now, with the entries of commit 03202f3
(before: 17 unread inputs and 2,786 unlisted crossings).

clocks::

   fail slew/func/TT: 455.61 ps (at most 60), u_fill.g_column[0].half_data[86]$_DFF_P_/CLK; 1221 of 7990 pins over
   fail port_skew/func/SS/clk: 0.097572 ns (at most 0.0625), u_fill.u_skid.out_data[117]$_DFFE_PP_/CLK at 0.796, mean 0.8935; 113 of 460 port registers over
   fail port_skew/func/TT/clk: 0.097854 ns (at most 0.0625), 33 of 460 port registers over
   fail port_skew/func/FF/clk: 0.11145 ns (at most 0.0625), 20 of 460 port registers over

The clock slew is the register leaves that the tree builder left
unbuilt (``runs/top-route-39b7737.rst``): each drives up to 136 clock pins.

Own checks on the same top
--------------------------

::

   make check-vt              PASS, 551,481 cells with the tiles, 4,022 LVT (0.7%), no SLVT
   make check-floorplan-top   PASS
   make check-skew-top        FAIL: 460 clk port registers, mean 928.9 ps, 846.6 to 1048.5 ps,
                              119.6 ps from the mean (limit 30); pclk 68 registers, 6.9 ps
   make check-flat-timing     func slow: setup -488.4 ps (TNS -8233.9 ps, 141 endpoints),
                              hold -6.8 ps (1 endpoint); 0 loaded drivers without parasitics,
                              0 partly annotated
                              func fast: setup -70.8 ps (2 endpoints), hold -35.8 ps
                              (TNS -54.3 ns, 3,534 endpoints)
                              shift slow: hold -6.8 ps (1 endpoint), setup met
                              shift fast: hold -31.2 ps (TNS -783.1 ps, 61 endpoints)
                              fails in all four sessions on these slacks
   make check-scan-top        PASS: 68 chains, scan_in[0..2] 2635/2636/2636 flops on clk,
                              scan_in[3] 83 on pclk, 64 tile chains; 0 of 256 bits wrong

The flat setup path is the flow's worst path too, ``u_clk_regs.inject[6]``
to ``u_tile3/inject_target_q[1]``, where the flow's final report reads
-175.5 ps with the tile's view: the view gives one setup figure for the
tile's configuration input, whatever its slew.
