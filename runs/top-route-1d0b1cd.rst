Top at commit 1d0b1cd on the first routed tile's views
======================================================

``make top-final`` was run from synthesis on the cluster RTL of commit
1d0b1cd (the per-tile ``fault_replay`` outputs and restart beats through
the fill tree) with the flow of commit 7150627, on six threads (cores 8 to
13). The tiles came from the views of the first routed tile (run
tile-route-first, RTL 7abe2cf), whose ports are the same as at 1d0b1cd.
Those views carry the routed tree's clock latency (SS 327.9 to 408.9 ps,
FF 176.3 to 232.1 ps).

Global routing first met overflow and removed it in its extra iterations.
Hold repair at global route took 1,292 s and stopped just inside the
margin, and the report afterwards met both checks::

   [INFO GRT-0101] Running extra iterations to remove overflow.
   Total          8158329        777098            9.53%             0 /  0 /  0
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   worst slack max 1.39
   report_checks -path_delay min ... 0.20   slack (MET)
   clk period_min = 1248.61 fmax = 800.89
   place7145/Y  320.00  323.71  -3.71 (VIOLATED)

The worst hold path runs from ``u_tile5/drain_data[86]`` into the drain
buffer of tile 5. Two nets break the 320 ps slew limit by 2 to 4 ps.

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
   * - global route
     - +1.39
     - 0
     - +0.20
     - 0

Detailed routing on six threads is slow at the top. Its first pass ended
with 20,099 violations after about 75 minutes, the second with 3,590 after
about 2 hours 20 minutes, and the third stood at 2,958 at 40%. The run was
still going when this record was last updated, so the top has no routed
database, GDS or sign-off run yet. The next top run should use the views of
the routed tile at the frozen RTL, and its violations after the first pass
should be read by layer and region before more threads are spent on it.
