The top's global route: detours round the spine, and the layer adjustment
=========================================================================

Why the top's timing fell apart after the global route's repair in every
run on this machine, and the change that followed (commit ce637ad).

What was seen on the routed top
-------------------------------

Sign-off's hold miss on run top-route-684904d (-40.1 ps at FF, eco
variant) is a scan hop inside one drain-buffer entry. Its clock paths, read
in sta on the final netlist and SPEF at FF, part at the entry's first
clock buffer::

   launch  clkbuf_2_0_0_...g_buffer[5]...g_entry[2].entry_clk   28.6 ps
   capture clkbuf_2_3_0_...g_buffer[5]...g_entry[2].entry_clk   84.1 ps  (15.8 fF load)

The capture side's 84 ps is the wire into that buffer: in the final DEF
the net ``clknet_0_u_drain.g_buffer[5].u_buffer.g_entry[2].entry_clk``
leaves the spine at y = 119.8 um on M7, runs south to y = 44.4 um over the
bottom row of tiles, east on M6 and back north on M7: 236.5 um of wire for
a half perimeter of 51.2 um. A count over the final DEF
(``scripts/route_detours.py``: routed length against the half perimeter of
the pins' cells) found 148 nets with more than 50 um of excess wire, 69 of
them two-pin nets, 149 um of M7 on many of them: nets of the spine sent
over the tiles and back.

Where the detours come from
---------------------------

The guides of the flow's own global route (``5_1_grt.odb``) show them
already: 44 nets whose guides reach more than 50 um beyond the box of their
pins, the drain-buffer clock among them (87 um). The stage's first route,
before any repair, had none. One global route of each database with the
trial script (``make top-grt-trial``, ``flow/falun_mxu/grt_trial.tcl``;
first runs from an uncommitted copy of it, whose 0.15 figures the committed
target gave again exactly), one thread, run top-route-684904d's databases:

==================================  ===========  =========  =========  ===========  ===========  =============
database, adjustment on M2 to M7    extra its.   wire (um)  >20 um     >50 um       setup (ps)   hold (ps)
==================================  ===========  =========  =========  ===========  ===========  =============
4_cts, 0.25 (the platform's)        10           580,250    39         0            -148.9       -61.8
5_1_grt as the stage left it        --           --         127        44           --           --
5_1_grt routed again, 0.25          22           608,243    129        39           -171.6       -15.5
5_1_grt routed again, 0.15          9            577,437    4          0            -85.4        -1.2
5_1_grt routed again, 0.10          1            571,279    0          0            -93.4        +3.7
==================================  ===========  =========  =========  ===========  ===========  =============

Slack is the estimate from the global route before any repair of that
route; "extra its." are the router's iterations to remove overflow.
A trial with 0.05 on M2, M4 and M6 in the spine alone and 0.25 elsewhere
still needed more than 24 extra iterations after 25 minutes and was
stopped: the shortage is not only in the spine's horizontal layers.

So the repaired design does not fit the router's derated capacity near
the spine: repair adds 6,527 hold buffers at the clock tree stage (both
runs' logs) and more at the global route, and the router sends what does
not fit round over the tiles, on M6 and M7, which the repair's estimate
does not foresee for the nets that it has just changed.

The committed flow with the change, at global route
---------------------------------------------------

The clock tree of the committed flow was built by ``make signoff`` from a
clean checkout at commit 5ba647b (``build/flow/falun_mxu`` there, run
top-route-5ba647b; its detailed route was stopped in its first pass when
the change below was made, so that ``make signoff`` could start again with
it). From that same ``4_cts.odb``, the global route stage as ORFS runs it
(repair_design, repair_timing with its incremental routes), eight
threads:

==============================  =============  ===========  ============  ===========  ===========
adjustment                      setup (ps)     TNS (ps)     slew pins     >20 um       >50 um
==============================  =============  ===========  ============  ===========  ===========
0.25 (run top-route-5ba647b)    -61.93         -754.9       125           104          37
0.15 (run top-route-ce637ad)    +0.33          0            2             0            0
==============================  =============  ===========  ============  ===========  ===========

Both repairs met setup and hold (+10 ps) on their own estimate; at 0.25 the
incremental route of the repaired nets took 207 s and lost 62 ps, at 0.15
it took 8 s and lost nothing. The stage took 339 s in all at 0.15, against
15 minutes at 0.25 on this run and 35 minutes on run top-route-684904d.
The -61.93 ps at 0.25 is the figure that run top-route-bc092e6 gave at
this stage on the old machine (-61.9 ps).

Decision: ``TOP_GRT_ADJUSTMENT = 0.15``, set in ``PRE_GLOBAL_ROUTE_TCL``
(``flow/falun_mxu/grt_pre.tcl``). 0.15 was taken over 0.10 as the smaller
change from the platform that removes every 50 um detour, which leaves the
detailed router more room on each track. Whether the detailed route keeps
this is for the routed runs to show (runs.rst).
