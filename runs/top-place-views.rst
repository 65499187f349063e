Top placement on the placed tile's views
========================================

``make tile-views`` wrote the tile's LEF and one Liberty model a corner
from the tile placed at commit a6a600b, and ``make top-synth top-floorplan
top-place`` (7 threads, 16.5 minutes) placed the top on them at commit
7df59da with uncommitted fill-path edits. The views carry no clock
latency, since the tile has no tree yet, and placement parasitics, so the
figures are estimates.

::

   die 689.512 x 255.700 um, channels 10 um, spine 24 um
   cells after synthesis 27,446 (tiles as macros), after placement 37,372
   WNS -24.2 ps, TNS -1,039 ps at SS (90 endpoints); hold +18.6 ps at FF, ideal clocks
   global route: 0 overflow, 349 mm; then WNS -130.3 ps, TNS -8,256 ps

Every failing endpoint is a synchronous reset of the clk-side registers
(``u_clk_regs`` counters), fed from the output of the reset synchroniser
``u_clk_reset`` across the 690 um spine through about ten buffer stages
(1,214 ps). An earlier run on older views failed only on ``u_tile3/rst_n``
and ``u_tile7/rst_n`` (-47 ps), from the tile's 548 to 624 ps setup on an
unregistered reset pin, which commit 7df59da registered inside the tile.

The fix is a registered reset tree in the spine: a reset register for each
region, each driven by the synchroniser, so that no reset net crosses the
spine in one cycle.

``signoff run --early`` on the placed database passed lock, placement,
constrained, exceptions and sdc (SIGNOFF PARTIAL).
