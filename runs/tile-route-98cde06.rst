Tile at the frozen RTL (commit 98cde06), with SRAM clock buffers
================================================================

``make tile-final`` from synthesis in an empty build folder, on the RTL of
the freeze (commit 98cde06, unchanged since), eight threads on cores 0 to
7. The flow differs from run tile-route-1d0b1cd in the clock tree only:

- Each of the seven SRAM clock pins gets a BUFx12 of its own, placed 2 um
  outside the macro beside the pin and driven from the net above the leaf
  buffer of the nearest flop that shares its clock (``cts_post.tcl``). In
  run tile-route-1d0b1cd they hung on that leaf net, and the wire out to the
  macro's edge slowed the leaf's other clock pins to 96 ps at SS; sign-off
  read 75.1 ps at TT on 23 clock pins against 60 (run tile-signoff-1d0b1cd).
- ``clock_slew.tcl`` sizes up, one step of its family a round, the driver
  of any clock pin over 85 ps at SS, after the tree and again at global
  route. The kit's ICGx1 has 1.61 times the TT slew at SS, so 85 ps at SS
  stands for about 53 ps at TT.

The tool's lines::

   4_1_cts    u_seq/u_weights/u_macro/clk on clkbuf_sram_u_seq_u_weights_u_macro_clk, ...   (7 such lines)
              clock slew: every clock pin at or under 85 ps at the slow corner after 0 rounds
              final ... WNS 0.387 ... u_seq/word_full
              hold padding: 3315 buffers, 0 endpoints still within the margin
   5_1_grt    clock slew: every clock pin at or under 85 ps at the slow corner after 0 rounds
              M2 48.89%, M3 37.05%, M4 15.65%, M5 4.46%, overflow 0; 377.0 mm
              hold padding: 187 buffers
              slow setup worst slack -3.5 ps, slow hold +28.8 ps, fast hold +20.0 ps
   5_2_route  violations after each pass: 18,857, 2,376, 1,687, 66, 4, 4, 0 (1 h 22 min)
   6_final    slow setup worst slack 4.4 ps, slow hold 27.6 ps
              fast setup worst slack 328.5 ps, fast hold worst slack 7.3 ps
              Design area 10559 um^2 59% utilization.

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
   * - detailed placement, ideal clocks
     - -36.1
     - -62.2
     - not read
   * - after the tree's repair
     - +0.4
     - 0
     - padded to 20
   * - global route, after repair
     - -3.5
     - not read
     - +20.0 at FF
   * - routed and extracted
     - +4.4
     - 0
     - +7.3 at FF

The views for the top were written from this database, one corner a
session (``make tile-views``): register clock arrivals 320.7 to 387.5 ps
at SS, and the model's clock tree path 314.9 (min) to 398.6 ps (max). The
abstract is the same file as the one written from the tile's global
placement. The routed picture is ``runs/mxu_tile_route.png``.
