Whole sign-off run of the tile at commit 7150627
================================================

``signoff run signoff/mxu_tile.toml -j 6`` was run on the routed tile of
run tile-route-1d0b1cd, in a checkout of commit 7150627 (RTL of 1d0b1cd,
the bench and flow of that commit). The run took about 43 minutes. It ended
``SIGNOFF FAIL``::

   SIGNOFF FAIL mxu_tile (not signed off): 19 passed; failed: coverage, mutants, gatesim,
   power, ir, clocks, goals, record; open: bench; not applicable: lock, frozen, antenna,
   rebuilt, levels, faults

Everything about the layout passed except the clock slew at TT: placement,
size, structure, grid, crossings, lvs, equiv, routing, electrical,
parasitics, slack (36 of 36, both modes at SS, TT and FF), corners,
exceptions, constrained, sdc, macros, rtl and drc. ``lock`` was not
applicable only because that checkout had no lock beside it.

Most failures have one cause, the workload run of that commit's bench,
whose window still took in an output-tile boundary (255.30 MACs a cycle).
Coverage, mutants, gatesim, power, ir and the tile's rate goal all stop on
it. The window was corrected in commit 9cdd149, and at that commit the top's
lock, design, bench, coverage and mutants checks pass, so power and IR
remain to be judged on the next layout::

   error run: the workload test=workload fails on the final netlist: BENCH FAIL ...
   error bench_tile_macs_per_cycle: this run measured no figure bench_tile_macs_per_cycle

The clock slew miss is the layout's own::

   fail slew/func/TT: 75.094 ps (at most 60), u_check_acc/line_valid[6]$_SDFF_PN0_/CLK; 23 of 6572 pins over

The flow repairs at SS and FF only, and nothing holds the clock slew at TT.
The 23 pins had not been traced to their driver when this was written.
``record`` needs a run with ``--record`` and its row committed.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - cause
   * - slack
     - pass (36 of 36)
     -
   * - drc, lvs, equiv, routing
     - pass
     -
   * - clocks
     - fail, 75.1 ps against 60 at TT on 23 pins
     - the tree is not held to the TT slew limit
   * - coverage, mutants, gatesim, power, ir, goals
     - error or fail
     - the workload run of that commit's bench (fixed in 9cdd149)
   * - record
     - error
     - no recorded run yet
