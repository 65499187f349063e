Run rebuild-15b99b6: the tile on the RTL with the drain-control mend, and the top started
=========================================================================================

The drain engine of the tile now asks for held issue slots from the cycle a row waits
(commit 7148461, run ``bench-rates-e217749``), so both levels are built again. In a clone of
commit 15b99b6 with its own build folder (the cache of run ``top-route-365d3ee`` stays as it
was), the tile went from synthesis to views with ``make tile-synth`` through ``make tile-eco``
and ``make tile-views`` on the eco variant, on eight threads, in 94 minutes.

Tile
----

The floorplan packed the netlist to 56.6% (core 164.81 x 109.89 um, 1.50 to 1) inside the
locked outline goal, and ``port_buffers.tcl`` moved the 156 output buffers to their pins, the
furthest by 71.6 um.

::

   stage              setup SS    hold SS    hold FF
   global route        +0.2        +35.4      +20.0
   routed (base)       +12.62                  +8.7      TNS 0
   sign-off (eco)      +12.62                 +12.31     slack check

The router left no violation and no antenna violation. The threshold-voltage ECO
(``make tile-eco``) found no failing path and changed nothing, so the eco variant is the routed
base. The routed tile has 67,189 instances at 59.3% utilization.

``signoff run signoff/mxu_tile.toml --record`` on the eco variant gave SIGNOFF PASS, 28 checks
passed (frozen, antenna, rebuilt, levels, faults and record not applicable), in 32 minutes with
``-j 8`` beside the top's runs:

::

   setup slack   +12.62 ps at SS                     hold +12.31 ps
   clock slew    36.1 ps (60)                       port skew 23.9 ps at SS (62.5)
   IR drop       0.38% (2.67 mV)                    power 58.8 mW
   drc           0 (18,635 stock markers, 41 of 204 windows)
   lvs, equiv, crossings, gatesim 24 of 24, bench 15 of 15, coverage
   mutants       96.7% and 95.0% (survivors 0 and 96, as before)

Top
---

The top started from synthesis on these views in the same clone (``make top-synth`` to
``make top-final``). The view gives the tile 386.0 ps of clock insertion (422.1 ps before). At
the tree stage the balance put the register leaves at 771.7 to 852.7 ps at the slow corner and
the tiles' offset at -12.7 ps, and the hold repair inserted 7,448 buffers for 6,397 endpoints
(7,538 for 6,517 on run ``top-route-365d3ee``).

::

   stage                     setup SS          hold             other
   tree stage, repaired      +0.13             met (margin 10)  7,448 hold buffers
   global route, repaired    +1.14             +5.41            no overflow, 4 hold buffers
   routed (base, 6_final)    -85.80            -34.51           TNS -2.35 ns, 76 setup and 137 hold endpoints,
                                                                10 slew violations, 0 router violations

The detailed route took 49 min 29 s on 14 threads. The worst setup path starts at
``u_clk_regs.inject[13]`` and the worst hold path runs from ``u_fill.u_skid.out_data[70]`` to
``u_fill.root_data[70]``, the same classes as on run ``top-route-365d3ee``. The threshold-voltage
ECO (``make top-eco``) followed:

::

   ECO setup round 1: 76 failing paths, 336 RVT cells on them
   ECO: 336 cells changed Vt; no instance added, removed or moved; 43460 routed nets keep their wires

Its final report reads -22.07 ps of setup (TNS -67.46 ps, 4 endpoints), -34.51 ps of hold on
137 endpoints and 10 slew violations. The routing ECO, the last threshold-voltage pass, sign-off
and the own checks were not run.
