Bench run bench-rates-e217749: the two rate cases of output tiles with a new weight set each pass
================================================================================================

``make sim`` at commit e217749 (Verilator, -O0 build, bench seed 1), on the RTL with the
drain-control mend of commit 7148461. Sixteen runs; every run passes except
``rate_weight_placement``, which holds the listed misses.

Output tiles on alternating row ranges, new weights each pass
-------------------------------------------------------------

Ten output tiles of eight 64-vector passes, every pass broadcast, alternate between rows 0 to 63
and 64 to 127; each pass is refilled ahead of its descriptor and names one of four weight sets,
whose 16 beats go one behind every second refill beat (scenario
``rate_output_tiles_new_weights`` in the rates run). On commit c39d872 it read 209.03 MACs a
cycle over 4,390 cycles against the floor of 226.73.

The drain engine held issue slots for its waiting rows only after a row had waited 127 cycles
without a read. While adding passes issue in every cycle no read slot is free, so every tile
drained nothing for that time in each output tile and the drain port stood idle. Rows now ask
for held slots from the cycle they wait (``rtl/mxu_drain_ctrl.sv``, 8 registers fewer a tile).
A held slot still drains exactly one row and falls in the cycle of every eight that all tiles
share, so a drained row costs at most one issue slot.

Staggered output tiles, new weights each pass
---------------------------------------------

With output tiles staggered one pass apart, the 16 weight beats of a pass one behind every
fourth refill beat (the last right behind the last refill beat) and up to three descriptor beats
in random order, every tile lost one cycle at each pass switch (scenario
``rate_new_weights_stagger``: 254.02 on c39d872). The weight beat behind the last refill beat
and the descriptor beats behind it need more lead than six credits give. A seventh credit and
beat, or a credit spent in the cycle of its return, reached 256.00 in a local stimulus but let
the tiles run apart, so we kept six credits and took the other route that the issue allows:
*Falun-MXU interface* (stream rule for the sustained rate) now says where a pass's weight beats
may stand, and the scenario moved to the listed-miss run. The placement that the rule gives for
tiles in step and staggered, the beats among the middle 32 of the 64 refill beats, has its own
scenario in the rates run (``rate_new_weights_middle``), which passes in both.

Figures
-------

::

   figure                                          c39d872    e217749    requirement
   rate_output_tiles_new_weights                   209.03     233.18     >= 226.73
   rate_output_tiles (weights written once)        234.56     234.20     >= 226.70
   drain_rate_p8_alternate                         238.42     233.74     >= 225.93
   drain_rate_p4_alternate                         128.00     128.00     >= 128.00
   first_behind_last / slow drain                  32.00 / 11.04   32.00 / 11.32
   rate_new_weights_middle, in step / staggered    not run    256.00 / 256.00   256.00
   rate_new_weights_stagger (listed miss)          254.02     254.18     256.00
   first_beats, last_beats, ahead (listed misses)  252.06, 252.06, 229.13   252.06, 252.06, 229.26
   stagger, stagger_noreuse, workload              256.00     256.00     256.00
   latency                                         18         18         <= 22

``drain_rate_p8_alternate`` falls because rows that used to wait for the next output tile's first
pass now pay their held slot at once; it stays above its floor. ``make check-xcheck`` and
``make model-test`` passed on the mended RTL (commit 7148461).

Not settled
-----------

A stimulus that was not kept, of staggered output tiles with shuffled descriptor beats and
weights written once, read 244.79 on c39d872 and 241.42 after the mend (seed 1). The bench's
``stagger_shuffled`` run, written to the same description, reads 256.00 on seeds 1 to 17, so
that stream is not known exactly (pending row bench-stagger-drift).
