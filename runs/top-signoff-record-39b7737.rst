Top sign-off with its record, on run top-route-39b7737
======================================================

``signoff run signoff/falun_mxu.toml -j 7 --record`` on cores 0 to 6, from
07:14 to 09:30 UTC, at commit ef1951f (the flow of commit 39b7737, the
routed top of run top-route-39b7737 and the tile's views of run
tile-route-98cde06). It is the whole run that run top-signoff-39b7737
lacked for the record check: its 22 figures are the top's rows of
``runs/signoff.csv``. Its first start was stopped after five minutes,
when the tile's views were being written again beside it (its timing
checks found no view); the run below started again on the views as
they were.

The verdict and the open items, from the run's console::

   SIGNOFF OPEN falun_mxu (not signed off): 26 passed; open: slack, clocks,
         electrical; not applicable: frozen, antenna, rebuilt, faults, record
   OPEN  electrical   7 of 13 items passed (89 slew pins at SS, 72 at TT and FF,
                      worst place8043/A 852 ps)
   OPEN  slack        25 of 30 items passed (setup -175.51 ps at SS,
                      hold -16.19 ps at TT and -28.07 ps at FF on 2,644 endpoints)
   OPEN  clocks       11 of 16 items passed (port skew 97.6, 97.9 and 111.5 ps,
                      clock slew 455.61 ps at TT on 1,221 of 7,990 pins)
   PASS  mutants      2 of 2 items passed, 4378 s (survivors 5, 22 and 94)
   PASS  drc          3 of 3 items passed, 7642 s (384 of 1,917 windows)
   N/A   record       22 figures were written to runs/signoff.csv, not compared

Every failing item is a row of ``signoff/pending`` with the same figure as
in run top-signoff-39b7737, so the verdict is OPEN rather than FAIL. The
other 26 checks pass, among them structure, crossings, grid, equiv, bench
(16 of 16), parasitics, corners, rtl, coverage, macros, exceptions,
constrained, sdc, power, lvs, gatesim, routing, ir, mutants, drc and
levels.

The figures recorded (from the console's ``figures:`` line)::

   setup_slack_ns -0.17551     hold_slack_ns -0.028068    period_ns 1.25
   timed_endpoints 35165       exceptions 18              excepted_endpoints 3012
   synth_cells 28303           cell_area_um2 5817         wire_length_um 5.0333e+05
   die_area_um2 1.8388e+05     core_area_um2 1.8282e+05   power_mw 467.17
   bench_cycles 10379          bench_macs_per_cycle 256   bench_latency_cycles 18

A later layout that moves these by more than 2% (a slack by 2% of the
period) fails the record check until a whole run with ``--record`` is made
on it.
