Flat timing into the tiles, and the last ECO pass that reads it (run top-route-ce637ad)
=====================================================================================

Where sign-off and flat timing parted
-------------------------------------

On the ecof variant of run ``top-route-ce637ad`` (record
top-eco-route-ce637ad) sign-off's slack check, which times each tile by its
Liberty view, read +20.2 ps at SS, while the project's flat timing
(``make check-flat-timing``: the top's netlist with each tile's own netlist
and SPEF) read -15.2 ps on 8 endpoints, all of them registers inside a tile
fed from the spine::

   flat_timing func slow setup_wns_ps -15.2 setup_tns_ps -77.2 setup_failing 8 hold_wns_ps 16.5 ...

   Startpoint: u_fill.g_column[3].addr[4]$_DFF_P_
   Endpoint: u_tile4/fill_addr_q[4]$_DFF_P_
     1818.1 ^ place11488/Y (BUFx2_ASAP7_75t_R)        last buffer of the top, 48.2 ps slew
     1874.9 ^ u_tile4/input483/Y (BUFx2_ASAP7_75t_R)  the tile's input buffer, 56.8 ps
     1968.8 ^ u_tile4/fill_addr_q[4]$_DFF_P_/D        after three hold pads
     2017.3   clock at the register (u_tile4/clk at 1696.1)
      -15.2   slack (VIOLATED)

The same path in sign-off's report ends at the tile's pin at 1820.0 ps
against a setup arc of -172.5 ps from the tile's clock pin (+20.2 ps). A
session of the tile alone with the views' constraints
(``flow/mxu_tile/views.sdc``, an input delay of 0 on ``fill_addr[4]``,
diagnosis script outside the repository) gives that arc exactly: 125.2 ps
from the pin to D, 33.7 ps of setup, 331.4 ps of clock from the tile's clock
port to the register. Flat, the same three figures read 150.7, 33.7 and
321.2 ps. The 35 ps come from two things that the view leaves out:

- OCV inside the tile. The views are written with no derate (the top's
  derates reach a macro's delay arcs, not its setup and hold arcs), so the
  tile's 331 ps of clock tree does not take the early 0.95 and its data path
  not the late 1.05 at the top: about 22 ps here.
- Input slew. The views are written with an ideal input (no driving cell, as
  'signoff help closing' asks, since a driving cell's delay would go into
  every arc), and their setup and hold arcs are scalar. The top delivered
  48 ps of slew, and the tile's BUFx2 input buffer took 56.8 ps instead of
  35.9: about 21 ps.

The tile's clock buffers ran about 1.5 ps each faster flat (the early
derate), which is part of the first item. Hold into the tiles is not hurt by
either (the slow input and the derated clock help hold there), and flat hold
at FF, +0.7 ps, is on paths out of the tiles, where the top's derates do
reach the view's delay arcs.

Fix
---

The tile's views stay as they are (one corner a session, no driving cell).
A trial of views that would carry both effects, in a session of the tile
alone at SS with the views' constraints (diagnosis script outside the
repository), wrote the timing model three times: as the flow does; with
the tile's 5% derates (and the SRAM derates) set; and with those and an
input transition of 80 ps, the limit that the views put on the top. With
the derates set, ``write_timing_model`` wrote all 346 setup and hold arcs
the same to the digit, so it does not apply them and the views cannot
carry the tile's OCV this way. The input transition moved the setup arcs
(rise and fall) by 19.7 to 26.5 ps (median 25.3) and the hold arcs by 19.8
to 26.4 ps the other way, so one scalar arc a pin cannot hold both bounds either.

Instead the top's last threshold-voltage pass, ``make top-eco-final``, now
reads flat timing first (commit cda7435): ``scripts/flat_eco_cells.tcl``
loads the flat design with ``scripts/flat_load.tcl`` (the loading part of
the flat check, moved out of ``scripts/flat_timing.tcl`` unchanged) on the
ecor variant, in func at SS, and lists every RVT cell of the top (not of a
tile) on a setup path with less than 10 ps; ``flow/falun_mxu/eco.tcl``
(``TOP_ECO_CELLS``) swaps them to LVT under the same 25 ps hold guard before
its own rounds on the views. Setup at FF and in shift had over 250 ps flat,
so only that session is read.

Rerun of ecof on the ecor variant of run top-route-ce637ad
----------------------------------------------------------

In the work folder of run top-route-ce637ad, with ``make -o`` on the ecor
GDS so that the earlier passes were not run again (their scripts' dates had
changed, not their effect on ecor)::

   flat_eco_cells: func slow worst -41.0 ps; 64 endpoints under 10 ps, 16 of them on paths inside a tile alone;
     150 RVT cells of the top listed (75 points on cells without an RVT master)
   ECO flat timing's cells: 150 listed, 147 swapped to LVT
   ECO setup round 1: 0 failing paths, 0 RVT cells on them
   ECO setup: RVT cells swapped to LVT: 147; kept RVT by the hold guard: 3
   ECO: 147 cells changed Vt; no instance added, removed or moved; 40553 routed nets keep their wires

(The 16 tile-only endpoints are paths inside a tile with under 10 ps flat
and none under 0; the tile's own sign-off covers them.) The ECO session
printed ``worst slack max -2924.2`` after the swaps, while its own
``report_checks`` in a diagnosis session on the same state gave +35.2 ps
for the worst clk path and no group under 0; the flow's final report, from
a new extraction, reads worst slack +35.25 ps and TNS 0. That figure of the
ECO session is not understood and is not used.

Flat timing on the new ecof variant, all four sessions, pass::

   flat_timing func slow setup_wns_ps 8.2 setup_tns_ps 0.0 setup_failing 0 hold_wns_ps 16.5 ...
   flat_timing func fast setup_wns_ps 256.3 ... hold_wns_ps 0.7 ...
   flat_timing shift slow setup_wns_ps 5105.0 ... hold_wns_ps 16.5 ...
   flat_timing shift fast setup_wns_ps 5404.9 ... hold_wns_ps 0.7 ...

Sign-off's slack check on the new ecof variant (run
top-signoff-record-flat-ce637ad, record top-signoff-flat-ce637ad): setup
+25.2 ps at SS (was +20.2), hold +16.5 ps at SS and +9.6 ps at FF, as
before.

Found on the way, and open
--------------------------

The flat session at SS also lists three pins of the top over the Liberty
slew limit, which neither the flow's report nor sign-off's electrical check
(the tiles as views) shows: ``wire13326/A`` 380.6 ps against 320, and the B
pins of ``_47125_`` and ``_47131_`` at 346.2 and 343.0 ps. Each is on the net
from a tile's ``stat_latency[5]`` output (``u_tile4``, ``u_tile2``,
``u_tile3``), which the tile drives with a BUFx2 output buffer into about
30 fF of the top's wire. The view's output pins carry no capacitance or
transition limit, so the top's repair had no reason to buffer those nets.
The own flat check judges setup and hold only, and does not fail on this.
