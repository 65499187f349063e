Run handoff-62c1239: the tile's hand-off and the self-test
==========================================================

``make handoff`` at commit 62c1239 (with another change to
``flow/falun_mxu/eco_route.tcl`` in the tree), on cores 0 to 3, with
``HANDOFF_DIR=/var/cache/falun-mxu/handoff-dev``, ``HANDOFF_TOP_VARIANT=eco``
and ``HANDOFF_SIGNOFF`` on a folder of our own that holds only the tile's
sign-off output (run tile-signoff-27a6a56). The tile's part ran whole. The
top's part stopped at its first check, as it must without sign-off output:

::

   handoff: mxu_tile: 32 files listed in .../handoff-dev/mxu_tile/manifest.json, sign-off PASS
   handoff: falun_mxu: no sign-off output for falun_mxu: .../falun_mxu/report.json is missing
   make: *** [mk/handoff.mk:62: handoff-falun_mxu] Error 1

The top's part has not run on a final variant. Only its flow part
(``make handoff-falun_mxu-flow``, 58 s) ran, on the eco variant: netlists,
the abstract with 84 M9 straps a rail as supply pins, and the models at SS
and FF with the 8 tiles timed by their views. Its SPEF, SDC, reports, IR
summary and manifest were not made: they come from ``make handoff`` once the top's final
variant has a sign-off output.

Tile
----

The manifest names the flow database of 16:04:43 and sign-off 1.6d (PASS,
report of 18:38:40). Sign-off's checksums of ``6_final.odb`` and
``6_final.gds`` match the files handed off. From ``reports/timing.txt``:

::

   mode   corner check   slack ps paths  worst path
   func   SS     setup       11.5     5  u_buffer/head_data[0]$_DFFE_PP_ -> u_seq/word_full$_SDFFE_PP0P_
   func   FF     hold         9.1     5  u_weight_stage/low[53]$_DFFE_PP_ -> u_seq/u_weights/u_macro
   shift  SS     setup     5543.5     5  u_seq/faulted$_SDFFE_PN0P_ -> err_uncorrectable

From ``reports/ir.txt`` (the func workload at TT, 700 mV, with sign-off's
SRAM loads of 5.0 mW for each fakeram and 7.0 mW for each fakeregfile, 29.0
mW on the tile's five macros):

::

   rail   drop mV  % supply     pins  worst pin
   VDD      2.468     0.353   142950  u_seq/u_weights/u_macro VDD on M1 at (87.3620, 99.8880)
   VSS      2.473     0.353   142950  u_seq/u_weights/u_macro VSS on M1 at (87.3620, 99.5040)

From ``reports/vt.txt``, on the simulation netlist (which equals the flow's
``6_final.v`` byte for byte):

::

   RVT         63636   99.3%
   LVT           461    0.7%
   SLVT            0    0.0%

Self-test
---------

``make handoff-selftest`` first checks the tile's sources as they are, then
runs ``make handoff`` on three bad inputs built from links to the real files.
Each run stopped with the expected message, and the self-test passed (2 s):

=================  ==================================  =========================================
case               bad input                           first message
=================  ==================================  =========================================
touched_database   fresh copy of the tile's database   6_final.gds ... is older than its database
missing_spef       sign-off folder without SS.spef     parasitics/SS.spef is missing
empty_view         empty ``mxu_tile_fast.lib``         mxu_tile_fast.lib is empty
=================  ==================================  =========================================

Before the commit, the same commands were run by hand on two more inputs. A
database copied with its date kept made ``make handoff`` stop only on the
top's missing sign-off output, so the self-test's message check would fail
as it should. A tile database of another stage, older than every view, was
rejected because sign-off's checksum of ``6_final.odb`` differs.

Open
----

- Nothing of the ecof variant or of the top's sign-off has been read, so the
  top's sign-off checks (checksums, reports against figures, IR against
  ``ir_drop_mv``) have run only on the tile.
- The cluster's models have scalar setup and hold arcs at 45 ps of input
  transition and no share of the chip's derates, and they are timed on the
  flow's SPEF, not sign-off's.
- The abstracts were read back in OpenROAD only, and the LVS netlist has not
  been through LVS.
- The SDC files are in ns, so they must be read after
  ``set_cmd_units -time ns -capacitance fF``. This was tried on the tile's
  func SDC at SS, which then read a 1250 ps clock.
