Top with a register clock trunk and a denser grid
=================================================

``make top-final`` from the floorplan, eight threads on cores 4 to 11,
with the flow of commit 39b7737 and the views of the tile of run
tile-route-98cde06 (synthesis of run top-route-98cde06 reused, its inputs
unchanged). Three changes against that run:

- the grid straps from M6 up come two to three times as often (commit
  becf833), after sign-off's drop of 3.79% was read layer by layer;
- repair keeps 20% inside the slew and capacitance limits (same commit);
- the top's registers get a clock trunk of their own (commit 39b7737).

Drop by layer
-------------

Sign-off's own drop script of run top-signoff-98cde06, run again on that
run's database with one group of layers made nearly lossless each time
(a diagnosis in a scratch folder, not a sign-off figure)::

   as signed off                       3.79% VDD
   M6 and M7 at 0.001 ohm/sq           1.44%
   M8 and M9 at 0.001 ohm/sq           2.31%
   V4 to V8 at 0.01 ohm                3.45%

Each rail had 5 to 8% of each layer from M6 up. With the straps at the
same widths two to three times as often, the same script on this run's
placement (tiles' power from run top-signoff-98cde06, two straps of each
rail under every pad footprint, 700 feed points) read 1.30% on VDD. The
tile's own analysis, fed where the denser M6 straps land, reads 0.35% on
both rails (run tile-ir-39b7737, signoff --only ir).

Register trunk
--------------

Run top-route-98cde06 left the top's 2,467 registers and 40 clock gates
to the tree builder from one root. Its branches, balanced on estimated
wires, spread by up to 170 ps at FF on routed ones. Where the sinks are
(``3_place``, this flow)::

   x 0 to 150 um     996 registers   spine, west end
   x 300 to 450 um   1,254 registers spine and middle channel, up to
                                     120 um above the spine
   clock gates       four clusters of ten at x 213, 255, 473 and 606 um,
                     136 registers each

The trunk (``flow/falun_mxu/cts_pre.tcl``): a buffer beside the clk pin,
one at the spine's centre, then a binary tree along the spine to eight
taps at equal wire length. Each tap drives one leaf for the clock gates of
its eighth and leaves of at most 136 registers. The tree builder works
only on the leaves, the gated nets and pclk (``-clk_nets``), and
``cts_post.tcl`` puts delay buffers ahead of early leaves.

Three versions were tried on this placement in a work folder of their
own, the tree stage only:

.. list-table::
   :header-rows: 1

   * - leaves
     - leaves' mean arrival after balancing
     - result
   * - one a segment and kind (11), balanced at SS, target moving
     - 774.6 to 804.0 ps at SS after 11 rounds, every round adding
       buffers to all leaves
     - stopped: the target chased a leaf that overshot it
   * - the same, fixed target
     - 756.0 to 773.8 ps at SS; at FF leaves of 17 and 818 registers
       80 to 180 ps apart
     - hold -200 ps into ``u_drain.u_skid.in_ready`` before repair
       (6,629 endpoints); the flow's own run of this version (main work
       folder) stopped hold repair at -140.9 ps after 22 buffers
       (RSZ-0064) and was stopped in global route
   * - at most 136 registers a leaf, halved across the longer side (32
       leaves), gaps counted at both corners
     - 714.0 to 772.4 ps at SS, 469.6 to 504.2 ps at FF
     - taken

The cause of the second row: a big leaf's tree is mostly wire, whose
delay shrinks less from SS to FF than a buffer's, so leaves balanced with
buffers at SS come apart at FF. The middle channel's leaves still run
late at FF for the same reason (up to 1.41 times their FF arrival at SS,
against 1.47 on the spine), which is why the leaves are balanced on both
corners' gaps averaged.

Clock tree and repair
---------------------

::

   3_place     worst slack max 38.21 (SS, ideal clocks)
   4_1_cts     Register trunk: 2507 sinks, 32 leaves, 73 nets for the tree builder
               Register leaves after balancing: 714.0 to 772.4 ps at the slow corner
               Register leaves after balancing: 469.6 to 504.2 ps at the fast corner
               Tile clock offset after balancing: 6.9 ps
               setup repair final WNS +1.904 ps
               Found 5929 endpoints with hold violations.  Inserted 6043 hold buffers.

Global route
------------

No overflow, 11.51% of the resources in use (M2 25.66%, M4 28.54%, M6
11.75% with the denser straps), 574 mm of wire, 29 min with repair.
Repair found 161 slew misses (69 buffers), then setup from -172.9 ps at
``u_tile3/rst_n`` to +0.533 ps, then 842 hold misses (against 3,891 in
run top-route-98cde06)::

   final | 0 | 150 | 0 | +0.1% | -89.921 | -1190.313 | u_fill.u_skid.skid_data[14]$_DFFE_PN_/D
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 150 hold buffers.

So the tree and global route took about 6,200 hold buffers, against about
14,200 in run top-route-98cde06.

Detailed route and final report
-------------------------------

The router took eight passes (19,550, 3,264, 2,020, 67, 12, 10, 10, 0
violations), 3 h 01 min on eight threads; the stubborn passes at 10
violations took about ten minutes each. Fill, the final report and the GDS
(merged with the tile's) followed::

   finish report_wns   wns max -175.51
   finish report_tns   tns max -1278.77
   worst hold          -36.72, fill_data[14] to u_fill.u_skid.skid_data[14]
   clk period_min = 1425.51 fmax = 701.50
   Timing Repair Buffer   10558
   Clock buffer            1352

The worst setup path runs from ``u_clk_regs.inject[6]`` to tile 3's
configuration input, whose view asks 174.4 ps of setup. Along the register
trunk the routed slews are far above the estimate: 120 ps at the spine
buffer's input and 207 ps at the east half's, on wires that the global
router had put on M2 and M3 (next section).

The leaves were not built
-------------------------

Reading the hold paths at global route showed a register leaf driving 88
clock pins itself, 294 to 361 ps of slew at the pins at FF::

     88   70.0   12.7   18.8  373.2 ^ clk_reg_reg3_08955/Y (BUFx24_ASAP7_75t_R)
               294.1   88.2  461.4 ^ u_fill.root_data[12]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)

The tree builder had found only 41 of the 73 nets named in ``-clk_nets``,
the clock gates' outputs and pclk, and built nothing under the 32
register leaves, with no warning::

   [INFO CTS-0008] TritonCTS found 41 clock nets.

So in this run every register leaf drives its registers unbuffered, and
its registers' clock slews break the limit. The same held for the
single-leaf versions above, which is why their leaves of 818 registers
were so late. This run was carried on to the end for its sign-off record
(grid, drop, drc, crossings) while the fix was tried beside it.

Leaf clusters, tried beside this run
------------------------------------

Commit 9adf689 builds the last level in the trunk script: each register
leaf drives clusters of at most 16 registers, each behind a BUFx24 at its
registers' centre. On this run's placement, in the work folder
``build/flow/falun_mxu-next`` on seven other cores::

   Register leaves after balancing: 726.1 to 764.5 ps at the slow corner
   Register leaves after balancing: 467.1 to 497.7 ps at the fast corner
   Tile clock offset after balancing: 14.2 ps
   setup repair final WNS +6.564 ps
   Found 5778 endpoints with hold violations.  Inserted 6196 hold buffers.

At global route it came out worse than this run::

   setup   -279.2 ps at u_tile3/cfg_replay_limit[3], repaired to -96.6 ps (RSZ-0062)
   hold    5,850 endpoints, -150.9 ps at u_drain.g_buffer[4].u_buffer.g_entry[0].row[76]/D,
           TNS -508 ns, before hold repair

so it was stopped there. The global router routes the trunk nets like
signals: the spine net of the register trunk had 130 of its 181 guides on
M1 to M3, while the tree was built and balanced on M5's resistance
(``set_wire_rc -clock -layer M5``). ``MIN_CLK_ROUTING_LAYER`` is read by
none of the flow's scripts, and ``set_routing_layers -clock M4-M7`` in a
hook before global routing left the router's demand unchanged to the
unit (870,737 both times), so it was taken out again. The next step is to
balance the leaves and the tiles on the global route's parasitics, or to
give the trunk nets a rule that keeps them on M5 and above.

One more try, after the sign-off run, in a scratch session on the leaf
clusters' tree (``4_cts.odb`` of ``build/flow/falun_mxu-next``):
``set_routing_layers -signal M2-M7 -clock M5-M7`` and then
``global_route -congestion_iterations 30``, three threads. Here the
setting took hold: the router found 1,405 clock nets, could not remove
the overflow in 30 extra iterations (over an hour) and started another
round, and the try was stopped at 06:20 UTC. Keeping every clock net,
leaves included, on M5 to M7 overflows the die; the next try should lift
only the trunk nets, for instance with a non-default rule on them.
