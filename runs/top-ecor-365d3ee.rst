Routing ECO retries on run top-route-365d3ee
============================================

The first routing ECO of run ``top-route-365d3ee`` (``runs/top-route-365d3ee.rst``) was
refused by its proof with 513 router violations. We ran it again from the same eco variant
(``build/flow/falun_mxu/results/asap7/falun_mxu/eco``, on the RTL of commit 82b9b44, which is
no longer the current tile RTL) to find out what the router could not clean. These runs judge
``flow/falun_mxu/eco_route.tcl``; their layouts are not a result, since the tile's RTL has
changed since (issue 29's drain-control mend, commit 7148461).

Hold endpoints and the hold margin
----------------------------------

Without margin, 174 endpoints fail hold at FF on the eco variant (OpenSTA, both corners'
SPEF). Most are in the fill tree: the fill skid registers in the north strip launch into the
fill root and the column registers in the spine. On one such path
(``u_fill.u_skid.out_data[50]`` to ``u_fill.root_data[50]``) the clock reaches the launching
register well before the capturing one:

::

   estimate        corner   skid register   root register   difference
   global route    SS       810.0 ps        946.2 ps        136.2 ps
   global route    FF       451.9 ps        549.8 ps         97.9 ps
   routed          FF       426.3 ps        577.3 ps        151.0 ps

The north strip's trunk is a chain of eleven delay buffers from the root, and the spine's is a
chain of long repeated wires, so the routed difference grows at FF, where the buffers speed up
more than the wires. The global route's estimate already shows most of it, and the hold repair
at that stage met hold on its own estimate (+24.5 ps on this path).

The ECO repairs hold with a margin and takes the tiles' arcs 0.89 early. A trial on the same
database stopped before the detailed route:

::

   hold margin   endpoints repaired   new cells   new cells in x 140-160, y 120-140 um
   10 ps         2,408                981         146
   4 ps          1,050                595          40

The routing ECO now repairs to 5 ps (commit c39d872). After the ECO of run
``top-route-2583fe0``, which repaired to 10 ps, sign-off read +9.69 ps of hold at FF.

Retry at commit c39d872
-----------------------

Hold margin 5 ps, one free site beside every new cell, and up to three local retries after a
stop on a pin without access:

::

   ECO route: 688 instances added, 688 added or changed, 1353 nets to route again
   [ERROR DRT-1231] Pin u_drain.g_buffer\[1\].u_buffer.g_entry\[2\].row\[103\]$_DFF_P_/SE does not have access point
   [ERROR DRT-1231] Pin u_drain.g_buffer\[6\].u_buffer.g_entry\[3\].row\[82\]$_DFF_P_/SE does not have access point
   [ERROR DRT-1231] Pin u_drain.u_skid.out_data\[125\]$_SDFFE_PN0P_/SE does not have access point
   [INFO DRT-0199]   Number of violations = 7468.
   [INFO DRT-0199]   Number of violations = 2936.
   [ERROR FLW-0983] the ECO's detailed route left 2936 violations

Each try began with what the stopped one had left: 336, 672, 1,564 and 3,272 violations at a
tenth of the first pass. The fourth passed its first pass and stopped improving at its sixth,
at 2,936, through pass 64 (48 min 45 s on 8 threads). The nets with the most violations were
the new nets of repair_design's slew buffers, which stood beside their drivers, so that each
drove a new net along the spine: ``wire24195`` (at x 161.7 um) to ``place13507/A`` (x 60.7 um),
101 um on M4, took 84 of the violations. The same nets were among the most violated in the
first ECO of this run.

Retry at commit ee1bef9
-----------------------

Slew by sizing each driver in place (BUF or INV to its x8 twin of the same Vt) before any split,
and each retry clearing the wires of the nets to route first. In a dry run of the same database
stopped before the detailed route, sizing 8 drivers brought 15 of the 17 pins over their slew
limit within it (the tile inputs ``cfg_inject_*`` from 143 to 66 ps against 80), and 2 pins got
a buffer halfway along the wire:

::

   ECO route: 8 drivers of pins over their slew limit sized up
   ECO route: 2 data pins over their slew limit split
   ECO route: 664 instances added, 672 added or changed, 1329 nets to route again

Its first retry stopped on a Tcl error: a net to route that the port balance had removed
(commit 2d0da88 skips it).

Retry at commit 2d0da88
-----------------------

The tries still began with the stopped ones' violations (273, then 546 at a tenth of the first
pass), although each first cleared the wires of every net to route. So the router keeps the
count of a stopped try within its session, and the first ECO of run ``top-route-365d3ee``, which
ended its full reroute at exactly the 513 violations that its stopped try had shown, had likely
not met 513 real ones. The run was stopped in its second try.

Retry at commit c5ee073
-----------------------

The detailed route now runs in sessions of its own (``flow/falun_mxu/eco_route_detail.tcl``),
each from the edited database:

::

   ECO route, try 1: 0 pins of earlier stops, 0 nets of their cells lose their wires
       Completing 10% with 273 violations.
   ECO route, try 1: stopped on pins without access ({u_drain.g_buffer\[1\].u_buffer.g_entry\[2\].row\[103\]$_DFF_P_/SE})
   ECO route, try 2: 1 pins of earlier stops, 5 nets of their cells lose their wires
       Completing 10% with 273 violations.
   ECO route, try 2: stopped on pins without access ({u_drain.g_buffer\[6\].u_buffer.g_entry\[3\].row\[82\]$_DFF_P_/SE})
   ECO route, try 3: 2 pins of earlier stops, 10 nets of their cells lose their wires
       Completing 10% with 273 violations.
   ECO route, try 3: stopped on pins without access ({u_drain.u_skid.out_data\[125\]$_SDFFE_PN0P_/SE})
   ECO route, try 4: all 40030 routed signal nets lose their wires and are routed again from their guides
       Completing 90% with 20629 violations.

Each session now starts clean, but the router stops on the same three SE pins in turn, whose
cells the ECO did not touch. The full reroute of the fourth session was stopped in its first
pass (6 threads, 19:32) to give the cores to the rebuild of both levels on the mended RTL (run
``rebuild-15b99b6``), so whether it converges is not known. The cause of the stops on the SE
pins was not traced.
