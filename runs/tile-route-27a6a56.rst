Run tile-route-27a6a56: the tile closed for the top's wire at its pins
=====================================================================

Until this run the tile's constraints gave every data input a BUFx2 with no
wire behind it and every output 5 fF, and the views gave the top no limit on
an output. On the top of commit 7143c9a (rebuilt here as run
top-route-7143c9a, figure for figure as run top-route-ce637ad) the tile
pins see this (``make top-tile-boundary``, SS, the views of that commit):

::

   stage                worst input slew                      worst output load
   placement            71.8 ps  u_tile0/cfg_inject_col[0]    31.3 fF  u_tile4/stat_latency[5]
   global route         171.0 ps u_tile1/cfg_inject_bit[3]    32.3 fF  u_tile4/stat_latency[5]
   routed (6_final)     205.7 ps u_tile1/cfg_inject_bit[3]    31.4 fF  u_tile4/stat_latency[5]
   routed, fill inputs   73.8 ps u_tile4/fill_data[54]
   routed, drain outputs                                      23.9 fF  u_tile0/drain_valid

The configuration input over the views' 80 ps is a net that the routing ECO
repairs in the ecor variant. The tile now carries 14 fF of lumped wire on
each input's BUFx2 (at least 80 ps on both edges at SS, the views' input
limit), and closes its outputs for 40 fF, 28% over the worst routed load.
The views carry that 40 fF as ``max_capacitance``, so the top's repair and
sign-off see an output loaded beyond what the tile was closed for. The
derivation is in the plan (tile boundary).

The views are now written at 10, 45 and 80 ps of input slew and merged into
tables, and each setup and hold arc carries its pin's share of the tile's own
derates (``flow/mxu_tile/view_tables.py``). The largest shares were 56.3 ps
at SS, 38.5 ps at TT and 33.8 ps at FF (``test_mode`` and ``scan_en``,
which reach many SRAM enables); ``fill_addr[4]`` got 38.9 ps for setup at SS.

Figures
-------

The run is commit 27a6a56 from synthesis (8 threads, cores 0 to 7), with the
views of commit adcc1f5.

::

                                   tile-route-27a6a56        tile-route-98cde06 (rebuilt at 7143c9a)
   setup at SS, final report       +11.5 ps                  +4.4 ps
   hold at FF, final report        +9.1 ps                   +7.3 ps
   hold at SS                      +37.1 ps                  +27.6 ps
   setup at FF                     +335.7 ps                 +328.5 ps
   slew, capacitance violations    0, 0                      0, 0
   design area                     10,553 um2 (59%)          10,559 um2 (59%)
   cells in the final netlist      64,097 (461 LVT)          64,167 (484 LVT)
   router violations by pass       19,261 2,365 1,742 36     18,857 2,376 1,687 66 4 4 0
                                   5 5 0

The outline is the same, 166.43 x 111.78 um (18,603 um2 against the goal of
18,700). With the goal set to 10,000 um2 on the command line the floorplan
stopped as it should (``tile outline: 166.43 x 111.78 um is 18603 um2, over
the goal of 10000 um2``).
