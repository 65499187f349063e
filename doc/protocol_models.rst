Protocol models
===============

The tile's sequencer owns activation words, weight sets and partial-sum
rows, and hands them between fill, issue, commit, replay, drain and abort.
The accumulator reads a row at stage 15 and writes it back at stage 18, so
three younger vectors can read a row whose newest value has not reached
the macro yet. We checked both with Rumur before writing the RTL of
``mxu_seq`` and ``mxu_check_acc``. The models are
``model/bank_protocol.m`` and ``model/acc_pipeline.m``, and ``make model``
runs them (outside CI).

Bank protocol model
-------------------

The model holds one tile and the software that writes its word stream.
Every state variable of the tile is there: the full flag of each
activation word, the input buffer with its credits, the descriptor queue,
the two array weight banks and their alternation, the vectors between
issue and verdict with their epoch, the replay count, the row table and
the uncorrectable-fault state. A message that arrives in a state that does
not expect it stops the run with an error, for example a last-pass write
to a row that its pass did not mark, a release of a word that is not
full, or a commit that is not the oldest vector.

.. list-table::
   :header-rows: 1

   * - item
     - model
     - design
   * - activation banks x words
     - 2 x 2
     - 2 x 256
   * - weight sets, array weight banks
     - 2, 2
     - 32, 2
   * - partial-sum rows
     - 2
     - 128
   * - pass length
     - 1 or 2
     - 1 to 128
   * - descriptor queue, running passes included
     - 2
     - 4
   * - input buffer
     - 1 word
     - 6 beats (12 words)
   * - vectors between issue and verdict
     - 2
     - about 16
   * - replay limit
     - 1
     - ``CONFIG.replay_limit``

It checks:

- No activation word is written while a queued pass still has an
  uncommitted vector that reads it (data).
- A vector issues only from a full word, and a release frees only a full
  word.
- A weight set is written only when no queued pass names it and no array
  bank holds it, so a replay always reloads the same weights.
- Vectors commit in order, one pass after the other.
- At most two passes own array banks, and a bank is owned exactly while
  its pass is queued.
- A row is drained only after its last-pass write has committed, and
  exactly once, lowest row first.
- After an abort nothing is owned, and fill words are taken and dropped
  until the fault is cleared.
- No state is left without a move (deadlock).

The software may send an activation word, a weight set or a descriptor
(any bank, length, set, ``last`` and ``release``) whenever it holds a
credit and keeps the ordering rule below. Any current-epoch vector may
fail its check at its verdict.

Accumulator pipeline model
--------------------------

The model follows stages 15 to 18 one clock at a time, with the 1R1W
macro, the stage registers, the row table, the epoch, the replay list of
the sequencer and the drain read path. The only bypasses are the three
that the plan needs (below) and there is no stall. Each cycle the model
chooses the input at stage 15 (a bubble, a new vector, a replayed vector
or an old-epoch vector still leaving the array), whether a drain read takes
the free read slot, and the array verdict at stage 16 and the adder verdict
at stage 18. The adder verdict moved from stage 17 to stage 18 in commit
7df59da, and the model follows it, including an adder verdict in the cycle
after a replay has started, which joins that replay. The adder is abstract:
partial sums are kept modulo 3.

.. list-table::
   :header-rows: 1

   * - item
     - model
     - design
   * - partial-sum rows
     - 2
     - 128
   * - partial sums
     - modulo 3, every column sum 1
     - 4 x 32 bits
   * - vectors issued and not committed
     - 4 (every forwarding distance)
     - about 18
   * - old-epoch vectors after a verdict
     - 1
     - about 17

A read and a write of the same row at the same edge return an unknown
value in the model, as the 1R1W macro does. It checks:

- Every committed row equals the sum of the committed vectors for it
  since its first pass.
- The adder never uses an unknown or stale partial sum.
- Vectors commit in issue order, none lost or committed twice, so a
  dropped vector never commits.
- A drain read returns the committed sum and never an unknown value, and
  reads a row only after its last-pass write has committed.
- No deadlock.

Results
-------

Measured with four threads, generated C built with ``cc -O2 -mcx16``.

.. list-table::
   :header-rows: 1

   * - run
     - result
     - states
     - rules fired
     - time
   * - bank protocol
     - no error
     - 16,781,636
     - 59,593,352
     - 94 s
   * - bank protocol, ordering rule broken
     - deadlock, as expected
     - 
     - 
     - under 1 s
   * - bank protocol, row marked at commit
     - write to a row waiting to drain, as expected
     - 
     - 
     - under 1 s
   * - accumulator pipeline
     - no error
     - 663,084
     - 2,991,276
     - 17 s
   * - accumulator, no forwarding
     - stale partial sum, as expected
     - 
     - 
     - under 1 s
   * - accumulator, younger verdict wins
     - vector lost, as expected
     - 
     - 
     - under 1 s
   * - accumulator, drain before the last commit
     - wrong drained row, as expected
     - 
     - 
     - under 1 s

The last five runs switch off one constant of the model with ``sed`` and
must stop with the named error, so each check is seen to fail. ``make
model`` takes about two and a half minutes.

Decisions for the specification
-------------------------------

The models needed the following rules. They are part of the specification
of ``mxu_seq`` and ``mxu_check_acc``.

Software ordering rule. In the word stream of each tile:

1. every activation word that a pass reads is written by a fill word
   ahead of the pass's descriptor, and no descriptor of a pass with
   ``release`` that reads the same word stands between them;
2. an activation word that has been written since reset or the end of
   the tile's last recovery is written again only after the descriptor
   of a pass with ``release`` that reads it;
3. the weight set that a pass names is written ahead of its descriptor.

A weight set may be written again at any point of the stream. Its words
wait until every pass ahead of them that names the set has committed.
With the rule kept, no stream deadlocks. A stream that breaks rule 2
deadlocks: the fill word waits for a release that is behind it in the same
buffer, and with a broadcast it holds up every tile.

Sequencer:

- A row waits to drain from the issue of its last-pass vector, not from
  its commit. Every pass, not only a first pass, holds back a vector whose
  row is waiting to drain.
- A replay clears the marks of the last-pass vectors it drops, and each
  mark is set again when its vector issues again. The mark of a vector
  older than the failing one stays.
- The descriptor queue of four counts the running passes. A descriptor
  leaves the queue when its last vector commits.
- The replay count belongs to one vector. It restarts when that vector
  commits or when another vector fails.
- An abort toggles the epoch, so that vectors still in the array are
  dropped, and restarts the weight-bank alternation at bank 0.
- The tile acts on ``FAULT_CLEAR`` only when no vector of the aborted work
  is left in its pipeline. Fill beats to the tile may continue throughout
  its recovery, and it drops them until its restart beat. After the
  restart beat every activation word and weight set counts as empty and
  must be sent again.

Accumulator:

- The epoch is compared when a vector enters stage 16. An array verdict
  at stage 16 drops the vectors in stages 15 and 16, and an adder verdict
  at stage 18 drops stages 15 to 18. Vectors in stages 17 and 18 that are
  older than the failing vector commit, although their epoch bit is now
  the old one, and their adder verdict still counts.
- When both verdicts fire in one cycle the adder verdict wins, and the
  replay starts at the vector in stage 18.
- The adder operand is, newest first: the result in stage 18; the stage 18
  write seen while the vector was in stage 16; the stage 18 write at the
  vector's own read edge, which also makes the macro return an unknown
  value; the macro's read data. A first-pass vector reads nothing.
- A drain read takes a cycle in which stage 15 holds a bubble or a
  first-pass vector, and only for a row whose last-pass write has
  committed. Rows drain in ascending order.

What the models leave out
-------------------------

- The descriptor queue holds two passes instead of four, so a third pass
  never waits for an array bank. A run with three entries explored
  52 million states without an error before it was stopped at five minutes,
  which is no proof.
- Descriptors start at word 0 and row 0, so a pass reads word 1 and row 1
  only as its second vector.
- One tile only. A broadcast held by another tile, the registered fill
  tree and the drain merge are not modelled, and fill and drain credits
  return at once. The drain port always takes a row.
- Abstract time in the bank model: the feeder's priority over a fill write
  in one cycle, the weight load's priority over a weight fill, the weight
  load time and the clock-gate and reset behaviour are left out.
- No-operation descriptors, reserved fill kinds, weight upsets, fault
  injection and the APB path are left out.
- In the pipeline model column sums are all 1 modulo 3, so a stale operand
  shows as a wrong sum only when one to two adds are missing, and a replay
  restarts only once stages 15 to 18 are empty, which holds in the design
  because a restart takes at least 17 cycles.
- The pipeline model does not model the adder's wrap correction or the
  residue arithmetic. The verdicts are free choices.

Counterexamples as testbench cases
----------------------------------

Each trace below became a case for the top-level testbench. Rows and words
are the model's, and the bench may use any bank, set and row. The bench
sees only the ports of ``falun_mxu``, because sign-off's bench may not reach
inside the design. Each case is judged by the drained rows, the ``REPLAYS``
registers and the pulses on ``fault_replay``, and the last column says how
the bench confirms from the ports that the case reached the cycle
relationship that its trace needs. A case whose relationship is not
reached fails. The bench records the cycle at which each beat was taken,
each row left the drain port and each fault output moved, and
``+perturb=NAME`` spoils the stimulus of one case so that its check is
seen to fail.

.. list-table::
   :header-rows: 1

   * - model trace
     - testbench case
     - timing confirmed at the ports
   * - A pass that adds to row 0 and a last pass on row 0 are both issued.
       The older vector fails, and the mark of the dropped last-pass vector
       blocks its replay (deadlock).
     - Pass A (length 1, adds to row R) followed at once by pass B (length
       1, ``last``, row R). Inject one column-sum error on A's vector. A
       replays, R holds A + B and drains once. Case ``short_01`` of the
       ``short`` run plays this on tiles 1 and 4 and expects one replay on
       each.
     - A and B arrive in one beat, and the tile's replay pulse falls between
       that beat and the only drain of R. That B issues before A's verdict
       is not visible at the ports. A scratch copy of the bench with
       internal probes saw B issue 4 cycles after A and 13 cycles before
       A's array verdict.
   * - A last pass and the following pass on the same row, with the row
       marked at commit. The second write lands on a row waiting to drain.
     - Last pass of length 1 on row R followed at once by another pass on
       R, once a first pass and once an adding pass. The drained value of
       R excludes the second pass, and R drains once more only after a
       later last pass. Case ``short_02`` plays both forms on tiles 2 and
       6 (rows 24, 48, 72 and 96). The drain port is held from before a
       12-row last pass on the rows just below R until 100 cycles after
       the beat, and then takes every row for R at 24 and 48, or is ready
       one cycle in ten for R at 72 and 96.
     - The second pass could write R before the drain reads it only if R
       waited in the tile longer than that pass needs to commit. The ports
       show this when the drain port takes nothing for 60 cycles after the
       beat and at least five rows of the tile leave ahead of R, since
       only five wait in the cluster's buffer. Every beat of ``short_02``
       reaches it, with the 12 filler rows ahead of R. The held drains of
       tile 0 in the ``review`` run pass the same check.
   * - Activation word 0 is written twice with no release between (rule 2
       broken, deadlock).
     - Not run as a case, because the outcome is a hang. The bench's
       stream generator asserts the ordering rule on every stream it
       sends. The stream builder of the testbench and
       ``model/gen_cases.py`` both stop on a stream that breaks rule 1, 2
       or 3 of the interface in any run, and only the passes that the
       directed replay sequences hold for their last words may precede
       those words.
     - Not applicable.
   * - A pass aborts after the replay limit, ``FAULT_CLEAR``, then a new
       pass loads its weights into the wrong array bank.
     - Replay limit 1 and a persistent column-sum error on the first pass
       after reset, so that the abort comes after an odd number of bank
       loads. After ``FAULT_CLEAR`` send two passes with different weight
       sets and check both results. The ``replay`` run does this first on
       tile 7 with limit 1 and on tile 6 with limit 2, and then checks the
       passes on weight sets 0 to 3 that follow the clear.
     - The number of replays before ``fault_tile`` rises is counted on
       ``fault_replay`` and in ``REPLAYS``, which gives the number of bank
       loads.
   * - Adding passes of length 1 on one row back to back. Without the
       forwarding paths the adder uses a stale sum.
     - Adding passes of length 1 on row R with 0, 1, 2 and 3 idle cycles
       between them, then drain R. Case ``short_03`` holds both passes
       behind the drain of R and moves the second descriptor by 0 to 29
       spacer beats, and the ``short`` run checks the drained value of R
       after each pair.
     - Not visible for ``short_03`` itself, because neither adding pass
       drains its row. The ``short`` run then plays the same stream with
       the second adding pass made the last one, so that R drains after
       each adding pass. The distance between the two drains stays the
       same for the first 24 spacer counts and then grows by one a beat,
       so the adding vectors were 0, 1, 2 and 3 idle cycles apart, each
       at least once. The probes saw the same gaps in ``short_03``.
   * - An adder error on vector v and an array error on v + 1 in the same
       cycle. If v + 1 wins, v is lost.
     - Inject the adder output of v and the column sum of v + 1 so that
       both verdicts fall in one cycle. Every vector commits once, in
       order, and the sums are right. With the adder check at stage 18
       the pair is v and v + 2. The ``simultaneous`` run checks the
       drained sums and the replay counts of a stalled last vector that
       fails in the array and then in the adder on each replay.
     - Not covered. The pair cannot be set up from the ports, because
       a tile holds one injection setting, a weight flip reaches both array
       banks and a replay reloads both. Nor can an adder verdict on v that
       joins a replay started a cycle earlier by v + 1: the write that
       arms the adder flip replaces the weight setting, and by then v has
       passed the flipped weight. The probes saw the ``simultaneous`` run
       fail v in the array and then in the adder, never the join.
   * - A last pass of length 1 and a drain read two cycles later in a free
       slot. The drain misses the add.
     - Last passes of length 1 and 2 followed by idle cycles and a drain.
       Each drained row holds every pass. Case ``short_04`` plays this on
       tiles 0 and 7 with 0, 1, 2, 3, 5 and 8 idle cycles.
     - The first and the last pass arrive in one beat, and the drain port
       takes a row every cycle from that beat to the drain of the last
       row, so only the commit holds the drain. The free read slot between
       the last vector's read and its write is not visible at the ports.
       The probes saw the read slots between each last vector's read and
       its write left free, and the drain read two cycles after the
       commit.
   * - An array error on v + 1 while v, a last-pass vector, is in stage 17.
       Comparing the epoch at the write dropped v, and clearing every mark
       on replay left v's row unmarked.
     - Last pass of length 2 with a column-sum error on its second vector.
       Both rows commit once and drain once. The ``replay`` run sends the
       pass on tile 2 one cycle earlier on each of 48 tries, so that the
       flip moves across both vectors, and checks every try that replays
       for one replay and two correct rows drained once.
     - A replayed vector commits at least 18 cycles after the replay
       starts, so a first row that drains sooner after the replay pulse
       committed before it, and the flip took the second vector. One of
       the 14 tries that replay does so (its first row drains 2 cycles
       after the pulse), and the run fails if none does.
