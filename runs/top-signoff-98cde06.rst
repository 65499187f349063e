Top sign-off on the routed top of run top-route-98cde06
=======================================================

``signoff run signoff/falun_mxu.toml -j 14 --record`` on the routed top
(RTL of commit 98cde06, flow of commit f5c1826, the tile of run
tile-route-98cde06 with its passed sign-off report), cores 0 to 13. The
feed points of ``[power]`` were written by ``flow/falun_mxu/feeds.tcl`` for
the die of this run (70 VDD and 65 VSS footprints).

Checks that passed: lock, size, placement, design, grid, equiv, macros,
parasitics, corners, bench (16 of 16), exceptions, constrained, sdc, rtl,
gatesim, coverage, power, routing, lvs and mutants (survivors 5, 22 and 94
alone, the three that the ports cannot show; survivor 29 is caught now).

Checks that failed, each with its rows in ``signoff/pending``::

   FAIL  structure    fail unread_input: 17 unread inputs not listed under [[allow]]
   FAIL  crossings    fail unlisted/func: 2786 crossings with no [[crossing]] entry
   FAIL  electrical   fail slew/func/SS: 43 pins over; worst place8043/A 0.7341 ns (at most 0.32)
   FAIL  slack        fail setup/func/SS: -0.068156 ns, u_clk_reset.u_sync.q$_DFF_P_/QN to u_tile7/rst_n
                      fail hold/func/FF: -0.040242 ns, u_tile2/drain_data[12] to u_drain.g_buffer[2]...; 364 of 17379 endpoints
   FAIL  clocks       fail port_skew/func/SS/clk: 0.09373 ns (at most 0.0625); 119 of 460 port registers over
   FAIL  ir           fail drop/VDD: 3.7887 % (at most 2.5); fail drop/VSS: 4.0809 %

The slack and port-skew misses come from the register clock tree, as the
run's record explains. The project's own port-register check agrees
(``make check-skew-top``: 460 registers from 749.6 to 948.5 ps at SS, 129.6 ps
from the mean against 30), and ``make check-vt`` and ``make
check-floorplan-top`` pass on the final database (552,998 cells with the
tiles, 0.7% LVT, no SLVT; channels 9.972 um).

The drc check was still running 56 minutes into the run, when this record
was last committed, so the run has no verdict line and the top's drc (with
the vias between the M6 and M7 straps) is not judged yet. The figures of
the run's other checks are not in ``runs/signoff.csv``, which the command
writes at the end of a run.
