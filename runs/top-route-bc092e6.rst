Top with repeated clock trunks and slew limits at the tiles' inputs
===================================================================

The flow of commit bc092e6 from the floorplan, in the work folder
``build/flow/falun_mxu-rep`` (moved to ``build/flow/falun_mxu`` once the
record run on run top-route-39b7737 had ended), the synthesis of run
top-route-39b7737 reused (its inputs unchanged), and the tile's views of
run tile-route-98cde06 written again with ``flow/mxu_tile/views.tcl`` of
that commit. Floorplan to global route on eight threads (cores 7 to 14),
detailed route on fourteen (cores 0 to 13), fill, final report and GDS on
eight. The final report and GDS were made again with
``flow/falun_mxu/final_pre.tcl`` of commit 4bb3afb (next section but one).

What changed, and why
---------------------

Run top-route-39b7737 missed setup by 175.5 ps at the end, and its flat
timing by 488.4 ps, on one kind of path: a configuration register of
``u_clk_regs`` to a tile's ``cfg_inject_*`` input. Its final report
shows the two causes::

     1   27.11   17.44   36.57  152.26 ^ clk_reg_root8932/Y (BUFx24_ASAP7_75t_R)
                130.37   42.39  194.66 ^ clk_reg_spine8933/A (BUFx24_ASAP7_75t_R)
     2   84.78   39.25   75.65  270.31 ^ clk_reg_spine8933/Y (BUFx24_ASAP7_75t_R)
                418.55  140.45  410.76 ^ clk_reg_0_38934/A (BUFx24_ASAP7_75t_R)
     ...
     6  126.49   40.83   66.57 1293.10 ^ place8003/Y (BUFx12f_ASAP7_75t_R)
               2007.93  669.43 1962.53 ^ u_tile3/cfg_inject_target[1] (mxu_tile)

- The register trunk's spine net, 350 um long and unrepeated, reached
  418 ps of slew and 140 ps of wire delay, where the tree had been
  balanced on placement estimates. In that run's global route 130 of the
  spine net's 181 guides lay on M1 to M3.
- The configuration net reached tile 3's pin with 2 ns of slew. The tile's
  Liberty views give that input a scalar setup time and no transition
  limit, so the top's repair saw no violation there.

Commit bc092e6:

- ``repeat_trunk_nets`` (``flow/falun_mxu/cts_pre.tcl``) puts a chain of
  BUFx24 repeaters on every load of a trunk net more than 80 um from its
  driver, along the spine or down the middle channel: 16 on the register
  trunk, 9 on the tile trunk.
- ``flow/mxu_tile/views.tcl`` gives each of the tile's 187 inputs a
  ``max_transition`` of 80 ps in all three views.

Placement and clock tree
------------------------

The placement's repair found more slew misses than in run
top-route-39b7737 (552, 832 and 245 against 541, 326 and 47) and put in
6,241 buffers against 4,319, most on the nets into the tiles. Design
area 154,014 um2 (84%) after placement.

::

   4_1_cts     Repeaters on the trunk nets of clk_reg: 16
               Register trunk: 2507 sinks, 32 leaves, 41 nets for the tree builder
               Repeaters on the trunk nets of clk_tile: 9
               Register leaves after balancing: 737.4 to 787.6 ps at the slow corner
               Register leaves after balancing: 455.1 to 480.2 ps at the fast corner
               Tile clock offset after balancing: 11.0 ps
               setup repair final WNS +1.505 ps
               Found 5815 endpoints with hold violations.  Inserted 6527 hold buffers.

Global route
------------

No overflow, 11.59% of the resources in use (M2 26.29%, M4 28.16%, M6
11.47%), 577 mm of wire, 40 min with repair::

   repair_design         76 slew misses, 123 buffers
   setup before repair   -141.886 ps at u_tile7/cfg_inject_col[2], 79 endpoints
   setup after repair    +0.897 ps
   hold before repair    -44.072 ps, 3,494 endpoints
   hold after repair     +10.010 ps against the 10 ps margin, 53 buffers
   report after the incremental route of the repaired nets:
                         wns max -61.93, tns max -754.91

against -279.2 ps and 5,850 hold misses at -150.9 ps for the leaf clusters
alone (commit 9adf689, record top-route-39b7737).

The trunk nets now route on M4 and M5: in ``5_1_grt.odb`` the trunks'
nets hold 482 guides on M4 and 200 on M5, against 136 on each of M1 to M3
(pin access). The platform's global-route settings, sourced at the
floorplan, give clock nets the range from ``MIN_CLK_ROUTING_LAYER`` (M4
here) to M7; the record of run top-route-39b7737 says that no flow script
reads that variable, which is wrong. Why that run's spine nets still had
most guides on M2 and M3 was not found.

The tree's mean arrivals at the slow corner on this database, by a
scratch script with sign-off's clock-arrival procedures, after the
global route's repair::

                          placement estimate   global-route estimate
   registers (mean)       787.6 ps             859.8 ps
   tile pins (mean)       415.8 ps             446.9 ps
   tile flops (+398.6)    814.4 ps             845.5 ps

So on the global route the tiles' flops come 14 ps before the top's
registers; the setup misses come from the paths themselves.

Detailed route, final report and GDS
------------------------------------

Eight passes (22,521, 4,064, 2,576, 152, 5, 4, 4, 0 violations), 2 h 04
min on fourteen threads, 16.7 GB at most. Fill, the final report and the
GDS (merged with the tile's) followed.

The first final report read 1,001 warnings of this kind::

   [WARNING STA-1652] .../6_final.spef line 206981, pin clk_reg_repeat13604:56 not found.

The trunk scripts name a buffer and its output net alike, insert_buffer
numbers both from one counter, and 15 of the repeaters' nets took the
names of other repeaters. The SPEF then names both alike, and the nets'
parasitics were dropped. Commit 4bb3afb renames such nets in the final
report's hook before the final database, netlist and SPEF are written
(``Nets renamed apart from instances: 15``); the layout is unchanged. The
final report and GDS were made again from ``5_route.odb``::

   finish report_wns          wns max -36.13     (-39.03 before the renaming)
   finish report_tns          tns max -405.83    (-149.79)
   setup violation count      26
   worst hold                 -3.82, u_drain.g_buffer[3] to u_fill.g_column[3].valid[0]
   hold violation count       4
   max slew violation count   111 (tile inputs against 80 ps, cells against 320 ps)
   clk period_min = 1286.13 fmax = 777.52
   Clock buffer               1583
   Timing Repair Buffer       12906

The worst setup path runs from ``u_clk_regs.inject[0]`` to tile 7's
configuration input through eleven buffers placed by repair, some of them
BUFx2 and BUFx3 driving 15 to 25 fF (slews up to 138 ps). The worst slews
are at the tiles' configuration inputs (489 ps at
``u_tile3/cfg_inject_col[1]`` against 80), then on drain-buffer nets
(640 ps at ``place11736/A``). The global route's estimate missed these
nets' routed wires; the timing ECO (``make top-eco``) is the next step.
