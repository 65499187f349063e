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
137 endpoints and 10 slew violations. The passes below followed in a later session.

Routing ECO and threshold-voltage pass (ecor, ecof)
---------------------------------------------------

``make top-eco-route`` at commit 42ce94e with the router's sessions on fourteen threads (the rule
of commit adb38a8), in the same build folder, from the eco variant above:

::

   ECO route before: worst slack max -22.1, min -29.9
   Port balance: 1 delay buffer added, 4 cut out (delay step 35.7 ps at SS)
   ECO route: 10 data pins over their slew limit; 5 drivers sized to BUFx8, 2 pins split
   RSZ-0046 598 endpoints with hold violations; RSZ-0032 148 hold buffers
   ECO route: 417 instances added, 422 added or changed, 825 nets to route again

The first router session ran to its end with no stop on a pin without access (DRT-1231), in
50 min 2 s: 3,376 violations after the first pass, then 1,072, 872, 182, 56, 54, 54, 1, 1 and 0.
The proof passed (52,782 cells before, none of the unchanged ones moved, every net routed).
Its final report:

::

   setup SS    -22.51 ps   TNS -68.60 ps, 5 endpoints (fill_valid to u_fill.restart_lost)
   hold FF      -5.48 ps   6 endpoints (u_drain.g_column[0].u_merge.prefer_b to
                           u_drain.g_buffer[4].u_buffer.credit)
   slew         17 pins over their limit, worst 490.71 ps against 320 at
                u_drain.g_buffer[2].u_buffer.g_entry[0].row[129]/D

Sixteen of the 17 slew pins lie behind four of the pass's new HB4xp67 delay cells, which the
resizer placed beside their drivers, so that each drives the whole wire to its loads (hold24628,
65.9 um to four drain buffer flops). In a session on the extracted result (its script not kept),
ten of the delay cells that the eco variant's netlist does not hold drove nets of 35 to 66 um, and
those with nets under 10 um read at most 82 ps. The seventeenth is
``u_tile2/cfg_inject_row[1]``, 82.9 ps against the tile input's 80 after its driver was sized.

``make top-eco-final`` (ecof) on it: flat timing listed no cell (func SS worst -9.8 ps, 4 endpoints
under 10 ps, none of them on paths inside a tile alone, 24 points on cells without an RVT
master), and the threshold-voltage rounds found 21, 7 and 5 failing paths with 50, 1 and 0 RVT
cells on them: 51 cells to LVT, 1 kept RVT by the hold guard. Its final report reads -22.56 ps of
setup (TNS -68.55 ps, 4 endpoints), -5.48 ps of hold (6 endpoints) and the same 17 slew pins. The
pass's own reading after its swaps printed -3919.2 ps of setup, which the final report of the same
database does not show; it was not traced.

Second routing ECO and its threshold-voltage pass (ecob, ecobf)
---------------------------------------------------------------

``make top-eco-balance-final`` at commit adb38a8 on the ecof variant (the ecor stage held as built,
``-o`` on its stamp, since its script had changed only for the second pass). The pass now repairs
setup by buffering and sizing ahead of its hold repair and puts a BUFx4 behind delay cells on long
wires:

::

   ECO route before: worst slack max -22.6, min -3.3; 17 data pins over their slew limit
   Port balance: 0 delay buffers added, 0 cut out
   delay cells hold24485, hold24498, hold24570, hold24628 (49.6 to 65.9 um) get a buffer each
   repair_timing -setup (margin 15 ps): 5 endpoints, 3 buffers, 5 cells sized; -22.56 to +9.36 ps
   repair_timing -hold: 18 endpoints, 9 hold buffers
   1 data pin split (u_tile2/cfg_inject_row[1]); 6 clock pins split, 1 clock driver sized
   34 instances added, 37 added or changed, 73 nets to route again

The router's first session ended clean in 29 min 15 s (707, 205, 181, 22, 11, 11 and 0
violations). Final reports:

::

   variant   setup SS                     hold FF                   slew
   ecob      -7.35 ps (3 endpoints)       -10.18 ps (8 endpoints)   0
   ecobf     -7.41 ps (2 endpoints)       -10.18 ps (8 endpoints)   0

The ecobf pass swapped one cell to LVT (flat timing: func SS worst +6.2 ps, no cell listed). The
worst hold path runs from ``u_drain.g_buffer[1].u_buffer.g_entry[0].row[131]`` into
``row[128]``'s SI, whose clock the ecob pass split (``clk_split024862``, 39 ps later at FF) after
its hold repair.

Sign-off's slack, electrical and clocks groups on ecobf (``signoff run ... -D variant=ecobf
--only slack,electrical`` and ``--only clocks``, own output folders):

::

   PASS  electrical   13 of 13
   FAIL  slack        setup +6.17 ps; hold -8.6 ps at FF (2 endpoints) and -1.9 ps at TT (1),
                      row[131] to row[128] SI, in both modes
   FAIL  clocks       clock slew 104.93 ps at TT (60), 62 flops on five gated leaves of
                      u_drain.g_buffer[1]; port skew u_fill.last_taken 75.5 ps at FF and 62.8 ps
                      at TT from the port registers' mean (62.5)

The resizer's SPEF read 94.9 to 102.5 ps at SS on those flops' clock pins (a session reading the
ecobf database, not kept), so the ECO's 60 ps at SS had no margin on sign-off's 60 at TT. The
leaf of ``u_drain.g_buffer[1].u_buffer.g_entry[0]`` is driven from (337.8, 138.4) um, 23 to 47 um
east of its 16 flops. ``u_fill.last_taken`` sits alone on the port leaf ``clk_reg_portn_12``,
behind seven delay buffers, which the first pass's balance had cut by one at SS; the chain gains
more from SS to FF than the wires of the other leaves.

Third routing ECO (ecoc)
------------------------

``make top-eco-third`` at commit 4ad6d8a (the ecor and ecob stamps held with ``-o``) on the
ecobf variant: clock pins read against 55 ps at SS and mended before the setup and hold repairs,
without the port-leaf balance.

::

   ECO route before: worst slack max -7.4, min -8.6; no data pin over its slew limit
   8 leaf nets with 2 to 14 pins over 55 ps at SS (worst 107.3 ps, the g_entry[0] leaf of
     u_drain.g_buffer[1]) get one BUFx12 each at those pins (clk_group0 to clk_group7)
   u_fill.last_taken/CLK gets one BUFx4 ahead of it (clk_delay0)
   repair_timing -setup: 5 endpoints, 1 buffer, worst -7.41 ps left in the flow's reading
   repair_timing -hold: 10 endpoints (worst -5.68 ps), 5 hold buffers
   19 instances added, 19 added or changed, 38 nets to route again

The router's first session ended clean in 24 min 56 s (419, 109, 104, 1, 1 and 0 violations).
The final report reads -7.62 ps of setup (TNS -13.69 ps, 2 endpoints, fill_valid to
u_fill.restart_lost), -6.95 ps of hold at FF (8 endpoints) and no slew violation.

Sign-off's slack, clocks and electrical groups on ecoc (``--only slack,clocks,electrical``):

::

   PASS  electrical   13 of 13
   PASS  clocks       16 of 16: clock slew 54.0 ps at TT (60), port skew 60.6 ps (62.5)
   FAIL  slack        setup +4.66 ps at SS; hold -6.1 ps at FF on 3 endpoints, scan hops in
                      u_drain.g_buffer[1] (g_entry[2].row[128] to row[117] SI the worst), in
                      both modes; +2.9 ps at TT, +6.2 ps at SS

The hold repair saw the new clock nets on the resizer's estimate; routed, they moved those hops
by up to 11 ps.

Hold pass (ecod), the top's final layout
----------------------------------------

``make top-eco-hold`` at commit 5a364e9 (the ecor, ecob and ecoc stamps held with ``-o``) on the
ecoc variant: hold alone on the extracted wires (29 endpoints at the ECO's 5 ps margin, worst
-9.22 ps with the tiles' arcs 0.89 early; 19 instances added, 38 nets routed again). The router's
first session ended clean in 29 min 23 s beside a sign-off run (267, 125, 123, 17, 1 and 0
violations). The flow's final report reads -7.50 ps of setup (TNS -13.47 ps, the two
``fill_valid`` to ``u_fill.restart_lost`` endpoints), -5.45 ps of hold at FF on 5 endpoints
(worst ``u_drain.g_column[0].u_merge.prefer_b`` to ``u_drain.g_buffer[4].u_buffer.credit``) and
no slew, load or fanout violation. Sign-off reads those paths differently (below); the flow's
report uses the flow's constraints and the tiles' fast view.

Sign-off and own checks of the top (ecod)
-----------------------------------------

``make signoff-run-top SIGNOFF_VARIANT=ecod SIGNOFF_RUN_ARGS=--record SIGNOFF_CORES=11`` at commit
5a364e9, with the tile's sign-off output of this run, in 46 min beside the own checks:

::

   PASS  slack        30 of 30     setup +4.72 ps (func SS), hold +2.09 ps (FF, both modes)
   PASS  clocks       16 of 16     port skew 60.6 ps (62.5), clock slew 54.0 ps (60)
   PASS  drc          3 of 3       0 on 384 of the die's 1,917 windows, 2,778 s
   PASS  ir           2 of 2       1.432% (10.0 mV at u_tile4) and 1.328% (9.29 mV at u_tile7)
   PASS  mutants      2 of 2       93.3% (28 of 30, survivors 5 and 22, mutant 20 set aside)
                                   and 100% (20 of 20)
   PASS  coverage     3 of 3       lines 100% of 1,026, branches 99.57% of 468
   PASS  bench 16 of 16, gatesim 24 of 24, lvs, equiv, power (487.0 mW), and the rest
   SIGNOFF PASS falun_mxu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The figures went to ``runs/signoff.csv``. ``make -k checks CHECK_STAGE=6_final
CHECK_TOP_RESULTS=.../ecod CHECK_CPUS=11-14``:

::

   check-xcheck          XCHECK PASS (1,152 samples)
   check-vt              tile 447 LVT of 65,168 (0.7%); cluster logic 42,232 RVT, 623 LVT (1.5%);
                         all levels 4,199 LVT (0.7%); 0 SLVT; PASS
   check-floorplan-top   tile 166.860 x 112.050 um, die 707.440 x 261.100 um, channels 9.972 um; PASS
   check-scan            8 tile chains, 68 chains at the top, 0 of 256 bits wrong; PASS
   check-flat-timing     func SS setup +4.7, hold +6.1; func FF hold +2.1; shift SS hold +6.1, FF +2.1;
                         no boundary pin over its slew (worst 246.8 ps of 320) or load; PASS
   check-view-flat       FAIL: setup SS 7.7 ps (u_tile1/drain_data[39]), hold SS 36.0 ps and FF 17.6 ps
                         (u_tile6/err_uncorrectable) over flat, against 5
   check-skew-tile       PASS
   check-skew-top        FAIL: clk ports 23.6 ps (PASS), pclk ports 62.9 ps, tile-facing spine
                         registers 31.1 to 91.5 ps from their means, against 30

``make pin-map`` on the ecod variant wrote ``doc/pin_map.rst`` (35 rows, 8 tiles).
