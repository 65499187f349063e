Run top-route-365d3ee: the top on the mended RTL, from synthesis
=================================================================

The top was built again in the clone of run rebuild-49b7cc0 (its build cache
survived), pulled to each commit named below, on the committed thread counts
(8, and 14 for the detailed route). The tile is that run's eco variant, and
its views were written again from it first (``make tile-views
TILE_VIEW_ODB=.../eco/6_final.odb``, each corner in a session of its own).

Why the top missed at its clock tree
------------------------------------

After the tree of run rebuild-49b7cc0 the worst paths came from the fabric
inputs. Read with ``report_checks -format full_clock_expanded`` on its
``4_cts.odb``, the input delay counts from the reference register that
sign-off's ``at_mean_arrival`` picks (``u_drain.u_skid.out_data[104]``, 948.6
ps late at SS with the 5% derate) and the capture register on the same leaf
is 811.6 ps early: with no reconvergence credit between a reference pin and a
capture clock, an input pays the derate on the whole insertion delay, about
90 ps. The 137 ps gap of the closing note of the last session is that
derate, not a balance error; without it both sit at about 880 ps.

The violating endpoints after the tree, grouped (placement estimate, SS):

::

   endpoints  worst     from -> to
      142    -91.0 ps   fill_valid -> u_fill.u_skid.out_data[*]
      103    -64.9 ps   drain_ready -> u_drain.u_skid.out_data[*]
       11    -63.9 ps   u_clk_regs.inject[*] -> u_tile*/cfg_inject_*
        8    -53.5 ps   u_cdc.replay_limit[*] -> u_tile*/cfg_replay_limit[*]
        8    -36.0 ps   u_drain.g_half[*].u_node.out_valid -> drain buffer clock gates
        3    -32.3 ps   u_fill.g_column[*].data[*] -> u_tile*/fill_data[*]
       16    -30.5 ps   fill_valid -> u_fill.last_taken, u_fill.restart_lost[*]

Changes, one run each
---------------------

Each row is a run of ``make top-cts`` (from synthesis for the first, from
global placement for the second, from the tree for the rest) at the commit
named, read after the tree stage's repair on the placement estimate.

::

   commit    change                                         setup after repair   hold     port registers from mean
   82b9b44   fill head loads whenever it advances empty;    -101.7 ps (87)       met      not read
             fill tree copies kept apart in synthesis
   a000cc1   north port registers fixed beside their pins   -2.5 ps (1)          -5.7     122.5 ps
             for global placement
   deb9910   port and tile-facing leaves bounded by extent  -12.8 ps (5)         -148.2   not read
   3af1edc   the other leaves bounded by extent too         -12.8 ps (4)         -56.7    not read
   b42a48b   north strip's registers on a trunk of their    +1.59 ps             met      77.3 ps
             own from the root
   365d3ee   every leaf to the latest arrival; the north    +1.48 ps             met      19.6 ps
             chain judged by its latest leaf

- 82b9b44. ``fill_valid`` gated the load of the fill head's 148 registers. The
  head now follows the port whenever it advances with nothing taken
  (``mxu_skid`` parameter ``LOAD_IDLE``), and everything downstream reads it
  only with its valid bit. The half and column registers of the fill tree
  carry ``keep`` (design review row 29). The fill paths left the list; the
  drain port's went to -119.4 ps: its 139 output registers lay over 75 x 126
  um, from the north strip down the channel east of ``u_tile2`` to the spine.
- a000cc1. ``flow/falun_mxu/port_registers.tcl`` fixes the 460 registers of
  the 292 north ports in the strip's top four rows, at the mean of their data
  pins, before global placement, and releases them after it. Setup came to
  -2.5 ps on one endpoint, but one port leaf of 32 held fault and fill skid
  registers 100 um apart, and its clusters came 185 ps apart.
- deb9910 and 3af1edc. Leaves and clusters are also halved by extent. The
  strip's leaves, hung from the spine's taps, were reached by 130 um of wire up
  a channel and read about 0.7 as much at FF as at SS, against about 0.6 for
  the spine's, so the two-corner balance left the leaves 838.6 to 955.7 ps and
  then 842.0 to 970.6 ps apart at SS, and hold repair stopped at -148.2 and
  -56.7 ps on scan inputs.
- b42a48b. The strip's 807 registers hang from a buffer beside the root,
  which stands in the strip, behind a delay chain. Judged by its earliest
  leaf, the chain put the strip's latest leaves 100 ps past the rest.
- 365d3ee. The chain is judged by the strip's latest leaf (11 buffers), and
  every leaf, port and tile-facing ones included, is brought to the latest
  arrival at each corner (785.2 ps at SS, 503.0 ps at FF).

The tree of 365d3ee
-------------------

``make check-skew-top CHECK_STAGE=4_cts`` (own check, slow corner, placement
estimate; the tile's figures in it are from the tile's own tree stage):

::

   falun_mxu ports clk: 478 registers, mean 945.0 ps, 930.8 to 964.6 ps, 19.6 ps from the mean (limit 30.0)
   u_tile0 spine clk: 860 registers, 22.0 ps from the mean
   u_tile1 spine clk: 860 registers, 52.3 ps from the mean
   u_tile2 spine clk: 860 registers, 31.9 ps from the mean
   u_tile3 spine clk: 860 registers, 42.9 ps from the mean
   u_tile4 spine clk: 860 registers, 22.7 ps from the mean
   u_tile5 spine clk: 860 registers, 19.3 ps from the mean
   u_tile6 spine clk: 860 registers, 34.5 ps from the mean
   u_tile7 spine clk: 860 registers, 42.4 ps from the mean

On run rebuild-49b7cc0 the same check read 20.3 ps for the port registers and
52.0 to 75.7 ps for the tile-facing ones, whose extremes were the merged fill
column registers. Five tiles' sets still miss the project's 30 ps. The
latest of them are drain buffer output registers (``u_drain.g_buffer[1]
.u_buffer.out_data[129]`` at 1010.1 ps).

Global and detailed route
-------------------------

``make top-route`` on the tree of 365d3ee:

::

   global route            no overflow (total usage 11.64%), 640,878 um of wire
   repair after it         setup +0.21 ps, hold met (+10.03 ps with its 10 ps margin), placement estimate
                           replaced by the global route's
   detailed route          0 violations after the 8th pass (25,257 after the first), 66 min 50 s on 14 threads
   final report (6_final)  setup -67.50 ps (TNS -2,408.7 ps) at SS, worst u_clk_regs.inject[8] -> u_tile7;
                           hold -42.45 ps at FF, worst u_fill.u_skid.out_data[50] -> u_fill.root_data[50]

Routed, the strip's fill head registers reach the spine's fill root early at
FF: the hold miss is from the north strip's registers to the spine's.

ECO passes
----------

::

   eco (threshold voltage only)   322 cells RVT to LVT; setup -67.5 to -31.1 ps, 10 failing paths with no RVT cell
                                  left (worst fill_valid -> u_fill.restart_lost[1], captured 163 ps before the
                                  reference register at SS with the derate); hold -38.0 ps unchanged
   ecor (routing ECO)             port-leaf balance on the extracted wires first (TOP_ECOR_BALANCE, commit 30e523a):
                                  478 port registers 889.4 to 978.5 ps, 66.2 ps from their mean before it; 2 delay
                                  buffers added and 8 cut out (step 35.9 ps); 21 slew buffers in 19 nets, hold
                                  repair from -35.9 ps on 2,408 endpoints, 5 data pins and 3 clock pins split;
                                  981 instances added or changed. The router stopped on a pin without access
                                  (u_drain.g_buffer[1].u_buffer.g_entry[2].row[103]/SE), as in every earlier routing
                                  ECO, and all 39,730 signal nets were routed again (28,551 violations after the
                                  first pass). The route stopped improving at its 7th pass (515 violations) and
                                  ended after 64 passes with 513, in 112 min 39 s on 8 threads; the ECO's proof
                                  stopped the pass (FLW-0983), so there is no ecor variant.

The 513 violations (``6_ecor_drc.rpt``): shorts 264, end-of-line keep-outs
150, spacing 59, end-of-line 27, cut spacing 13, mostly on M2 and M4. 211 lie
in one 20 um square of the spine west of the middle (x = 140 to 160 um, y = 120
to 140 um) and about 100 more around it, and 94 in the north strip at x = 200
to 240 um, beside the fill port's registers. The hold repair's buffers (from
-35.9 ps on 2,408 endpoints) went in there, on a layout whose base route had
none. Not yet traced further; the next attempt has to find that square's cell
density and pin count before it is routed again.

Own checks on the routed base variant
-------------------------------------

``make check-scan-top check-floorplan-top CHECK_STAGE=6_final`` (base variant,
the tile's eco variant):

::

   scan_out[0..2]  2831 flops each on clk; scan_out[3] 83 on pclk
   SCAN PASS: 68 chains
   die 707.440 x 261.100 um, every channel 9.972 um, spine 24.000 um
   cells 6780 um2 over 34077 um2 free: 19.9%; north strip 13.9%; limit 45.0%
   top floorplan check: PASS

Views against flat timing
-------------------------

``make check-view-flat CHECK_STAGE=6_final`` on the routed base variant (the
tile's eco variant, whose output buffers stand at their pins), worst view
minus flat slack per class, ps (positive: the view is optimistic):

::

   class           setup SS   hold SS   hold FF
   fill               -28.3     -10.5      -6.5
   cfg                -28.4      -9.3      -6.8
   drain_credit       -29.7     -13.7      -7.3
   rst_n              -29.0     -13.2      -7.8
   drain                7.2      17.1       8.5
   fill_credit          6.1      16.1       7.9
   stat                 7.1      15.0       7.5
   err                  6.0      25.8      12.4
   scan_out         untimed      22.6      10.5
   view_flat: FAIL (limit 5 ps)

Out of the tiles the setup gap fell from 26.2 ps (ecobf variant of run
top-eco-balance-2583fe0) to 7.2 ps with the tile's output buffers at their
pins. The hold gap (25.8 ps at SS) is the view's single late delay table.

Port-register skew, routed
--------------------------

``make check-skew-top CHECK_STAGE=6_final`` on the routed base variant
(extracted parasitics, SS), before the routing ECO's port balance:

::

   mxu_tile ports clk: 311 registers, 20.0 ps from the mean (limit 30.0)   (the tile's eco variant)
   falun_mxu ports pclk: 68 registers, 9.9 ps from the mean
   falun_mxu ports clk: 478 registers, mean 912.3 ps, 889.4 to 978.5 ps, 66.2 ps from the mean (limit 30.0)
   u_tile0..7 spine clk: 36.0 to 80.5 ps from their means (u_tile1 80.5, u_tile6 57.1, u_tile5 53.7)

The port registers moved from 19.6 ps on the tree's estimate to 66.2 ps
routed; the latest are two port leaves of 8 registers at the spine
(``clk_reg_port2_0`` and ``clk_reg_port2_1``, 968.9 and 978.4 ps), which the
routing ECO's balance cuts back by two buffers each.
