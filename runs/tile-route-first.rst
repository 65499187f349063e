First routed tile
=================

``make tile-final`` took the tile placed at commit ab426e3 (the RTL of
commit 7abe2cf) through the clock tree, global and detailed routing, fill,
extraction and GDS on 8 threads. The clock tree was built with clock wires
estimated on M5 and BUFx12 buffers, the seven SRAM clock pins off the net
while the tree was built and on the nearest register leaf afterwards. The
port budgets were then read again against the tree's mean arrival before
repair.

Hold repair
-----------

The first run was stopped in the tree step. After setup repair (-244.7 ps
to -29.1 ps) ``repair_timing`` found 851 hold endpoints at the margin of
10 ps and got TNS from -6,972 ps to -1,590 ps in 480 iterations. It then
added a buffer an iteration for 370 more iterations without any change in
TNS or WNS (-20.9 ps on ``fill_kind_q[1]``), and ``-max_iterations`` did
not end it. A second attempt with ``-max_iterations 300`` stalled in the
same way at -130.9 ps on scan inputs::

   0 |  0 |    0 | +0.0% | -42.591 | -2050.531 | u_check_acc/line_valid[5]$_SDFF_PN0_/SI
 350 |  0 |  544 | +0.4% | -13.814 |  -130.901 | u_check_acc/line_valid[5]$_SDFF_PN0_/SI
 380 |  0 |  576 | +0.4% | -13.814 |  -130.901 | u_check_acc/line_valid[5]$_SDFF_PN0_/SI

The misses are real. The inputs have no minimum delay outside and count
from the register nearest the mean arrival, and the clock paths split at
the root (the datapath clock gate on one side, six BUFx12 delay buffers on
the other), so 5% OCV on about 320 ps of latency leaves each input
register some 55 ps short at SS. Hold is now padded by script
(``flow/mxu_tile/hold_pad.tcl``): each endpoint that misses hold with the
margin and has more than 100 ps of setup slack gets one buffer in front of
it a round. After the setup repair this took five rounds and 1,540
buffers at the tree, and one round and 91 buffers at global route::

   hold padding round 1: 851 endpoints ... round 5: 59 endpoints
   hold padding: 1540 buffers, 0 endpoints still within the margin

Global route also runs its repair from ``grt_post.tcl`` for the same
reason (``SKIP_INCREMENTAL_REPAIR``).

Results
-------

Global routing had no overflow (M2 47.75%, M3 36.73%, M4 13.57%, M5 3.88%)
and, after repair, -8.7 ps of setup at SS on the row-flag look-ahead path
alone. Detailed routing took 59 minutes and eight iterations to reach no
violations (18,742 after the first). The final report, with the SPEF read
for each corner, meets setup at SS, and one SRAM input misses hold at FF
by 1.7 ps::

   5_1_grt   overflow 0, 350 mm; slow setup -8.7 ps, TNS -8.7 ps; fast hold +6.4 ps
   5_2_route Number of violations = 18742 ... 2213, 1473, 41, 2, 2, 0; 262 mm
   6_final   slow setup +2.0 ps, slow hold +25.4 ps, fast setup +363.4 ps, fast hold -1.7 ps
   hold      u_weight_stage/high[15]$_DFFE_PP_ -> u_seq/u_weights/u_macro (FF)
   clock     SS 360.5 to 412.3 ps, mean 379.3; port registers -5.4 to +27.5 ps from it
   clock     FF 189.9 to 225.4 ps, mean 202.4; port registers -2.3 to +19.9 ps from it

The latest port registers are ``fill_data_q`` near the south edge.

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - area with macros (um2)
   * - detailed placement, ideal clocks
     - -229.3
     - -352
     - +0.8
     - 9,775
   * - tree built, before repair
     - -244.7
     - -1,135
     - -68.4
     -
   * - after the tree's repair
     - -29.1
     - -29.1
     - at least +10 (placement estimate)
     - 9,988
   * - global route, after repair
     - -8.7
     - -8.7
     - +6.4
     - 10,104
   * - routed and extracted
     - +2.0
     - 0
     - -1.7
     - 10,116

Open
----

- One hold miss of 1.7 ps at FF on the weight SRAM's inputs, which the
  padding at global route had passed on global-route parasitics. Sign-off
  reads the same figure (``slack``: hold/func/FF -0.001696 ns,
  ``u_seq/loading_set[1]`` to ``u_seq/u_weights/u_macro/addr_in[3]``, 1 of
  13,488 endpoints).
- ``structure`` fails on the unread input ``fill_addr[9]``, which is an
  RTL matter.
- The hold padding places each buffer at its endpoint, so a driver with
  several short paths gets several buffers where one would do.
- The row-flag look-ahead path passes only after routing (+2.0 ps); it
  failed at global route by 8.7 ps.
