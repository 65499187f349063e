Routing ECO and last threshold-voltage pass on run top-route-ce637ad
===================================================================

On the eco variant of run top-route-ce637ad (``build/flow/falun_mxu`` pointing
at ``build/flow/falun_mxu-adj``), whose sign-off left hold at SS and FF on 8
endpoints and 4 slew pins (run top-signoff-ce637ad).

First start (commit 8407dc0, one thread)
----------------------------------------

``make top-eco-route TOP_CPUS=14 TOP_CORES=1`` with the flow's slew margin
of 20%: ``repair_design`` found 93 slew violations and put 104 buffers in 89
nets, ``repair_timing -hold`` 58 endpoints under the 10 ps margin and 31
buffers; 160 cells added, 324 nets to route again. It was stopped after 30
minutes in the router's pin access, which runs over the whole design on one
thread. The margin went to 5% on these extracted nets (commit after
8407dc0).

The routing ECO (``make top-eco-route TOP_CPUS=0-3 TOP_CORES=4``, variant ecor)
-------------------------------------------------------------------------------

From 01:34 to 02:40, beside the clean checkout's sign-off. The stage's log
(``6_ecor.log``) was overwritten when a later ``make`` started the stage again
and was stopped; the lines below were read from it before that::

   ECO route before: worst slack max 0.0, min -6.6
   [INFO RSZ-0034] Found 7 slew violations.
   [INFO RSZ-0038] Inserted 8 buffers in 7 nets.
   [INFO RSZ-0046] Found 58 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 30 hold buffers.
   max displacement 41.8 u (legalising the new cells, the others locked)
   ECO route: 64 instances added, 64 added or changed, 127 nets to route again
   detailed route, violations by pass: 749, 275, 256, 9, 0
   [INFO DPL-0001] Placed 112194 filler instances.

The router's first pass walks the whole die, as it does in a full route,
but finds work only round the 127 nets (27 minutes on four threads); the
proof held (no unchanged cell moved, no violation, every net routed). The
ecor variant's final report, extracted again: setup -10.26 ps on 2
endpoints (TNS -19.4 ps), no hold, slew or capacitance violation.

Sign-off's timing and electrical checks on it (``-D variant=ecor``): slew
passes at every corner, hold passes at every corner in both modes, clocks
and parasitics pass; setup at SS -10.3 ps on 8 endpoints,
``u_clk_regs.inject[16]`` to ``u_tile7/cfg_inject_bit[3]``, a net that the
ECO had buffered for slew.

Last threshold-voltage pass (``make top-eco-final``, variant ecof)
------------------------------------------------------------------

At the flow's setup margin of 0: 2 failing paths, 11 cells RVT to LVT, no
cell added or moved, 40,553 routed nets keep their wires; the final report
met setup (+3.56 ps) with no violation of any kind. Sign-off's slack check
(``-D variant=ecof``, pending rows for the top's slack and electrical items
taken out) read setup -6.5 ps at SS on 6 endpoints from the ``drain_ready``
port to ``u_drain.u_skid.out_data[126]``; electrical, clocks, parasitics
and hold passed. The margin of this pass went to 15 ps (commit 45cf270):
27 failing paths, 67 cells to LVT, final report +20.25 ps; sign-off then
read hold -1.3 ps at SS on one endpoint, ``drain_ready`` to
``u_drain.u_skid.in_ready``, in both modes, everything else passing. A
guard that keeps RVT any cell with less hold slack at its output was
added (commit e778ac0). Its first form read the hold slack while walking
the setup paths' points and stopped OpenROAD (an assertion in
``sta::Path::prevArc``, as the hold walk of run top-route-8deb7de had); the
points are now all read first. At 10 ps the guard kept nothing back; at
25 ps::

   ECO before: worst slack max -10.3, min 9.6
   ECO setup margin: 15 ps
   ECO hold guard: no swap on a cell whose output has under 25 ps of hold slack
   ECO setup round 1: 27 failing paths, 65 RVT cells on them
   ECO setup round 2: 0 failing paths
   ECO setup: RVT cells swapped to LVT: 65; kept RVT by the hold guard: 2
   ECO: 65 cells changed Vt; no instance added, removed or moved; 40553 routed nets keep their wires
   ECO after: worst slack max 20.2, min 9.6

The ecof variant's final report: setup +20.25 ps, no setup, hold, slew,
capacitance or fanout violation. Sign-off's timing and electrical checks
on it (``-D variant=ecof``, run top-signoff-ecof-ce637ad, with no pending
row for the top's slack or electrical items)::

   PASS  electrical   13 of 13
   PASS  parasitics   3 of 3
   PASS  slack        30 of 30
   PASS  clocks       16 of 16
   SIGNOFF PARTIAL (the other checks not run)

These three ECO passes ran by hand, stage by stage, in the work folder of
run top-route-ce637ad; the last two were started with ORFS's own calls as
``mk/top.mk`` writes them, so that a changed ``eco.tcl`` would not start
the first two again by file dates. ``make signoff`` now runs all three.
