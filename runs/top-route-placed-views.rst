Top scan, clock trunk and global route on the placed tile's views
==================================================================

``make top-final`` took the top from synthesis through scan insertion, the
clock tree and timing repair into global routing, at commit ab426e3 on the
views of the placed tile (tile die 163.89 x 110.16 um, no clock latency, a
clock pin load of 957.6 fF). The die is 695.56 x 257.32 um. Four threads.

Scan
----

All 7,990 flops became SDFH after the floorplan and were stitched after
placement without pins, by ``flow/scan/scan_stitch.tcl``:

::

   Scan flip-flops: 7990
   Scan chain 0 on clk: 2635 flip-flops, last u_fill.g_column\[0\].valid\[1\]$_SDFF_PN0_
   Scan chain 1 on clk: 2636 flip-flops, last u_drain.g_buffer\[0\].u_buffer.g_entry\[3\].row\[81\]$_DFF_P_
   Scan chain 2 on clk: 2636 flip-flops, last u_drain.g_buffer\[0\].u_buffer.g_entry\[3\].row\[73\]$_DFF_P_
   Scan chain 3 on pclk: 83 flip-flops, last u_regs.apb_prdata\[10\]$_SDFF_PP0_

No chain ends on a synchroniser's first stage. The script stops on a flop
whose clock has no chain (FLW-934, seen with ``SCAN_CHAINS = clk 4``), on a
chain that only excluded flops could end (FLW-935, seen with
``SCAN_LAST_EXCLUDE = *``) and on an unknown edge (FLW-932). With
``u_fill.g_column*valid*`` added to the excluded names, chain 0 ended on
``status_latency[27]`` instead. Placement then
gave WNS +28.9 ps and TNS 0 at SS, with 5,031 um2 of standard cells.

Power grid
----------

The feeds are one 16 um footprint a rail on a 50 um grid, VDD from
(25, 25) um and VSS from (50, 50) um, which a 20 um pitch on M9 does not
always meet with a strap of the right rail. M9 now has a strap pair every
25 um, VDD centred 1.6 um west of each multiple of 25 um and VSS 1.6 um east
of it, so each footprint covers exactly one strap of its rail. M9 metal falls
from 16% to 12.8% of the area. ``flow/falun_mxu/feeds.tcl`` reads the straps
from the database and writes the sign-off's sources, five points 4 um apart
under each footprint::

   # VDD: 70 footprints, 350 points
   # VSS: 52 footprints, 260 points

Clock tree
----------

The stock tree failed first. With the tile pins as sinks, the builder put
them on one macro tree with the 40 clock gates, in clusters of four, and the
957.6 fF pins made that tree 3.5 ns deep::

   3492.06 source latency u_tile4/clk ^
   -845.35 target latency u_drain.g_buffer[4].u_buffer.g_entry[0].u_gate.u_cell/CLK ^
   2647.73 setup skew

The tile pins now leave the net before the tree is built
(``cts_pre.tcl``), and ``cts_post.tcl`` gives them the planned H-tree of
BUFx24: root under the clk pin, a buffer at the spine's centre, one at the
middle of each half, a tap at each column's centre, and a driver beside each
tile pin. Delay buffers then go ahead of whichever side is early until the
tiles' flops (pin arrival plus the view's ``max_clock_tree_path``) and the
top's registers have the same mean at SS. Here six BUFx4 went ahead of the
register tree. After timing repair, with placement parasitics:

.. list-table::
   :header-rows: 1

   * - item
     - SS
     - FF
   * - clk registers, min to max (ps)
     - 653.6 to 852.5
     - 364.9 to 518.7
   * - clk registers, mean (ps)
     - 757.3
     - 443.5
   * - tile pins (ps)
     - 764.9 to 775.5
     - 536.3 to 546.6
   * - pclk registers (ps)
     - 123.3 to 131.9
     - 69.1 to 76.6

The tiles sit 13 ps behind the registers' mean at SS but 98 ps behind at FF,
because the trunk's last stage drives the 957.6 fF pin load, which scales
differently from the register tree. Setup needed 25 resizes (WNS +0.3 ps
after repair). Hold needed 8,984 buffers, most on scan shift paths between
neighbouring flops of different branches. The default cap of 20% of the
instances stopped repair at 8,060 buffers (RSZ-0060), so repair now runs with
``-max_buffer_percent 40``. Worst hold after repair is +8.3 ps at FF.

Global route
------------

The first global route did not converge. Two nets stayed over capacity
through 30 extra iterations, both from a tile driver to a bottom-row tile's
clock pin::

   violation type: Vertical congestion
           srcs: net:clk_u_tile6_driver8399
           comment: capacity:1 usage:200 overflow:199
           bbox = (434.3400, 114.0000) - (434.9100, 114.5700) on Layer -
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clk_u_tile6_driver8399

``insert_buffer`` had given every trunk net the tree's double-spacing rule
(CTS_NDR_0). The pins of the bottom row lie in routing cells under the tile's
obstruction, where that rule does not fit, and the router started its 30
iterations over after dropping it. The driver-to-pin nets now keep the
default rule (``cts_post.tcl``), and the run was resumed from the tree's
database with that change applied to it. Global route then finished without
overflow:

::

   Layer   Resource   Demand   Usage (%)   Overflow
   M2        910139   184647     20.29%          0
   M3       1100078   122859     11.17%          0
   M4        872060   223706     25.65%          0
   M5        794414    61471      7.74%          0
   M6       1549025   151319      9.77%          0
   M7       2938502    32236      1.10%          0
   Total wirelength: 512622 um, routed nets: 40129

Repair with the global route's parasitics removed 10 buffers, resized 19
cells and added 329 hold buffers. The report then gives:

::

   global route report_tns       tns max -0.14
   global route report_wns       worst slack max -0.14
   report_checks -path_delay min -7.22 slack (VIOLATED), u_fill.g_column[3].data[94] to u_tile5 at FF
   clk_u_tile5_driver8400/Y      320.00  988.10 -668.10 (VIOLATED)   max slew, one of the eight drivers
   Design area 150771 um^2 85% utilization (6,338 um2 of standard cells)

On routed wires the trunk is slower than the M5 estimate, and a tile pin
arrives at 925.7 ps at SS against 770 ps after the tree. The tiles are
therefore later than the registers, which the views (no internal latency)
show as the -7.2 ps hold path into u_tile5. The eight drivers each see a
957.6 fF pin, so their slew is 930 to 990 ps against the library's 320 ps.

Detailed route
--------------

Detailed routing on four threads was at 60% of its first pass after 30
minutes, with 9,021 markers so far, when this record was written. Fill, the
final report, the GDS and sign-off follow in the same ``make top-final``.

An early sign-off run on the global-route database (``--early``) passed
placement, exceptions, constrained and sdc, with 35,149 timed endpoints.

Open
----

- The tile's views carry no tree. The 957.6 fF pin load sets the trunk's
  delay, its slew and the spread between corners, and all three change with
  the routed views.
- The balance is made with placement parasitics. On routed wires the trunk
  came out 155 ps slower, so the balance should be checked again after
  global routing once the routed views are in.
- The register tree spreads 199 ps at SS. The skew between clock-gated rows and
  their neighbours is what costs the hold buffers (about 9,300, a quarter of
  the cells).
- No full sign-off run yet.
