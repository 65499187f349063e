Top placement with the spine's reset tree
=========================================

``make tile-views`` (views from the tile placed at commit 8296a40) and
``make top-synth top-floorplan top-place`` (7 threads) placed the top at
commit 5b8b4c3, whose cluster logic holds the reset tree of commit 8296a40.
The views carry no clock latency and placement parasitics, so the slack is
a trial figure.

::

   synth_stat.txt              28215 cells (tiles as macros)
   3_detailed_place.rpt        worst slack max -41.50    tns max -676.31
   Startpoint: drain_ready (input port clocked by clk)
   Endpoint: u_drain.u_skid.out_data[30]$_SDFFE_PN0P_
   hold violation count 0      (ideal clocks, worst +18.5 ps)
   Design area 148848 um^2 84% utilization (standard cells 4,415 um2)

The reset paths that failed before (-24.2 ps placed, -130.3 ps after global
route, run top-place-views) are gone. The worst path is now the drain
port's ready: after its 625 ps budget it enables the 139 output registers
of the north skid buffer through a buffer tree of about 570 ps. It is
within the 5% target at placement (-62 ps), and timing repair after the
clock tree has sizing left to use. A two-entry output stage whose advance
does not depend on ``drain_ready`` in the same cycle would remove the
fan-out, if repair does not close it.
