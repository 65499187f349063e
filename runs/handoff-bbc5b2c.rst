Run handoff-bbc5b2c: the hand-off of both levels of run rebuild-15b99b6
======================================================================

``make handoff HANDOFF_CPUS=0-7 HANDOFF_THREADS=8`` at commit bbc5b2c, on the tile's eco
variant and the top's ecod variant of run ``rebuild-15b99b6``, with both levels' sign-off output
of that run (``build/signoff``, SIGNOFF PASS at each level). Both parts ran whole:

::

   handoff: mxu_tile: 32 files listed in build/handoff/mxu_tile/manifest.json, sign-off PASS
   handoff: 84 straps on M9 as pins of VDD
   handoff: 84 straps on M9 as pins of VSS
   handoff: 8 macros timed by their Liberty at the slow corner
   handoff: build/handoff/falun_mxu/lib/falun_mxu_slow.lib written, area 184712.584 um2
   handoff: 8 macros timed by their Liberty at the fast corner
   handoff: falun_mxu: 31 files listed in build/handoff/falun_mxu/manifest.json, sign-off PASS
   handoff: both levels in build/handoff

Each level's folder holds its GDS, abstract LEF, Liberty at SS and FF, netlists, sign-off's SPEF
and SDC, reports and a manifest. The folders were not read back in another tool here, and
nothing of them is committed.
