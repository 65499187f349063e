Top trials on the placed tile's views: long-wire repair and a fixed configuration block
=======================================================================================

Two trials of the top through global route, run beside the tile's own
rebuild on cores 8 to 14 (eight threads) while the tile was being routed,
on views of the placed tile (``make tile-views`` from the tile's
``3_place.odb`` into ``build/flow/mxu_tile/views-placed``). The placed
views carry no routed clock tree, so their slack does not stand for the
routed top; the trials were judged against each other and by their
repair logs only.

Trial 1: repair with wires up to 120 um (commit 115ee1b)
--------------------------------------------------------

Work folder ``build/flow/falun_mxu-trial``, flow of commit 115ee1b.
The placement's repair ran with ``-max_wire_length 120``::

   3_4 repair_design   554 slew, 72 cap, 283 long wires, 3,758 buffers
                       840 slew, 385 long wires, 2,040 buffers
   3_4 repair_design   Perform buffer insertion and gate resizing, wires up to 120 um...
                       [WARNING RSZ-0065] max wire length less than 178u increases wire delays.
                       242 slew, 314 long wires, 780 buffers
   4_1_cts             leaves 738.5 to 787.0 ps at SS, 455.4 to 480.3 at FF, tile offset -9.1 ps
                       2,129 hold buffers, hold +10.014 ps
   5_1_grt             no overflow, 11.71%, 581 mm, 867 s in the router
                       wires up to 120 um: 82 slew, 344 long wires, 476 buffers
                       setup -92.6 ps before repair (116 endpoints, drain-buffer gate enables), +2.0 after
                       hold -51.4 ps before repair (1,445 endpoints), -3.4 ps after
                       [WARNING RSZ-0064] Unable to repair all hold checks within margin.

The long-wire repair cost no overflow and no setup at global route. It
went into the next top run unchanged.

Trial 2: the injection and clear registers fixed at the spine's centre
-----------------------------------------------------------------------

Work folder ``build/flow/falun_mxu-anchor``, the synthesis and floorplan
of trial 1 copied in. A hook before the placement without pins fixed the
34 injection and clear registers of ``u_clk_regs`` (placed at x 27 to
370 um, most under 100 um, in trial 1) at the centroid of the tiles'
configuration pins, (356.1, 128.8) um, and a hook after the global
placement freed them::

   Configuration registers fixed at the spine's centre: 34, around 356.1 128.8 um

Against trial 1:

- Detailed placement: WNS -5.19 ps (0.00 in trial 1), on the write
  decode from ``u_cdc.access_index[0]`` to ``u_clk_regs.inject_valid[5]``,
  now 300 um long through BUFx2 repeaters.
- Clock tree: hold repair stopped at -21.5 ps on
  ``status_latency[15]`` SI (RSZ-0064), whose clock came 135 ps after its
  launching flop's at FF through a register leaf with 126 ps of slew;
  trial 1 met its 10 ps margin.
- Global route: 12.27% used, setup -245.3 ps before repair on 834
  endpoints (drain-buffer gate enables), -6.8 ps after on 24.

It was worse at every stage read, so it was not taken, and the hooks were
not committed. The run was stopped during its hold repair at global route.
The configuration paths to the far tiles are left to the long-wire repair
of trial 1.
