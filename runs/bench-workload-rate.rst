Workload rate: fill path, drain credits and the fill width
==========================================================

The first full bench (commit 73b4f76, ``make sim``, Verilator, seed 1)
passed ten of eleven runs. The workload run failed on rate::

   FIGURE macs_per_cycle 250.44
   FIGURE tile_macs_per_cycle 29.82
   FIGURE output_tile_macs_per_cycle 170.02
   ERROR [workload] cluster rate 250.44 MACs a cycle over adding passes, 256 required

A probe in every tile (scratch, not committed) classified each cycle in
which a tile did not issue. Three causes were found:

- An activation refill for the bank being read waited at the head of the
  tile's buffer for the whole pass, because a single-port bank that is
  read cannot be written. The four-pass lead of the tiles was lost there.
- Each tile's descriptor queue ran dry, since the next descriptor arrived
  behind 128 refill words, costing two cycles a pass.
- A first pass that follows a drain issued one vector in three cycles,
  because two drain credits over a six-cycle loop allow one row in three.

Commit 7df59da gave each tile five drain credits with a five-cycle loop,
let rows drain in free read slots and hold issue slots only after a row
has waited 127 cycles, registered the fill tree and its credit returns at
each tile column, and dropped no-op descriptor words at the root::

   FIGURE macs_per_cycle 253.21
   FIGURE tile_macs_per_cycle 31.39
   FIGURE output_tile_macs_per_cycle 241.55

The remaining miss is structural. The tree carried one 64-bit word a
cycle, and a 128-vector pass with no activation reuse needs 128 activation
words and at least one descriptor word, so the ceiling for this stream is
256 x 128 / 129 = 254 MACs a cycle. The design review had counted the
activation words alone. We widened the fill path: beats travel whole to
the tiles, and a tile writes the two activation words of a beat through a
two-word stage while it takes descriptor and weight beats in parallel.
