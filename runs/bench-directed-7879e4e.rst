Directed bench cases: held clear, weight fence, case timing, staggered stream
=============================================================================

The bench at commit 7879e4e adds directed cases for two weaknesses of the
tests, confirms the timing of the protocol-model cases at the ports, and
measures the sustained rate on a staggered stream. The RTL is the frozen
one (98cde06). Sign-off's bench may not reach inside the design, so every
timing check reads the cluster's ports: the bench records the cycle at
which each fill beat was taken, each row left the drain port and each
fault output moved. Internal cycles were read once from a scratch copy of
the bench with probes inside the tiles, which is not committed.

Figures below are from ``make sim`` (Verilator, seed 1, 19.39 s for the
fourteen runs); an unoptimised build of the same sources gave the same
logs. The C++ build of the bench took 64 minutes on three threads of a
loaded machine, against 23 minutes before these cases, because the
simulator inlines every task of the bench into one coroutine (13.0 MB of
C++, 10.0 MB before).

New checks
----------

``faults`` run, scenario ``clear_in_flight``. Tile 6 aborts on the first
vector of a 64-vector pass (limit 0, one adder flip) while tiles 0 and 7
run the same pass. In 22 tries the ``FAULT_CLEAR`` write moves by two
cycles a try against the abort. Held clears end the fault 21 cycles after
``fault_tile`` rose whatever the write's start, and later ones 17 cycles
after the write starts::

   clear try 7: write from 6 to 50 cycles after the fault rose, fault fell 23 cycles after it rose
   clear try 8: write from 3 to 47 cycles after the fault rose, fault fell 21 cycles after it rose
   clear try 17: write from -15 to 30 cycles after the fault rose, fault fell 21 cycles after it rose
   clear try 18: write from -17 to 27 cycles after the fault rose, fault fell 441 cycles after it rose (first clear lost)
   clear tries: 10 held until the pipeline emptied (fault ends 21 cycles after it rose), 8 later (17 cycles after the write started), 4 lost
   FIGURE clear_longest_wait_cycles 19

So the earliest held clear reached the tile 19 cycles before the pipeline
let it act. The checks are: two clears at least eight cycles apart end
the fault in the same cycle (the hold), no fault ends within 16 cycles of
rising, the aborted pass commits nothing (``PERF_VECTORS``) and drains no
row, only clears that reach the tile before the abort are lost, and a
clear written later always ends the fault. Tiles 0 and 7 drain right.

``weight`` run, scenario ``weight_fence``. Set S of tile 3 is rewritten
with column 0 last, as the high word of a beat at word 4S - 1, and the
pass's descriptor follows after 0 to 4 empty beats::

   drain after the second weight beat, for 0 to 4 empty beats: 36 36 36 37 38

With two empty beats the pass loads as early as one that entered a cycle
before and waited for the write, and as early after its own entry as one
that entered a cycle after it, so it entered in the cycle of the write.
The probes saw that pass enter with one word staged, written in that
cycle, and load at once. The bench checks the pattern, that the five
beats were taken one a cycle, and every drained row.

Protocol-model cases. The table of the protocol-model note says what each
case confirms. In short:

.. list-table::
   :header-rows: 1

   * - case
     - timing confirmed at the ports
     - result
   * - ``short_01``
     - both passes in one beat, replay between it and the row's drain
     - pass, tiles 1 and 4
   * - ``short_02``
     - the row must wait in the tile for 60 cycles after the beat, with
       five rows of the tile ahead of it
     - fails: 0 of 4 beats on each of tiles 2 and 6
   * - ``short_03``
     - not visible; the same stream with its second adding pass made last
       shows 0, 1, 2 and 3 idle cycles in 24, 1, 1 and 1 tries
     - pass
   * - ``short_04``
     - drain port never held between the beat and the drain
     - pass, 12 of 12 beats on tiles 0 and 7
   * - ``replay`` last pass
     - first row drains less than 18 cycles after the replay pulse
     - pass, 1 of 14 replaying tries (2 cycles)
   * - ``review`` held drains
     - the ``short_02`` check on tile 0's rows 41 and 42
     - pass
   * - ``simultaneous``
     - cannot be set up from the ports
     - not covered

``short_02`` does not reach its trace. The probes saw its row read two
cycles after the last pass's commit, before the pass behind could have
written it, so the case would pass with rows marked at commit too. The
``short`` run now fails on it and stays in as a miss. The generator of
``tests/cases`` must hold the drain port with at least five rows of the
tile ahead of R to reach it, as the review run's held drains do.

A later change to ``model/gen_cases.py`` makes ``short_02`` reach its
trace without touching the check. Each of its four beats on a tile now
follows a 12-row last pass on the rows just below R (R is 24, 48, 72 or
96), and the case sets the drain port's ready rate to 0 from before that
pass until 100 cycles after the beat. The filler rows take the cluster's
buffer and drain ahead of R, so R waits in the tile while the pass behind
it is ready. The port then takes every row (R at 24 and 48) or is ready
one cycle in ten (R at 72 and 96). ``+perturb=short_02`` drops the hold,
and the check fails again::

   short_02: tile 2 row 24: drain port held 0 of 61 cycles after the beat, 12 rows of the tile drained ahead of it
   short_02: no row of tile 2 waited in the tile while the pass behind its last pass was ready, ...

.. list-table::
   :header-rows: 1

   * - ``short`` run (sign-off bench, ``-O1``)
     - before
     - after
   * - ``short_02``, tile 2
     - 0 of 4 beats
     - 4 of 4 beats
   * - ``short_02``, tile 6
     - 0 of 4 beats
     - 4 of 4 beats
   * - ``short_01``, ``short_04``
     - 1 of 1, 12 of 12
     - 1 of 1, 12 of 12
   * - ``short_03`` idle cycles 0 to 3
     - 24, 1, 1, 1 tries
     - 24, 1, 1, 1 tries
   * - sign-off bench
     - 15 of 16
     - 16 of 16

The filler words shift the activation words of ``short_03`` and
``short_04``, so their streams were regenerated with new data. The
internal cycle at which R was read was not probed again.

The probes also saw the ``simultaneous`` run fail v in the array first
and then in the adder on each replay. The join of an adder verdict with a
replay started a cycle earlier never happens, and no port stimulus can
make it happen, because the write that arms the adder flip replaces the
weight setting after v has passed the flipped weight.

Staggered stream
----------------

Runs ``stagger`` and ``stagger_noreuse`` start tile t's output tiles of
eight 128-vector passes at pass 4 + t and every eight passes after.
Snapshots are taken back to back, and each tile's rate is taken over its
adding windows (vector 16 of its first adding pass to the end of its last
pass), three to five windows a tile. The cluster figure is the sum.

.. list-table::
   :header-rows: 1

   * - run
     - activation reuse
     - cluster, MACs a cycle
     - slowest tile
     - result
   * - ``stagger``
     - each vector serves two passes
     - 256.00
     - 32.00
     - pass
   * - ``stagger_noreuse``
     - none
     - 245.04
     - 30.44
     - fails, listed miss

Without reuse each tile lost 68 to 106 cycles over 1,444 to 2,410 cycles
of adding windows. The probes show two causes. A tile whose first pass
follows the drain of its rows waits 18 cycles for its first row, and
because every refill beat is a broadcast, the other tiles then wait too
(gaps of 5 to 12 cycles at their next pass switch). And each descriptor
beat sent to some tiles only takes a cycle of the tree: in a scratch
stream with alternating row ranges, where no first pass waits, tiles
still lost about 1.7 cycles a 64-vector pass. In both cases the next
descriptor entered 1 to 12 cycles after the previous pass's last issue,
while in the in-step workload and in ``stagger`` it was queued a pass or
more ahead. The interface note now states the rule. No arrangement of the descriptor beats was found that holds the rate
without reuse, since a descriptor must follow its pass's refill.

How each check was seen to fail
-------------------------------

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - message
   * - clear held
     - ``+perturb=clear_in_flight`` (every write 12 pclk later)
     - no two clears ... ended the fault in the same cycle
   * - fault not before the pipeline empties
     - scratch RTL, ``SETTLE`` of 5 (plusarg ``+mutant1``)
     - ended its fault 14 cycles after fault_tile rose
   * - aborted pass commits nothing
     - scratch RTL, epoch not compared at stage 16 (``+mutant2``)
     - committed 17 vectors of its aborted pass
   * - only early clears lost
     - scratch RTL, a clear lost for 40 cycles after the pipeline empties (``+mutant3``)
     - clear try 0 was lost although try 8 ... was not
   * - a late clear ends the fault
     - scratch RTL, every clear after the pipeline empties lost (``+mutant6``)
     - a FAULT_CLEAR written long after the abort did not end the fault
   * - weight fence pattern
     - scratch RTL, no load in the cycle of the last write (``+mutant4``)
     - the pass that entered as column 0 was written did not load in that cycle
   * - weight fence rows
     - scratch RTL, fence ignored at entry (``+mutant5``)
     - row 100 data ..., expected ...
   * - beats one a cycle
     - ``+perturb=weight_fence`` (fill valid 60%)
     - beats taken at cycles 4627, 4628 and 4632, not one a cycle
   * - ``short_01`` one beat
     - ``+perturb=short_01`` (the two descriptors 20 empty beats apart)
     - no descriptor beat to tile 1 has the case's pair of passes
   * - ``short_02`` row waited
     - the case itself; ``+perturb=drain_held`` (port held 10 cycles) in review
     - no row of tile 2 waited ...; tile 0 row 41 did not wait in the tile
   * - ``short_04`` drain not held
     - ``+perturb=short_04`` (drain ready 30%)
     - the drain port was held 26 cycles between the beat and its drain
   * - forwarding gaps
     - ``+perturb=forwarding`` (40 more empty beats)
     - the first two tries differ
   * - second vector of the last pass
     - ``+perturb=last_pass`` (last pass of one vector)
     - no try put the flip on the second vector
   * - 256 over adding passes
     - the stream without reuse
     - 245.04 MACs a cycle over adding passes, 256 required
   * - adding windows found
     - ``+perturb=stagger`` (one output tile a tile)
     - tile 0 has 1 adding windows of 481 cycles in all

The scratch RTL switched each mutation on with a plusarg and ran
unchanged without one (``clear_in_flight`` and ``weight`` pass).

Sign-off
--------

``signoff run signoff/falun_mxu.toml --only bench -j 3`` (its own build at
``-O1``, 184 s) gives ``FAIL bench 15 of 16 items passed``, the failing item
being ``test=short`` on ``short_02`` as above; its figures include
``bench_last_pass_second_vector_tries=1`` and
``bench_clear_longest_wait_cycles=19``. ``--only design`` passes (14 of 14),
so the bench still keeps to the forms that sign-off allows.

Not checked
-----------

- The counterexamples' internal cycles (B issued before A's verdict in
  ``short_01``, the free read slot in ``short_04``) are seen only by the
  probes.
- Signoff's bench list holds twelve runs, so ``stagger`` and
  ``stagger_noreuse`` run in ``make sim`` only.
- After ``short_01`` the probes saw ``stat_latency`` of tile 1 stay at 18,
  while the interface defines ``LATENCY`` from the first read of the
  latest pass's first vector, replays included. Pass B was first read 40
  cycles before its commit. The bench does not check this.
