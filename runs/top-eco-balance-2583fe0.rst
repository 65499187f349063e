Run top-eco-balance-2583fe0: a second routing ECO on the final top
===================================================================

The top of run top-route-2583fe0 ended on its ecof variant with one data
pin over its slew limit (``place11843/A``, 384.0 ps against 320 at SS) and
its port registers 54.4 ps from their mean against the project's 30 ps.
Both needed new cells and an incremental route, which the first routing
ECO never achieved (design review row 30). This session found where the
router's stop comes from, added a second routing ECO that starts from the
ecof variant (``make top-eco-balance``, variant ecob, scripts of commits
c9cf5a6 and b749b43), and ran the threshold-voltage pass on its result
(``make top-eco-balance-final``, variant ecobf, the top's new final
layout). The tile is that of run tile-route-27a6a56, unchanged.

The passes were run as ``make top-eco-balance-final -o
build/flow/falun_mxu/stamps/ecor.sha1``. The option keeps make from redoing
the first routing ECO, whose stamp counts ``eco_route.tcl``: the script's
new steps are off or find nothing there (the default stem is ecor, the
balance is off, and the ecor variant's own final report had no data pin
over its limit), so its ecor result stands as built. ``port_walk.tcl`` got
its NULL guard (below) after the ecob pass had read it; the guard changes
nothing where no NULL is met. A clean ``make signoff`` runs every pass
from scratch.

Where DRT-1231 comes from
-------------------------

A plain ``detailed_route -droute_end_iter 1`` on 7 threads, with nothing
changed, was run on four databases of run top-route-2583fe0:

::

   database                        result
   base 5_2_route.odb              DRT-1231 on out_data[115]'s SE at the first iteration
   base 6_final.odb                DRT-1231, the same pin
   eco 6_final.odb                 DRT-1231, the same pin
   ecof 6_final.odb                first iteration ran to its end (131 violations after it)

So the stop does not come from the ECO's cells. The router cannot take up
the flow's own routed top, but it can take up a top that the ECO session
routed again from its guides (the ecof variant). The reason inside the
router was not found. The second routing ECO therefore starts from the
ecof variant, and the first still routes every signal net again.

Port-leaf balance on the routed tree
------------------------------------

``flow/falun_mxu/eco_balance.tcl`` reads each clk port register's late
arrival at SS on the extracted parasitics, groups the registers by their
port leaf, and moves each leaf by whole delay buffers towards the mean of
all port registers. The step (35.5 ps) is the mean stage delay of the 41
routed delay buffers that another delay buffer drives (33.2 to 40.4 ps).
The one port register that the first routing ECO had split off its cluster
(``u_drain.u_skid.out_data[38]``, 969.1 ps) is hung on the nearest port
cluster, 1.3 um away, and its split buffer goes.

::

   leaf               regs   routed (ecof)   move   routed (ecob)
   clk_reg_port4_6      32        877.2        +1
   clk_reg_port4_7      32        880.2        +1
   clk_reg_port4_5      32        883.3        +1
   clk_reg_port4_1      32        939.3        -1
   clk_reg_port4_2      31        940.9        -1
   clk_reg_port4_3      32        944.9        -1
   clk_reg_port0_0      18        945.1        -1
   all                 460   876.6 to 969.1        900.1 to 931.7
                              54.4 from mean        18.1 from mean

In the ECO session, on the resizer's estimate of the changed clock nets,
the balance read 19.0 ps from the mean (899.3 to 931.6 ps); routed and
extracted, ``make check-skew-top`` reads 18.1 ps (900.1 to 931.7 ps).

Three ways of editing the tree failed first, each in a scratch session
or at once in the run:

- ``remove_buffers`` given the names as one list word ran ``get_cells`` on
  a list of one list, matched nothing, and removed all 15,029 buffers of
  the design (RSZ-0026). The script no longer calls it.
- With the global route in memory, ``remove_buffers`` stopped with
  GRT-0703 (no segment at the pin) when it merged the two clock nets.
- A pin change made through the database, outside the resizer, makes the
  next ``insert_buffer`` stop with EST-0104 (inconsistent parasitics
  state). The script now inserts first, then cuts the removed buffers out
  by their pins, and deletes them after ``global_route -end_incremental``.

Slew on a routed wire
---------------------

The first ecob pass routed clean (0 violations after 5 iterations, about
25 minutes) and read +5.15 ps of setup in its final report, but
``place11843/A`` stayed at 383.97 ps: ``repair_design`` judges each net on
the placement estimate of its wire, and the routed wire from
``wire21952`` is longer. ``eco_route.tcl`` now reads the data pins over
their limit on the extracted parasitics before any change, and after the
repairs puts a BUFx4 halfway along the driver's wire of each one whose net
the repair left alone. The second ecob pass did so for that one pin.

Figures
-------

::

   stage                                    figure
   ecob: hold endpoints, buffers            442 endpoints, 265 buffers (guard 0.89 on the tiles' arcs)
   ecob: slew                               2 buffers by repair_design, 1 wire split
   ecob: cells added, nets routed           271, 552
   ecob: detailed route                     1,297 318 222 11 6 6 0 violations, 40 min on 8 threads
   ecob: final report                       setup +5.23 ps, TNS 0; no hold, slew, cap or fanout violation
   ecobf: flat timing at SS                 worst 11.5 ps, no endpoint under 10 ps
   ecobf: cells to LVT                      68 (7 paths)
   ecobf: final report                      setup +15.26 ps, TNS 0; no hold, slew, cap or fanout violation

The last pass ran with the settings of the ecof passes (setup margin
15 ps, hold guard 25 ps, flat list under 10 ps). Flat timing listed no cell,
since its worst endpoint read 11.5 ps; 68 cells went to LVT, the guard kept
none, and sign-off read +15.77 ps of setup and +9.69 ps of hold at FF, so
the same settings closed this layout too.

The ECO session's own figure after routing (-87.9 ps setup, -49.7 ps hold)
is on placement estimates for every net and is not a result.

Port-skew check, its second half
--------------------------------

``scripts/port_walk.tcl`` took an unconnected pin's net (NULL) for a net,
and the top's port-skew check stopped there with STA-2204, after printing
the cluster's figure and before judging the tile-facing registers. Every
log of the check kept on this machine shows the stop (runs
top-route-7143c9a and top-route-2583fe0, at the tree stage and routed, and
two trials), so the check failed even where the cluster's figure was under
30 ps (25.4 ps at the tree stage of run top-route-2583fe0), and no record
noticed it. With the guard (commit 828e04d) the check reaches its
tile section for the first time, and that section fails: each tile's 860
facing registers lie 52.5 to 70.3 ps from their mean (857.1 to 980.2 ps),
against the same 30 ps. The tiles' offsets, -27.0 to -62.0 ps against 140,
pass. Those registers are balanced by the general register tree, not by
port leaves. In every tile the earliest is ``u_fill.g_column[3].addr[0]``
(857.1 ps) and the latest a register of the same column,
``u_fill.g_column[3].data[35]`` (956.4 ps), or a status register that
samples the tiles (``status_busy[1]``, ``status_latency[34]``, 980.2 ps):
the fill tree's column registers drive all eight tiles since synthesis
merged them (design review row 29).

Views against flat timing, out of a tile
----------------------------------------

A path from ``u_tile2/drain_data[116]`` at SS on the ecof variant, in the
views session and in flat timing (``report_checks -fields {slew cap}``):

::

                                         views      flat
   arrival at the tile pin / its buffer  1003.8     992.7 (output648/Y, BUFx3)
   wire to hold22467/A                      6.9      29.0
   slew at hold22467/A                     69.9     109.1
   hold22467 (HB4xp67)                    140.4     155.4
   slack                                  588.7     562.5

The tile's output buffer drives 1.6 kOhm of the tile's own wire to the
pin (5.9 fF), which the view leaves out of the output slew. Across the
tile's 156 outputs the median is 324 Ohm, 39 are over 1 kOhm and the
longest is ``drain_data[124]`` (1.9 kOhm, 7.7 fF), the pin that led the
class before. The fix is in the tile (output buffers at their pins) and
needs a rebuild of both levels; design review row 31.
