Top with the 120 um wire limit in repair, and without buffer removal
====================================================================

Two runs of the top on the rebuilt tile's views (run tile-signoff-rebuild,
views equal to those of run tile-route-98cde06), each from synthesis in an
empty work folder, eight threads on cores 7 to 14 (the second on cores 12
to 14 up to its global route), detailed route on fourteen (cores 0 to 13).

- Run top-route-115ee1b (``make top-synth`` to ``top-route``, work folder
  ``build/flow/falun_mxu``): the flow of commit 115ee1b, whose repair keeps
  every wire under 120 um at the placement and after the global route
  (``repair_design -max_wire_length 120``), for the 102 slew pins that run
  top-route-bc092e6 left on long nets.
- Run top-route-8deb7de (work folder ``build/flow/falun_mxu-nb``): the same
  with ``SKIP_BUFFER_REMOVAL = 1`` (commit 8deb7de).

Placement and clock tree (both runs alike)
------------------------------------------

::

   3_4 repair_design   Perform buffer insertion and gate resizing, wires up to 120 um...
   4_1_cts             Register leaves after balancing: 737.6 to 777.0 ps at the slow corner
                       Register leaves after balancing: 455.5 to 480.2 ps at the fast corner
                       Tile clock offset after balancing: 11.5 ps
                       setup final +1.388 ps (115ee1b), +0.450 ps (8deb7de, no buffer removed)
                       Inserted 6501 hold buffers, hold +10.003 ps

Global route
------------

::

                                      115ee1b              8deb7de
   overflow, resources used           0, 11.67%            0, 11.70%
   setup before repair                -189.2 ps, 94 ends   -155.9 ps, 92 ends
   setup after repair                 +3.006 ps            +0.145 ps
   buffers removed by repair          65                   0
   hold before repair                 4,198 ends           3,977 ends, -41.6 ps
   hold after repair                  +4.585 ps (RSZ-0064) +10.003 ps, 370 buffers
   after the incremental route        wns -222.29, tns -1457.92   wns -223.64, tns -1984.20
   (5_global_route.rpt)

In run top-route-115ee1b the worst path after the incremental route runs
from ``u_clk_regs.inject[13]`` to ``u_tile7/cfg_inject_bit[0]``, with
542 ps in one BUFx3 (``place11770``). In the clock tree's database the net
into it was split by four repair buffers about 87 um apart (``place11774``
at x 270.6 um, ``place11773`` at 357.2, ``place11772`` at 443.9,
``place11771`` at 475.7, ``place11770`` at 547.1); the global route's
setup repair removed three of them, judged on estimated wires, and left a
276 um net. Commit 8deb7de turned buffer removal off.

In run top-route-8deb7de that path is gone, but the worst path after the
incremental route is of the same kind: ``u_fill.g_column[3].data[73]`` to
``u_tile4/fill_data[73]`` through five buffers, BUFx2 and BUFx3 placed by
the long-wire repair, each driving about 30 fF with slews of 249 to
290 ps::

   place10931/Y (BUFx2)   104.19 ps, slew 249.13, 29.71 fF
   place10929/Y (BUFx2)   104.79 ps, slew 289.90, 34.58 fF
   place10928/Y (BUFx2)   160.87 ps, slew 280.30, 33.34 fF
   u_tile4/fill_data[73]  arrives at 2062.69 ps

The wire limit makes repair split each long net with the smallest buffer
that meets the slew on the estimate; routed on M2 and M3, those chains are
far slower. Run top-route-bc092e6, without the limit, read -61.9 ps at the
same point. Commit 684904d takes the limit out again and keeps the buffer
removal off.

Detailed route of run top-route-115ee1b
---------------------------------------

Nine passes (26,076, 5,572, 3,548, 494, 70, 24, 16, 16, 0 violations),
1 h 05 min on fourteen threads, 17.7 GB at most. Its fill and final
report never ran: ``make top-final`` found ``flow/falun_mxu/config.mk``
newer than the floorplan (commit 8deb7de had been made meanwhile), so
mk/top.mk's date rules started the floorplan again in the same work
folder, and the run was stopped during the new global route. Its routed
database is lost; the figures above are from its logs.

Detailed route and final report of run top-route-8deb7de
--------------------------------------------------------

Its global-route database was routed at commit 684904d, whose changes
touch no stage from the detailed route on: nine passes (24,333, 4,551,
3,041, 238, 18, 5, 1, 1, 0 violations), 1 h 09 min on fourteen threads,
17.3 GB at most. Fill, final report and GDS followed::

   finish report_wns          wns max -140.27 (u_fill.g_column[3].data[35] to u_tile4/fill_data)
   finish report_tns          tns max -2000.11
   setup violation count      53
   worst hold                 -41.92 at FF, fill_data[69] (input port) to u_fill.u_skid.skid_data[69]
   hold violation count       232
   max slew violation count   94 (worst u_drain.g_buffer[5]...row[56] SI, 544.2 ps against 320)
   clk period_min = 1390.27 fmax = 719.29
   Clock buffer 1570, Timing Repair Buffer 14259
   Design area 155398 um^2 85% utilization.

Against run top-route-bc092e6 (-36.1 ps setup, -3.8 ps hold, 111 slew
pins) it is worse in setup and hold, and the long-wire limit cut the slew
pins by 17 only.
