Top without the wire limit and without buffer removal, with the threshold-voltage ECO
=====================================================================================

The flow of commit 684904d (that of run top-route-bc092e6 with
``SKIP_BUFFER_REMOVAL = 1``) from synthesis in the empty work folder
``build/flow/falun_mxu-r``, on the rebuilt tile's views: eight threads on
cores 7 to 14 to the global route, detailed route on fourteen (cores 0 to
13), fill, final report and GDS on eight. Then ``make top-eco`` (commit
b286fde) with ``build/flow/falun_mxu`` pointing at that folder.

Clock tree: the same as run top-route-bc092e6's, figure for figure (no
buffer was removed there either)::

   Register leaves after balancing: 737.4 to 787.6 ps at the slow corner
   Register leaves after balancing: 455.1 to 480.2 ps at the fast corner
   Tile clock offset after balancing: 11.0 ps
   setup final +1.505 ps; Inserted 6527 hold buffers, hold +10.024 ps

Global route: no overflow, 11.62%, 581,564 um; setup -170.1 ps before
repair (79 endpoints, ``u_tile3/cfg_inject_bit[2]``), +0.309 ps after;
hold -77.2 ps before repair (3,959 endpoints), +10.000 ps after. After the
incremental route of the repaired nets: wns max -104.92, tns max -1647.37
(run top-route-bc092e6: -61.93 and -754.91).

Detailed route: eight passes (23,328, 4,338, 2,863, 137, 18, 9, 9, 0
violations), 1 h 12 min on fourteen threads, 16.4 GB at most.

Final report::

   wns max -125.26 (u_drain.g_half[1].u_node.out_valid to u_drain.g_buffer[1].u_buffer.out_data[127])
   tns max -5593.24, setup violation count 224
   worst hold -38.82 at FF (u_drain.g_buffer[5]...row[70] to ...row[8]), hold violation count 9
   max slew violation count 65
   Clock buffer 1583, Timing Repair Buffer 13493
   Design area 155275 um^2 85% utilization.

Against run top-route-bc092e6, from the same tree, it is worse by 89 ps
of setup and 35 ps of hold; buffer removal is the only difference up to
the detailed route, so commit 33ab864 turns it on again.

Threshold-voltage ECO
---------------------

::

   ECO before: worst slack max -125.3, min -40.1 (ps, on the flow's SPEF)
   [INFO RSZ-0051] Resized 41 instances: 0 up, 0 up match, 0 down, 41 VT
   ECO: 41 cells changed Vt; no instance added, removed or moved
   ECO after: worst slack max 0.8, min -40.1

   eco final report: wns max 0.00, setup violation count 0
                     max slew violation count 58
                     hold violation count 91, worst -38.80 at FF (the same drain-row scan path)

These eco figures stand for nothing: the eco database had lost the wires
of 110 nets (record top-eco-8deb7de, last section), so the final report
timed them without parasitics. The top's layout of this session is the
base variant of this run; its own checks and sign-off items are in
``runs/top-signoff-684904d.rst``.

ECO by replace_cell (commit c6adf14)
------------------------------------

``make top-eco TOP_CPUS=7-14`` with the swaps made by ``replace_cell``
along the failing setup paths, round by round, in place of
``repair_timing``::

   ECO before: worst slack max -125.3, min -40.1
   ECO setup round 1: 224 failing paths, 535 RVT cells on them
   ECO setup round 2: 1 failing paths, 15 RVT cells on them
   ECO setup round 3: 0 failing paths, 0 RVT cells on them
   ECO: 550 cells changed Vt; no instance added, removed or moved; 42374 routed nets keep their wires
   ECO after: worst slack max 1.1, min -40.1

   eco final report (extracted again): wns max 0.00, setup violation count 0,
                     max slew violation count 53, hold violation count 9
   nets without a wire in the eco 6_final.odb: 0

The ECO session itself took about a minute, the final report and GDS
about six more.
