Run rebuild-49b7cc0: both levels again on the current RTL, from a clean clone
==============================================================================

The session's machine came with an empty build cache. Both levels were
built again with ``make signoff-flow`` in a clone of commit 49b7cc0, whose
RTL is that of the current commit: the staggered-stream fix and the fixes
of the six design faults (run bench-faults-732dbca). The tile's ECO and
sign-off followed on the flow of commit ba11e4a, pulled into the clone while
the top ran. The top's global route ended with no overflow and -73.3 ps of setup, and
its detailed route, which ``make signoff-flow`` started on its own, was
stopped in its second iteration, since timing was not near. The top's ECO
passes, its sign-off and the own checks on it were not run.

A probe before it, in a clone of commit 6fb697e (the staggered RTL without
the six fixes, with the tile's output buffers moved to their pins), routed the tile at +2.6 ps of setup and +11.7 ps
of hold at FF in the flow's report. On that tile's views the top of commit
032a7ee (with four of the six fixes, not the tile's weight bypass or the
held-slot phase) reached its clock tree stage at +0.06 ps after repair.

Tile
----

Synthesis to GDS took 61 minutes on eight threads. The floorplan script
packed the grown netlist to 56.5% (core 164.81 x 109.89 um) inside the
locked outline goal. ``port_buffers.tcl`` moved the 156 output buffers to
their pins, the furthest by 63.0 um.

::

   stage              setup SS    hold SS    hold FF
   global route        +0.7        +41.7      +20.0
   routed (base)       -7.5        +15.2       +3.7     TNS -7.5 ps, 1 endpoint
   sign-off, base      -7.46                   +7.19    slack check only

The one path runs from ``u_seq/issue_bank`` to
``u_feeder/fill_target_full``, with its capture clock 90 ps earlier than its
launch (438.7 against 348.4 ps). ``make tile-eco`` (commit ba11e4a) runs
the top's no-new-wire ECO on the routed tile with a 10 ps hold guard:

::

   ECO setup round 1: 1 failing paths, 17 RVT cells on them
   ECO: 17 cells changed Vt; no instance added, removed or moved; 65203 routed nets keep their wires
   worst slack max 9.6
   worst slack min 3.7

The router left no violation and no antenna violation.

``signoff run signoff/mxu_tile.toml --record`` on the eco variant gave
SIGNOFF PASS, 28 checks passed (frozen, antenna, rebuilt, levels, faults
and record not applicable), in 36 minutes on seven threads:

::

   setup slack   +9.56 ps at SS (func and shift)     hold +7.19 ps at FF
   clock slew    37.7 ps                            port skew 32.8 ps
   IR drop       0.38% (2.67 mV)                    power 58.6 mW (42.1 mW in the SRAMs)
   drc           0 (19,062 stock markers)           lvs, equiv, crossings, gatesim 24 of 24
   bench         15 of 15                           coverage 100% of lines and branches
   mutants       96.7% and 95.0% (survivors 0 and 96)
   die           166.86 x 112.05 um (18,696.7 um2)  cells 65,265 placed, 8,336.5 um2, 59.2%

The own checks on it: the port registers' clock (``make check-skew-tile``)
311 registers, 424.0 to 457.7 ps, 20.0 ps from the mean against 30, PASS;
the scan shift through all 8 chains of the routed netlist (``make
check-scan-tile``), SCAN PASS; the floorplan check on the final database,
56.55% at the floorplan, chains of 840 or 841 flops, PASS.

Top
---

Synthesis on the cluster RTL of 49b7cc0, placement and the clock tree with
the tile-facing registers on leaves of their own (commit 6fb697e):

::

   Port registers: 546
   Tile-facing registers: 5767
   Register trunk: 2533 sinks, 51 leaves (30 of port and tile-facing registers), 41 nets for the tree builder
   Port leaves, round 2: 739.4 to 780.5 ps at the slow corner, target 754.0 ps
   Tile clock offset after balancing: -8.8 ps
   [INFO RSZ-0032] Inserted 7517 hold buffers.

Setup repair after the tree ended at -85.3 ps on 284 endpoints (worst
``u_fill.u_skid.out_data[34]``), where the probe's top on the RTL without
the tile's weight bypass and the held-slot phase, and with a tile whose
port registers sat at 384.3 ps of insertion instead of 437.8 ps, ended at
+0.06 ps on the same kind of endpoint. A timing report on the tree
stage's database (placement parasitics) shows where: the fabric inputs'
budgets count from the registers' mean clock arrival, 948.6 ps, while the
fill skid's registers that sample them are clocked at 811.6 ps, so a path
from ``fill_valid`` through the skid's load enable misses by 91.0 ps:

::

   Startpoint: fill_valid (input port clocked by clk)
   Endpoint: u_fill.u_skid.out_data[22]$_DFFE_PP_
                         948.6  948.6   clock network delay (propagated)
                         625.0 1573.6 ^ input external delay
                               2087.0 ^ u_fill.u_skid.out_data[22]$_DFFE_PP_/D
                         811.6 2061.6   clock network delay (propagated)
                                -91.0   slack (VIOLATED)

The port leaves were balanced to the latest trunk leaf (754.0 ps at that
point), not to the mean of all registers that the budgets use, which the
gated registers' trees pull later. Why the two lie 137 ps apart here was
not traced further in this session.

``make check-skew-top CHECK_STAGE=4_cts`` on that tree: the cluster's port
registers lie 20.3 ps from their mean, the tiles' offsets are -10.8 to
-56.5 ps (limit 140), and the tile-facing registers lie 52.0 to 75.7 ps
from their mean against 30. In every tile's set both extremes are merged
fill column registers (``u_fill.g_column[0].data[101]`` at 921.3 ps,
``data[63]`` at 1014.5 ps). On the probe's tree the same check read 29.8
to 50.2 ps. Leaves of their own are not enough while synthesis merges one
column register across all eight tiles.

Global route (no overflow on any layer, M2 23.1% and M4 25.7% used; 637 hold
buffers more):

::

   final |      42 |     167 |       37 |      7 |    10 |    +0.0% |  -73.283 |   -70432.7 |    -6259.2 |    196 | u_fill.u_skid.out_data\[63\]$_DFFE_PP_/D

Not run
-------

The top's detailed route (stopped), ECO passes and sign-off, ``make checks`` on the
rebuilt top, ``make check-view-flat`` on a tile with its output buffers at
its pins, and the hand-off.
