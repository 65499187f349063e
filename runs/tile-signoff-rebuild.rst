Tile rebuilt on a new machine, and its record row
=================================================

The build folder was lost with the machine of run top-signoff-bc092e6.
``make tile-synth tile-dplace tile-cts tile-route tile-final`` and
``make tile-views TILE_VIEW_ODB=.../6_final.odb`` rebuilt the tile from
an empty build folder at commit f302765 (tile RTL and flow unchanged since
run tile-route-98cde06), eight threads on cores 0 to 7, from 13:02 to
14:39 UTC (1 h 37 min; the detailed route took 45 min, against 1 h 22 min
on the old machine). Every figure read equals that run's::

   3_place    wns max -36.14, tns max -62.22
   4_1_cts    final ... WNS 0.387 ... u_seq/word_full
              hold padding: 3315 buffers, 0 endpoints still within the margin
   5_1_grt    overflow 0, 377,023 um
   5_2_route  violations after pass 0: 18,857, then 2,376, ..., 0
   6_report   worst slack max 4.41; Design area 10559 um^2 59% utilization.

Sign-off
--------

``signoff run signoff/mxu_tile.toml -j 7`` on cores 0 to 6 (14:39 to
15:04) failed on the record alone::

   FAIL  record       22 of 23 items passed, 0 s
           fail bench_cycles: 10379, recorded as 8331 (within 167)
   SIGNOFF FAIL mxu_tile (not signed off): 28 passed; failed: record; ...

The tile's row of ``runs/signoff.csv`` came from run tile-signoff-98cde06,
before the bench gained the workload and drain-rate runs (commit 9cdd149),
which lengthen it to 10,379 cycles. No whole tile run with ``--record``
had been made since, so the tile's SIGNOFF PASS in the README had been
stale since that commit.

``signoff run signoff/mxu_tile.toml -j 7 --record`` (15:05 to 15:29)::

   SIGNOFF PASS mxu_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   PASS  mutants      96.667 % (at least 85), 29 of 30 caught; control 90 %, 18 of 20 caught
   PASS  ir           0.35257 % VDD, 0.35329 % VSS (at most 0.5)
   PASS  clocks       port skew 0.023954 ns at SS (at most 0.0625); slew 35.468 ps at TT (at most 60)
   PASS  coverage     lines 100 % (663 of 663), branches 100 % (300 of 300)

The record changed two figures: bench_cycles from 8,331 to 10,379 and
power_mw from 57.5186 to 58.1994 (the power check simulates the bench's
workload).
