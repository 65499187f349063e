Top on the routed tile's views at the frozen RTL
================================================

``make top-final`` from synthesis, eight threads on cores 0 to 7, with the
flow of commit f5c1826 (spine density 0.35 and gate-ordered scan chains,
record top-route-probe) and the views of the tile of run
tile-route-98cde06. The tile is now 166.43 x 111.78 um, so the die is
705.71 x 260.56 um.

Placement and tree
------------------

::

   3_place     worst slack max 38.55, tns max 0.00 (SS, ideal clocks)
   4_1_cts     Tile insertion delay from the view: 398.6 ps
               Clock at slow: registers 777.4 ps, tile flops 767.4 ps
               Tile clock offset after balancing: -10.0 ps
               setup repair final WNS +0.815 ps
               Found 4772 endpoints with hold violations.  Inserted 4991 hold buffers.

Global route
------------

No overflow, 10.73% of the resources in use (M2 25.03%, M4 28.54%), and
587 mm of wire. Repair with the global route's parasitics then met setup
(from -122.0 ps at ``u_tile3/cfg_inject_target[1]`` to +0.001 ps), but found
3,891 hold misses down to -116.7 ps, nearly all on scan shift paths into
``u_clk_regs`` and ``u_fault``. It took 41 minutes, raised the cell count
from 40,838 to 50,046, and stopped short::

   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   globalroute__timing__hold__ws -81.6 ps, hold TNS -0.65 ns, 21 endpoints

The clock paths of those misses explain them. At FF with the global
route's parasitics, two neighbouring flops of one chain reach their clock
through different level-4 branches of the register tree, and one branch
runs through a repeater that the tree builder's own net repair
(``-repair_clock_nets``, 17 buffers in 11 nets) put on a long wire after
balancing::

   27.6  388.1 ^ clkbuf_4_1__f_clk_regs/Y (BUFx24_ASAP7_75t_R)
  199.8  587.9 ^ wire8919/Y (BUFx24_ASAP7_75t_L)
   92.1  680.0 ^ clkbuf_leaf_91_clk_regs/Y (BUFx24_ASAP7_75t_R)
                 against 514.2 ps at the launching flop, through clkbuf_leaf_92

The register tree spans the 700 um spine, and its branch delays on routed
wires differ from the M5 estimate it was balanced with by up to about
170 ps. The next top run needs a register tree whose long wires are
buffered while it is built and balanced (or a trunk of its own along the
spine, as the tiles have), before the hold repair can be judged.

One change to the tree was tried on this run's placement, in a work
folder of its own: the tree builder without its net repair and with a
buffer at least every 100 um (``CTS_ARGS = -sink_clustering_enable
-distance_between_buffers 100``). It was worse at once, so it was not
carried on::

   setup repair after the tree   final WNS -150.6 ps (RSZ-0062), against +0.8 ps
   hold repair after the tree    5,115 endpoints, WNS -231.9 ps at the start, stopped at 426 buffers

Two more settings of the tree builder were tried the same way, each from
this run's placement, after the record's first commit:

.. list-table::
   :header-rows: 1

   * - ``CTS_ARGS``
     - setup after the tree's repair
     - hold repair after the tree
   * - stock (this run)
     - +0.8 ps
     - 4,772 endpoints, 4,991 buffers, met to 10 ps
   * - stock and ``-balance_levels``
     - +0.8 ps
     - the same 4,772 endpoints and 4,991 buffers
   * - stock, register clusters of 16 within 30 um
     - +2.8 ps
     - 4,946 endpoints, stopped at 346 buffers with -96.8 ps left

Neither helps, so the next run should give the register tree a trunk of
its own along the spine, with the tree builder working only below its
taps, as the tiles' clock pins already have.

Detailed route
--------------

Detailed routing started on the 50,046 cells, with a report after every
pass. The figures below are from its log at the time of this record.

::

   pass 0   21,906 violations   46 min 0 s (eight threads)
   pass 1    3,704 violations   52 min 35 s

The second pass's report, by ``scripts/drc_summary.py``::

   668  M4   Lef58EolKeepOut
   636  M2   Lef58EolKeepOut
   359  M3   Metal Spacing
   by row of bins:  2,999 in y 120 to 140 um and 588 in y 100 to 120 um
                    (the spine lies at 116.8 to 140.8 um)
   worst bins:      x 500 to 520, 300 to 340 and 140 to 200 um

The violations are still the spine's end-of-line and spacing faults on M2
to M4, as in run top-route-probe, and after two passes they are about as
many as in run top-route-1d0b1cd (3,590), whose spine held the same number
of hold buffers at a higher density. The lower density alone did not make
room for about 14,000 hold buffers (4,991 at the tree and about 9,200 at
global route), so the register tree comes first in the next run.

The router went on to no violations in its sixth pass (21,906, 3,704,
2,231, 106, 2, 0), 2 h 33 min in all on eight threads, where the run of
record top-route-1d0b1cd still had 2,958 in its third. Fill, the final
report and the GDS, merged with the tile's, followed::

   finish report_wns   wns max -68.16
   finish report_tns   tns max -543.40
   finish__timing__hold__ws -33.45 ps, hold TNS -2.03 ns
   clk period_min = 1318.16 fmax = 758.64
   Design area 155108 um^2 85% utilization (6,281 um2 of cells)

These are the stock final report's figures, which read the SPEF once for
both corners. The routed picture is ``runs/falun_mxu_route.png``.

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ps)
     - TNS (ps)
     - hold at FF (ps)
   * - detailed placement, ideal clocks
     - +38.6
     - 0
     - not read
   * - after the tree's repair
     - +0.8
     - 0
     - met to 10
   * - global route, after repair
     - +0.001
     - 0
     - -81.6
   * - routed and extracted
     - -68.2
     - -543
     - -33.5
