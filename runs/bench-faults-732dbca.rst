Six design faults at the cluster's ports: tests and RTL fixes (commit 732dbca)
==============================================================================

Six cases run at the cluster's ports on the RTL of commit 07733b2 broke a
rule of the interface or the requirements. The bench got one scenario for
each, written from the interface and the cases' inputs, and each failed on
that RTL. The RTL was then mended at each cause. Figures below are from
``make sim`` (bench built at -O0) and ``signoff run signoff/falun_mxu.toml
--only lock,design,bench`` at commit 5526e87, which has the same RTL and
bench as 732dbca.

Causes and fixes
----------------

- Restart beat held in the fill path (``restart_before_clear``). A restart
  beat taken before ``FAULT_CLEAR`` could wait in the port's skid buffer
  for a tile without credit and reach the faulted tile after its clear, and
  the tile took it as its restart beat. The fill root now keeps its own
  copy of each tile's uncorrectable level, registered from the spine stage
  that ``STATUS`` is registered from, and a restart beat that waits there
  in any cycle in which a tile is seen faulted loses that tile. A restart
  beat that loses every tile is dropped without a credit. 26 registers at
  the cluster.
- Lowered replay limit (``replay_limit_lowered``). The limit was compared
  for equality, so a count past a lowered limit ran on until the 4-bit count
  wrapped. The comparison is now ``>=``, and the count stops at the limit.
- Once weight flip lost to a weight load (``inject_weight_idle``). The flip
  was spent one cycle after the setting, and the next pass's weight load
  overwrote it. It now stays armed until a vector meets it at its PE, and
  a weight loaded into that PE meanwhile is flipped too. ``weight_window``
  in the review run checked the old behaviour and was rewritten to follow
  each flip to the first vector that meets it.
- LATENCY after an older pass's replay (``latency_older_replay``). The
  replay of an older pass's first vector took the tracking back from the
  latest pass. Only a pass behind the tracked one, by its distance from the
  queue's head, now takes it.
- A lost cycle at each pass switch with a new weight set each pass
  (``rate_new_weights``). A weight beat waited behind the activation beats
  in the tile's buffer, holding a credit, and a broadcast waits for a credit
  of every tile, so the refill lost its lead, and a descriptor behind a
  weight beat left a cycle late. A weight beat that arrives while the buffer
  holds activation beats only now goes from the tile's input register
  straight into a free weight stage and returns its credit at once. Four
  registers a tile.
- Output tiles on alternating row ranges without reuse
  (``rate_output_tiles``). Each tile held its drain slots in its own cycles,
  and a tile that held alone fell a cycle behind the broadcast refill and
  held up every other tile's next descriptor. Held slots now fall in the one
  cycle of every eight that a 3-bit count from reset marks in every tile
  alike. Three registers a tile.

Figures
-------

::

   scenario                      07733b2                      732dbca
   restart_before_clear          rows 100-107 drained (FAIL)  only rows 110-117 (pass)
   replay_limit_lowered          18, 21, 22 replays (FAIL)    at most 12, 8, 6 (pass)
   inject_weight_idle            0 replays on 3 tiles (FAIL)  1 each (pass)
   latency_older_replay          LATENCY 18 (FAIL)            39 (pass)
   rate_new_weights, spread      254.01 (FAIL)                256.00 (pass)
   rate_new_weights, early       254.02 (FAIL)                256.00 (pass)
   rate_output_tiles             223.30, floor 226.70 (FAIL)  234.56 (pass)
   drain_rate, P = 8 alternate   234.79                       238.42
   drain_rate, P = 4 alternate   128.00                       128.00
   stagger, stagger_noreuse      256.00                       256.00
   rate_weight_placement         252.06, 252.06, 229.11       252.06, 252.06, 229.13 (FAIL)

``make sim`` at 732dbca: every run passes except ``rate_weight_placement``
(148 s of runs, 6 min 45 s with the build). Sign-off's design and bench
checks pass on the same RTL at 5526e87 (16 of 16 bench items).

What is open
------------

- ``rate_weight_placement`` stays below one vector a cycle when the weight
  beats are bunched behind the first or last refill beats or sent in one
  burst ahead of the refill (pending row ``bench-weight-placement``).
- The bench cannot see when a new ``CONFIG`` value reaches a tile, so the
  replay-limit scenario checks the limit that the tile started with, which
  is looser than the first failure at the limit in force. The sequencer's
  own probe gave 7, 6 and 6 replays for the three inputs.
- The weight_window rewrite was seen failing on the old flip behaviour only
  at its first try; no RTL edit that loses late flips alone was tried.
- No test writes a new once setting while an earlier weight flip is still
  armed.
- The held drain slots rely on every tile leaving reset in the same cycle,
  as the RTL has it now.
- None of these changes had been laid out when this record was written; the
  rebuild of both levels follows in its own runs.
