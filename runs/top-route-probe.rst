Route probe of the placed top: where the detailed router meets its violations
==============================================================================

The last top run (record top-route-1d0b1cd) spent about 75 minutes on the
detailed router's first pass and ended it with 20,099 violations. To find
where they come from before another full run, ``make top-route-probe``
(``flow/falun_mxu/route_probe.tcl``) took the placed top, before the clock
tree and before any hold buffer, through global routing and the detailed
router's first two passes, and ``scripts/drc_summary.py`` counted the
violations by type, layer and 20 um bin.

Inputs: the flow of this session's working tree at commit 74cfc23 (top
placement density 0.55, scan chains stitched by place alone), the views of
the tile's global placement, six threads (cores 8 to 13).

Global routing: no overflow, 8.55% of the resources in use::

   M2   928891   173274   18.65%   0 / 0 / 0
   M4   879210   206341   23.47%   0 / 0 / 0
   Total wirelength: 466688 um

Detailed routing::

   pass 0   12,975 violations   14 min 36 s
   pass 1    2,023 violations   17 min 33 s

The 2,023 left after the second pass, from ``drc_summary.py``::

   489  M2   Lef58EolKeepOut
   337  M2   Recheck
   261  M4   Lef58EolKeepOut
   232  M3   Recheck
   181  M3   Metal Spacing
   by row of bins:  1,860 in y 120 to 140 um (the spine lies at 115.2 to 139.2 um)
   worst bins:      x 280 to 340 um (the middle channel's foot, where the fill
                    tree enters the spine), then x 60 to 160, 480 to 520 and
                    640 to 680 um (the drain buffers of each column of tiles)

Cell area in 10 um bins of the placed top read 52 to 56% in those places,
the placer's target density of 0.55.

Diagnosis
---------

The violations are end-of-line and spacing faults on M2 to M4 where the
spine's cells are packed to the target density and the spine's through
wires (fill tree, drain merge, tile pins) cross them. The full run of
record top-route-1d0b1cd had the same placement plus about 9,300 hold
buffers, most on scan shift paths between flops of different clock-gate
branches, which the repair put into the same places: its first pass ended
with ten times the violations and took five times as long.

Fixes for the next top run
--------------------------

- ``PLACE_DENSITY`` 0.35 at the top (was 0.55): the spine has room to
  spread the drain buffers and the fill tree's junction.
- ``flow/scan/scan_stitch.tcl`` keeps each clock gate's flops together
  within a run of a chain, so that a shift path crosses between branches
  of the tree once a gate rather than at most stages.

Clock tree with both fixes
--------------------------

``make top-place`` and ``make top-cts`` with both fixes, still on the
views of the tile's global placement (six threads): placed WNS +31.9 ps at
SS, and after the tree the hold repair found 1,528 endpoints and inserted
3,118 hold buffers, against 8,984 in run top-place-views::

   [INFO RSZ-0046] Found 1528 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 3118 hold buffers.

Cell area in 10 um bins of the spine read at most 37.3% after placement.
These views have no tile clock latency, so the tree's balance, and with it
the hold repair, are judged again on the routed tile's views.
