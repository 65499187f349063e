make signoff from a clean checkout, with the ECO passes (commit cda7435)
=======================================================================

A fresh clone in ``/work/clean9`` with ``build`` pointing at an empty
folder under ``/var/cache``::

   make signoff SIGNOFF_RUN_ARGS=--record SIGNOFF_CORES=12

from 04:29:22 to 08:44:35 (4 h 15 min), on this machine's 15 cores beside
other work (the top's sign-off of record top-signoff-flat-ce637ad on 7 of
them until 05:46, a drc draw from 06:39 to 07:23).

The clone was made at commit 3d66ece and moved to commit cda7435 at 04:57,
while the tile's detailed route ran. The commits between change the top's
last ECO pass (``flow/falun_mxu/eco.tcl``, ``mk/top.mk``) and the flat
timing scripts (``scripts/flat_*.tcl``), which the run first read at 06:28
and later; no file that the tile's stages read changed. The outputs are
therefore those of a clean run at cda7435, and this is recorded as that.

Stages
------

- Tile: synthesis to GDS and views by 05:33. Its final netlist is the same
  file, to the byte, as the work folder's rebuilt tile (record
  tile-signoff-rebuild).
- Top: synthesis 05:33, placement 05:39, clock tree 05:42, global route
  05:47, detailed route 06:23 (14 threads), final report and GDS 06:28:
  worst slack -74.60 ps, TNS -1.384 ns, as run top-route-ce637ad.
- eco (06:33): 49 failing paths, 251 RVT cells to LVT, as before.
- ecor (07:09): 64 cells added, 127 nets routed again; the detailed router
  ran 29.4 min on 8 threads with 749, 275, ..., 9 and 0 violations; no
  error from the proof. Its log is in the run's own work folder.
- ecof (07:18): flat timing on ecor, worst -41.0 ps, 150 cells listed, 147
  swapped (3 kept by the hold guard); final report +35.25 ps, TNS 0. Its
  netlist, DEF and cell list are byte for byte those of the work folder's
  ecof variant of record top-flat-eco-ce637ad.

Judgement
---------

::

   SIGNOFF PASS mxu_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS falun_mxu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
     setup +25.2 ps at SS, hold +9.6 ps at FF, port skew 47.9 ps, drc 0 on 384 windows
   check-xcheck          XCHECK PASS
   check-vt              PASS
   check-floorplan-top   PASS
   floorplan-check-final PASS
   check-scan            SCAN PASS: 8 chains (tile), SCAN PASS: 68 chains (top)
   check-flat-timing     func SS +8.2 / hold +16.5; func FF hold +0.7; shift SS and FF pass
   check-skew            tile PASS (15.2 ps from the mean);
                         FAIL: falun_mxu ports clk: a register is 39.7 ps from the mean
   coverage              every bench test passes; lines and branches over the bar
   signoff: failed: check-skew

The two ``--record`` runs wrote ``runs/signoff.csv`` in the clone the same
as the committed file. The one failure is the port-register skew at the
top, a row of ``signoff/pending``.
