Top sign-off on run top-route-bc092e6, cut off with its machine
===============================================================

``signoff run signoff/falun_mxu.toml -j 8 --record --out
build/signoff/falun_mxu`` on cores 0 to 7, started at 11:05 UTC on
2026-12-21, at commit 4bb3afb (the routed top of run top-route-bc092e6,
its final views written again after the net renaming, and the tile's views
of run tile-route-98cde06 with the 80 ps input slew limits). The session's
machine was replaced while the drc check was still running. The run's
console log, its ``report.json`` and the whole build folder were lost with
it. What follows is what the console had printed when it was last read,
some minutes before the machine stopped; nothing else of the run is
known.

``runs/signoff.csv`` in the recovered checkout carried rewritten top rows
(setup -0.036135 ns, hold -0.003817 ns, cell area 6,103.74 um2, power
469.447 mW, wire 520,209 um), so the run may have reached its end; its
verdict was never seen, so those rows were not kept.

Read from the console before the stop
-------------------------------------

- Passed: structure, crossings, grid, equiv, macros, bench, rtl,
  coverage, power, constrained, exceptions, sdc, lvs, gatesim, routing,
  ir and mutants (3,415 s).
- electrical open: 111 slew pins at SS, 61 at TT and 48 at FF, the worst
  at the tiles' configuration inputs, as in the flow's final report.
- slack failed: setup in func at SS -36.1 ps (40 of 17,323 endpoints,
  TNS 0.445 ns), which has its pending row; hold in func and in shift at
  SS -3.8 ps on 3 endpoints (``u_drain.g_buffer[3]`` row 88 QN to
  ``u_fill.g_column[3].valid[0]`` SI), which had no pending row; and the
  pending rows for hold at TT and FF in both modes, written for run
  top-signoff-39b7737, were marked 'remove the row', since those items
  now pass.
- clocks failed only on stale pending rows: port skew at SS, TT and FF and
  clock slew in func and shift at TT now pass, so their rows were marked
  'remove the row'.

What it decided
---------------

The repeated trunks of commit bc092e6 close sign-off's clock slew and
port skew, and hold at TT and FF. ``signoff/pending`` is to be rewritten
for the next routed top: nine rows go (port skew at three corners, clock
slew at TT in both modes, hold at TT and FF in both modes) and hold at SS
in both modes comes in. The figures of the next record row come from a
whole run with ``--record`` on the next routed top.
