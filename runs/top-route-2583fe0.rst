Run top-route-2583fe0: the top on the new tile boundary and port-register leaves
================================================================================

This session's machine came with an empty cache, so the design of commit
7143c9a was first rebuilt from its committed files in a clone (run
top-route-7143c9a, tile and top to the routed base variant, 13:21 to 15:39).
It came out figure for figure as run top-route-ce637ad: -74.60 ps and TNS
-1.384 ns in the final report. Its ECO passes were not run; the figures
called "before" below are from its base variant.

The top was then rebuilt in ``/work/main`` from synthesis on the tile of
run tile-route-27a6a56 and its new views, with the port registers on leaves
of their own (commit ee74c3c) and the ECO's path report (commit 2583fe0),
on the committed thread counts (8, and 14 for the detailed route).

Port-register skew
------------------

``make check-skew-top`` now lists every port register with its clock net
and trunk leaf. On the placement of this run the port leaves came out at
the tree stage as follows (slow corner, flow's placement estimate):

::

   tree                                   tree stage         routed (6_final)
   mixed leaves (run top-route-7143c9a)   35.4 ps            39.8 ps
   port leaves, rounded count (this run)  25.4 ps            43.5 ps
   port leaves, floor then single steps   17.6 ps (trial)    not routed

Routed, each port leaf moved by -22.5 to +24.3 ps from the estimate that
its balance used (per leaf, mean of its registers):

::

   leaf              regs  tree stage   routed    shift
   clk_reg_port4_6     32      881.6     863.9    -17.7
   clk_reg_port4_7     32      894.5     872.0    -22.5
   clk_reg_port4_5     32      883.1     872.9    -10.2
   clk_reg_port3_5     20      894.6     918.9    +24.3
   clk_reg_port4_3     32      913.8     934.3    +20.5
   clk_reg_port0_0     18      919.1     940.4    +21.3

Inside a leaf the registers lie within 1 to 3 ps of each other (one leaf
within 28 ps), so the spread is between leaves, and it comes from the
difference between the placement estimate and the routed clock wires. The
third attempt has to balance the leaves on routed parasitics (a clock ECO
that adds or removes a delay buffer ahead of a leaf). With one buffer of
about 35 ps per step, the routed leaf means of this run would come within
about 15 ps of their mean. It was not built in this session. The trial of
the second form was stopped in its detailed route to free the cores.

Tile boundary
-------------

``make top-tile-boundary`` on the rebuilt top of commit 7143c9a gave the
figures from which the tile's port loads were set (record
tile-route-27a6a56).

Views against flat timing
-------------------------

``make check-view-flat`` (SS setup, SS and FF hold, func), on the base
variants, worst view minus flat slack per class (positive: the view is
optimistic):

::

   class           setup SS          hold SS           hold FF
                   before   after    before   after    before   after
   fill              43.7   -27.3      28.4    14.2      14.3    -2.6
   cfg               64.6   -27.5      28.0     7.2      14.0     0.6
   drain_credit      38.4   -27.9      23.5   -10.2      12.6    -6.7
   rst_n             36.7   -27.8      20.5   -12.3      10.7    -7.3
   test and scan  untimed untimed      30.7    -9.8      14.9    -6.1
   drain             13.3    13.3      20.5    22.3       9.7    10.5
   fill_credit        7.0     6.5      13.6    13.6       6.8     6.7
   stat              41.4     7.0      14.3    14.3       7.2     7.6
   err               21.4     7.1      29.4    32.0      10.5    16.0
   scan_out       untimed untimed      21.4    25.3       9.9    11.4

Into the tiles the views are now conservative in setup (by the derate of the
BUFx2 and wire that the share also counts) and within 14.2 ps in hold at SS
and 0.6 ps at FF. Out of the tiles nothing changed: the output arcs still
read up to 13.3 ps better in setup and 32.0 ps in hold. The top's derates do
reach those arcs, so the cause is elsewhere and was not found in this
session. The check fails and flat timing stays the authority.

Routing ECO
-----------

The routing ECO stopped in its first pass with ``[ERROR DRT-1231] Pin
u_drain.g_buffer\[0\].u_buffer.out_data\[115\]$_DFF_P_/SE does not have
access point``, a scan flop next to the new buffers whose net was not among
the 314 to route again. ``eco_route.tcl`` now reads such pins from its log,
takes their nets' wires too and routes again (commits d2ca9d5 and e736719);
the second attempt went on with 315 nets. It stopped again in its third
pass on the SI pin of ``out_data[118]`` beside the first, and the third
attempt in its second pass on a third flop of the same buffer row (nets
``net12810``, ``_06408_`` and ``_03717_``): each restart finds one more pin
that the new buffers, placed against that row of drain-buffer flops, leave
without access. Taking one net at a time does not converge, and each
attempt costs 20 to 30 minutes. The fix for the next run is at the cause:
the new cells are to be placed with a site of padding on each side, so
that they cannot close a neighbour's pin. The fourth attempt stopped in its
second pass on a tile pin, ``u_tile0/fill_data[124]``, and the script then gave up as written; the
ecof variant and the top's sign-off of this run were not reached.

Figures
-------

::

   stage                               top-route-2583fe0       top-route-7143c9a
   final report, setup at SS           -92.56 ps, TNS -1.444   -74.60 ps, TNS -1.384
   detailed route, violations          21,972 3,871 2,474      as top-route-ce637ad
                                       112 1 0
   eco: cells to LVT                   254 (59 paths)          not run
   eco: session worst setup after      +0.9 ps                 not run
   eco: final report                   +0.86 ps, TNS 0         not run
   eco: hold in the ECO session        -10.9 ps                not run
   ecor: cells added, nets routed      162, 314 + 1 a restart  not run
   ecor: detailed route                stopped by DRT-1231     not run
                                       four times

Flat timing on the eco variant
------------------------------

``make check-flat-func.slow`` on the eco variant (before the routing ECO,
which is where the top's slew repair runs):

::

   flat_timing func slow setup_wns_ps 4.1 setup_tns_ps 0.0 setup_failing 0 hold_wns_ps -1.6 hold_tns_ps -1.6 hold_failing 1
   flat_electrical func slow boundary_nets 2251 pins 5592 slew_worst_ps 532.20 slew_limit_ps 320.00 slew_pin place10148/A slew_over 5
   FAIL: func slow: 5 boundary pins over their slew limit, worst place10148/A 532.2 ps against 320.0

Setup across the hierarchy is +4.1 ps at SS (-106.8 ps on the base variant
of the rebuild of commit 7143c9a, where the views read up to 64.6 ps
optimistic). No net from a tile output is over its limit any more: the
three pins of the stat_latency[5] nets (380.6 ps before) are gone, since
the tile drives its outputs for 40 fF. The five pins over are on top nets
into the tiles (``u_tile1/input518/A`` at 338.2 ps, and buffers of the top
on the way), the kind that the routing ECO's slew repair takes, which did
not run to its end here. The FF session was not read.

Routing ECO again, and the last pass
------------------------------------

The routing ECO was run again on the same eco variant in the next session.
With the new and resized cells placed a site apart from their neighbours,
the router stopped at once on the same pin as before
(``u_drain.g_buffer[0].u_buffer.out_data[115]$_DFF_P_/SE``), so abutment was
not the cause, and that trial was stopped. ``flow/falun_mxu/eco_route.tcl``
now takes one stop as enough: every signal net loses its wires and keeps its
guides, the clock nets keep theirs, and the router routes all of them again.
That routed clean in 65 minutes on 8 threads, with the proof passing
(50,753 cells before, none of the unchanged ones moved).

::

   [INFO RSZ-0038] Inserted 27 buffers in 19 nets.
   [INFO RSZ-0032] Inserted 113 hold buffers.
   ECO route: stopped on pins without access (...out_data\[115\]$_DFF_P_/SE); all 39727 routed signal nets lose their wires and are routed again from their guides
   [INFO DRT-0199]   Number of violations = 0.
   ECO route proof: 50753 cells before, none of the unchanged ones moved; no router violation; every net routed

The rerouted top lost 16.6 ps of setup against the eco variant (the help
of the sign-off command gives about 7 ps for a block whose wires were all
routed again; this top's paths into the tiles are longer). The last
threshold-voltage pass read flat timing first and then closed it:

::

   flat_eco_cells: func slow worst 3.5 ps; 16 endpoints under 10 ps, 0 of them on paths inside a tile alone; 58 RVT cells of the top listed
   ECO setup: RVT cells swapped to LVT: 126; kept RVT by the hold guard: 0
   ECO after:
   worst slack max 15.0
   worst slack min 5.5

::

   stage                               this session
   ecor: cells added                   27 slew buffers (19 nets), 113 hold buffers
   ecor: detailed route                every signal net again, 0 violations, 65 min
   ecor: final report                  setup -15.78 ps (TNS -42.5 ps), hold +3.44 ps at FF
   ecof: cells to LVT                  126 (58 from flat timing)
   ecof: final report                  setup +15.04 ps, TNS 0; hold +3.44 ps at FF

The -2924.2 ps that the last pass printed on run ``top-route-ce637ad`` did
not come back: both passes of this run print a worst slack next to
``report_checks`` (eco -92.6 then +0.9 ps, ecof -15.8 then +15.0 ps), and
they agree. The figure of that run stays unexplained, since its database
is gone.

Port-register arrivals: estimates against routed
-------------------------------------------------

``scripts/port_skew_estimates.tcl`` (through ORFS's run target on the base
variant's ``4_cts.odb``) reads the clock arrival of each of the 460 clk port
registers from the placement estimate and, after a global route in the same
session, from the global route's estimate, next to the routed arrival that
``make check-skew-top`` listed on the ecof variant of the first routing ECO
(877.0 to 949.3 ps, 37.7 ps from the mean). The routing ECOs keep the clock
nets' wires, so these are the base variant's routed clock wires.

::

   port_skew_estimates: placement, 460 registers
   port_skew_estimates: global_route, 460 registers

::

   estimate        spread of the estimate         routed less estimate, about its mean
   placement       880.9 to 924.5 ps (25.4)       -30.5 to +16.5 ps, sd 13.4 ps (mean 15.6)
   global route    849.9 to 932.7 ps (42.0)       -10.1 to +20.1 ps, sd 7.5 ps (mean 24.0)

The tree's balance reads the placement estimate, on which the port leaves
were within 25.4 ps of their mean. The global route's estimate already
shows most of the routed spread and misses each register by half as much,
so a balance of the port leaves after the global route is the founded third
attempt. It was not built this session.

Routing ECO with the hold guard and the clock split
---------------------------------------------------

After the first sign-off (``runs/top-signoff-ecof-2583fe0.rst``) the routing
ECO was run again from the same eco variant with two changes in
``flow/falun_mxu/eco_route.tcl``: the hold repair takes the tiles' arcs 0.89
early (derived in the plan's section on the tile views), and a register clock
pin over 60 ps of slew gets a buffer halfway along its wire.

::

   [INFO RSZ-0046] Found 2608 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 596 hold buffers.
   ECO route: clock pin u_drain.u_skid.out_data[38]$_SDFFE_PN0P_/CLK at 80.8 ps, a buffer at (387.19, 145.13) um
   ECO route: 910 instances added, 910 added or changed, 1795 nets to route again
   ECO route: stopped on pins without access (...out_data\[115\]$_DFF_P_/SE); all 38995 routed signal nets lose their wires and are routed again from their guides
   ECO route proof: 50753 cells before, none of the unchanged ones moved; no router violation; every net routed

The guard is one figure for every tile output, so it repairs far more than
flat timing asked for (30 endpoints): 596 hold buffers against 113 without
it. The router again stopped once on the same pin and then routed every
signal net clean, in 80 minutes. The new route cost setup on the
configuration paths into the tiles (-67.0 ps, from ``u_clk_regs.inject`` to
``u_tile7``), which the last pass took back with 120 cells to LVT.

::

   stage                         first routing ECO        with guard and split
   ecor: cells added             27 slew, 113 hold        27 slew, 596 hold, 1 clock
   ecor: final report            -15.78 ps, hold +3.44    -67.01 ps (TNS -175.1), hold +3.97
   ecof: flat cells, LVT swaps   58 listed, 126 swapped   52 listed, 120 swapped
   ecof: final report            +15.04 ps, hold +3.44    +15.52 ps, hold +3.96
