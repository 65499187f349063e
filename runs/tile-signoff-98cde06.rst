Tile sign-off at the frozen RTL: SIGNOFF PASS
==============================================

``signoff run signoff/mxu_tile.toml -j 6 --record`` on the routed tile of
run tile-route-98cde06 (RTL of commit 98cde06, flow of commit 36c937d),
six cores (8 to 13).

The first run failed only in clocks, and only because the pending list
still held the TT clock slew rows of run tile-signoff-1d0b1cd::

   FAIL  clocks   10 of 12 items passed
         fail pending/slew/func/TT: nothing fails under the pending row mxu_tile:clocks:slew/func/TT: remove the row
   SIGNOFF FAIL mxu_tile (not signed off): 27 passed; failed: clocks

With both rows removed from ``signoff/pending``, the whole run was made
again::

   PASS  clocks   10 of 10 items passed
   SIGNOFF PASS mxu_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - item
     - run tile-signoff-1d0b1cd
     - this run
   * - clock slew at TT (limit 60 ps)
     - 75.1 ps, 23 pins over
     - 35.5 ps, none over
   * - port register skew at SS, TT, FF (limit 62.5 ps)
     - passed
     - 24.0, 16.7, 13.8 ps
   * - setup and hold slack (ns)
     - passed
     - +0.0044 and +0.0098
   * - static IR drop VDD, VSS (limit 0.5%)
     - not run
     - 0.421%, 0.427%
   * - power on the workload, TT
     - not run
     - 57.52 mW
   * - coverage, lines and branches
     - not run
     - 100% (663 of 663), 100% (300 of 300)
   * - mutants, all and control
     - not run
     - 26 of 30 (86.7%), 15 of 20 (75%)

Nine mutants survive at this level, each listed by the run: 0, 15, 17 and
25 of the full draw and 90, 95, 97, 99 and 104 of the control draw. They
still need better tests. The drc deck ran on 41 of the die's 204 windows
(the command's draw), and the SRAMs are black boxes with their LEF pins.
The figures are in ``runs/signoff.csv``.
