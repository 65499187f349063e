Falun-MXU interface
===================

Falun-MXU is one matrix cluster: eight tiles (``u_tile0`` to ``u_tile7``)
of 8 x 4 weight-stationary INT8 processing elements, with a fill path
from the fabric, a drain path back to it, an APB register bank and fault
reporting. This note says what is seen at the ports and in the registers.
It is written so that a testbench can be built from it alone.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - meaning
   * - ``clk``
     - in
     - main clock, 1.25 ns in func, 10 ns in shift
   * - ``rst_n``
     - in
     - reset of the ``clk`` domain, active low, asynchronous at the pin
   * - ``pclk``
     - in
     - APB clock, 10 ns, asynchronous to ``clk``
   * - ``presetn``
     - in
     - reset of the ``pclk`` domain, active low, asynchronous at the pin

``pclk`` may stop while no APB access is under way. The fill, drain and
fault ports need only ``clk``.

Each reset passes a two-stage synchroniser in its own domain and is then
used as a synchronous reset. A reset must be held low for at least four
cycles of its own clock. While ``test_mode`` is 1 the synchronisers are
bypassed. The synchronised ``clk`` reset then loads one reset register for
each region of the spine (the west end, the north strip and each tile
column) and one inside each tile, so the ``clk`` logic enters and leaves
reset on the third ``clk`` edge after the pin changes.

What a reset of one domain alone does:

- ``rst_n`` low clears everything on ``clk``: the tiles, their queues,
  ownership bits and partial-sum row flags, the fill and drain paths,
  fault state, counters and the ``clk`` half of the crossing. Work in
  flight is lost. The SRAM contents are kept but no longer owned, so a new
  fill is needed. ``fill_ready`` and ``drain_valid`` are 0 from the first
  edge on which the synchronised reset is seen, and ``fill_ready`` can be
  1 from the fifth ``clk`` edge after ``rst_n`` rises. On the APB side, an
  access to a ``clk``-side register (table below) that is pending or
  starts while the ``clk`` side is in reset ends with ``pslverr`` and has
  no effect. A ``clk``-side access that starts up to seven ``pclk`` cycles
  after ``rst_n`` rises may still end with ``pslverr``, in both modes. An
  access that the ``clk`` side answered more than one ``pclk`` cycle
  before its reset ends without ``pslverr``, and one answered closer to
  the reset can end either way. The effect of a write that the ``clk``
  side answered is cleared with the rest of the ``clk`` side. The
  ``pclk``-side registers keep their values, and ``CONFIG`` is sent to the
  ``clk`` side again once its reset has ended and ``pclk`` runs. Until it
  arrives the tiles use a replay limit of 3. The ``pclk`` half of the
  crossing is reset too, however short the ``clk`` reset: the reset raises
  a flag on ``clk`` that is held, and keeps the ``clk`` half in reset,
  until the ``pclk`` half has answered that it has been in reset. A toggle
  held from before the reset is therefore never taken as a new command or
  status message.
- ``presetn`` low resets the ``pclk``-side registers to their reset values
  and the ``pclk`` half of the crossing, and, through a synchroniser, the
  ``clk`` half of the crossing too. The ``clk``-side registers keep their
  values. A command that was in the crossing is dropped, never executed
  twice. ``pready`` is 0 while the ``pclk`` side is in reset. The tiles,
  the fill and drain traffic and the fault state on ``clk`` carry on.
  After the reset ends, ``CONFIG`` (now its reset value) is sent to the
  ``clk`` side again.

No port accepts a transfer while the logic behind it is in reset.

Fill port
---------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - meaning
   * - ``fill_valid``
     - in
     - a beat is offered
   * - ``fill_ready``
     - out
     - the beat is taken in a cycle with both ``fill_valid`` and ``fill_ready`` at 1
   * - ``fill_data[127:0]``
     - in
     - two 64-bit words, the low word at ``fill_addr`` and the high word at ``fill_addr + 1``
   * - ``fill_dest[7:0]``
     - in
     - one bit for each tile that takes the beat; all ones is a broadcast
   * - ``fill_kind[1:0]``
     - in
     - 0 activations, 1 weights, 2 descriptors, 3 restart (see the fault section)
   * - ``fill_addr[9:0]``
     - in
     - word address of the low word (below)
   * - ``fill_last``
     - in
     - last beat of a transfer; counted in ``FILL_COUNT``

The port is a plain valid/ready interface. A beat with ``fill_dest`` of 0
is taken and dropped. ``fill_ready`` is a register output and does not
depend on ``fill_valid`` in the same cycle.

Each beat goes whole, with its kind, address and destination mask, over
a registered tree to the tiles that ``fill_dest`` names. The tree moves at
most one beat a cycle, shared by all tiles. A descriptor beat whose two
words both have valid at 0 is taken and dropped at the port and uses no
cycle of the tree. Each tile has a six-beat input buffer, and the
cluster keeps a credit count for each tile and sends a beat only when
every addressed tile has a credit.

Beats leave a tile's buffer in order. An activation beat leaves in one
cycle into a two-word stage, which writes the low word and then the high
word, one a cycle. A word waits in the stage while its target is full or
its bank is being read. While that stage holds words, the next beat may
leave if it is a descriptor or weight beat. Its valid descriptors enter
the queue together, low word first, and a weight beat moves to a two-word
weight stage of its own. Words still take effect in stream order: a pass
never reads a word or loads a weight that is still staged ahead of its
descriptor. Weight and descriptor beats may stand anywhere in a tile's
stream, and rules 1 to 4 (below) order it. A beat that waits holds back
the beats behind it, so one busy tile holds back a broadcast to the
others.

A bank that is being read cannot be written, so with no activation reuse
the refill of a bank has exactly the 128 cycles of the other bank's pass
for its 128 words. A broadcast of 64 activation beats and one descriptor
beat for each 128-vector pass then keeps every tile at one vector a cycle
only while the fill never misses a cycle. A refill word that misses its
window waits a whole pass. When each activation vector serves two or more
passes, the fill has slack and the rate holds.

Word addresses by kind:

.. list-table::
   :header-rows: 1

   * - kind
     - ``fill_addr`` bits
     - target
   * - activations
     - ``[8]`` bank, ``[7:0]`` word
     - activation bank word; the high word goes to word + 1 of the same bank (modulo 256); ``[9]`` is ignored
   * - weights
     - ``[6:0]`` word
     - weight SRAM word; the high word goes to word + 1 (modulo 128); ``[9:7]`` are ignored
   * - descriptors
     - ignored
     - descriptor queue, low word first
   * - restart
     - ignored
     - none; ``fill_data`` is ignored too

An activation word holds one vector: bits ``[8r+7:8r]`` are the signed
activation of row ``r``. Weight set ``s`` is weight SRAM words ``4s`` to
``4s+3``, and word ``4s+c`` holds column ``c``: bits ``[8r+7:8r]`` are
the signed weight ``w[r][c]``.

Descriptors
-----------

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - ``[0]``
     - valid
     - 0 makes the word a no-operation, which is dropped
   * - ``[1]``
     - bank
     - activation bank read by the pass
   * - ``[9:2]``
     - start
     - first activation word
   * - ``[16:10]``
     - length
     - number of vectors minus one (1 to 128 vectors)
   * - ``[21:17]``
     - set
     - weight set (0 to 31)
   * - ``[28:22]``
     - base
     - first partial-sum row
   * - ``[29]``
     - first
     - the pass writes its rows instead of adding to them
   * - ``[30]``
     - last
     - the rows are final and are drained once written
   * - ``[31]``
     - release
     - each activation word is freed once its vector has committed
   * - ``[63:32]``
     - reserved
     - ignored

Vector ``i`` of a pass (``0 <= i < length``) is activation word
``start + i`` (modulo 256) of the bank, and its four column sums go to
partial-sum row ``base + i`` (modulo 128). Passes run in the order in
which their descriptors arrive at the tile.

Computation
-----------

For a vector ``a`` and weight set ``w``, column ``c`` forms the exact
sum ``S[c] = a[0]*w[0][c] + ... + a[7]*w[7][c]``, which always fits 24
bits. A first pass stores ``S[c]`` sign-extended to 32 bits in row
``base + i``, and any other pass adds ``S[c]`` to the row in 32-bit two's
complement, wrapping on overflow. A row holds four 32-bit partial sums.

Ownership and order where requests meet
---------------------------------------

.. list-table::
   :header-rows: 1

   * - requests that meet
     - outcome
   * - a fill word to an activation word, and the pass that reads it
     - Each activation word has a full flag. A fill write sets it. A vector of a pass with release set clears it once that vector has committed. A fill word waits while its target is full. A pass waits to issue vector ``i`` while word ``start + i`` is not full.
   * - a fill word and the feeder, on one activation bank in one cycle
     - the feeder's read goes first and the fill write waits a cycle
   * - a fill word to a weight set, and passes that name the set
     - the fill word waits while any queued or running pass whose descriptor came before it names that set, until the last such pass has committed
   * - a fill word and a weight load, on the weight SRAM in one cycle
     - the weight load goes first
   * - a full descriptor queue
     - the descriptor beat waits in the input buffer until the queue has room for each of its valid descriptors; the queue holds four
   * - two passes writing the same row
     - the later pass sees the earlier one's result (forwarding in the accumulator), whatever their lengths
   * - a drain read and a pass that adds to rows
     - The drain read takes a read cycle that no adding vector uses. From the cycle in which a row starts to wait, the sequencer holds back one issue slot for a waiting row that has a drain credit and that no free read cycle already on its way will serve, in the one cycle of every eight that all tiles share, and none while no credit is free (drain port held). Tiles on one broadcast stream therefore lose their held slots in the same cycles, and a tile with an adding stream drains at least one row in eight cycles. A drain costs at most one issue slot for each drained row and never stalls the array, and a row taken at its commit (below) needs no read.
   * - a drain read and the row's last-pass write
     - a row can be drained only after its last-pass write has committed
   * - a pass and an undrained row
     - a row is held from the issue of its last-pass vector until the drain has taken it, and no pass issues a vector for a held row; at its commit the row is taken straight from its write if no row of the tile waits, no drain read is under way and the tile has a drain credit, and otherwise it waits for a drain read, so a first pass follows the drain row by row
   * - an adder mismatch of vector ``v`` (stage 18) and an array mismatch of a younger vector (stage 16) in one cycle
     - the older vector (``v``) wins: the pass replays from ``v``

Because a word waits at the head of its tile's buffer, software must
order each tile's stream of words by these rules:

1. Every activation word that a pass reads is written ahead of the
   pass's descriptor, and no descriptor of a releasing pass that reads
   the same word stands between the two.
2. An activation word is written again only after the descriptor of a
   pass with release set that reads it. After reset, and after the
   restart beat that ends a recovery, every word counts as free.
3. The weight set that a pass names is written ahead of its descriptor.
4. A weight set may be written again at any point. Its words wait until
   every pass ahead of them that names the set has committed.

A stream that breaks rule 2 deadlocks its tile, and under a broadcast it
holds up the whole cluster. The descriptor queue holds four passes,
running ones included, and a descriptor leaves it when its pass's last
vector has committed.

A weight set is loaded into one of two weight banks in the array, which
alternate from pass to pass. A bank stays owned by its pass until the
pass's last vector has committed, so at most two passes run at once. The
next pass's weights are loaded while the current one streams, so a
tile issues one vector every cycle when passes are at least 24 vectors
long. Shorter passes give correct results at a lower rate.

Drain port
----------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - meaning
   * - ``drain_valid``
     - out
     - a row is offered
   * - ``drain_ready``
     - in
     - the row is taken in a cycle with both at 1
   * - ``drain_data[127:0]``
     - out
     - the row's four partial sums, column ``c`` in ``[32c+31:32c]``
   * - ``drain_tile[2:0]``
     - out
     - tile that produced the row
   * - ``drain_row[6:0]``
     - out
     - partial-sum row
   * - ``drain_last``
     - out
     - the row was written by the last vector of a pass with last set

While ``drain_valid`` is 1 and ``drain_ready`` is 0 the outputs hold.
Rows of one tile leave in the order in which the tile drains them. A
tile scans its waiting rows upward from the row after the last one it
drained, wrapping from row 127 to row 0. A row taken at its
commit leaves only when no row of the tile waits, so it overtakes none.
Rows of different tiles interleave round-robin; their order is free.
Every row written by a pass with last set is drained exactly once.

Rate across output tiles
------------------------

The sustained rate of 256 MACs a cycle is defined over back-to-back
adding passes. An output tile also has a first pass and a drain, and
the drain port bounds the rate across whole output tiles.

The port carries one row a cycle for all eight tiles together, so an
output tile of ``L`` rows in every tile needs ``8L`` cycles of the port,
while its ``P`` passes of ``L`` vectors take ``PL`` cycles. A drain read
also costs a tile at most one issue slot a row. The port caps the rate
across output tiles at ``P / 8`` of the peak, and the drain's issue
slots cost at most one cycle in ``P + 1``. When the drain of one output
tile overlaps the passes of the next (below), the cluster sustains at
least the smaller of ``P / (P + 1)`` and ``P / 8`` of its peak rate across
whole output tiles, less the round-robin's phase of eight cycles at each
end of a measuring window.

A first pass follows the drain of its rows row by row, and with all
tiles in step the port serves each tile one row in eight cycles, so a
tile's drain credits run out after its first few rows and the rest wait
for drain reads. If consecutive output tiles use the same rows, the next
first pass is held to that pace: with ``P = 8`` and ``L = 128`` an
output tile then takes about 1,900 cycles instead of 1,152. Software
should therefore alternate consecutive output tiles between two row
ranges (for example rows 0 to 63 and 64 to 127, with passes of 64
vectors), so that one range drains while the passes of the next output
tile add into the other. Tiles whose output tiles are staggered in time
can use all 128 rows: the port then carries one tile's rows at a time,
each row is taken at its commit, and a first pass right behind the last
pass on the same rows is not held.

Stream rule for the sustained rate
----------------------------------

A tile issues a vector in every cycle across a switch from one adding pass
to the next when the next pass's weight set and words are written, passes
are at least 24 vectors long, and the next pass's descriptor has left the
tile's input buffer no later than the cycle in which the tile issues the
last vector of the pass before it. With the fill tree idle, a beat taken at
the fill port leaves an empty tile buffer six cycles later. Each cycle by
which the descriptor is later costs the tile one issue cycle.

A descriptor must follow the refill of the words that its pass reads (rule
1), so how early it arrives depends on the fill. With no activation reuse
the last refill word of a pass is written in the cycle of the last vector
of the pass before, so the descriptor beats right behind it must already
be in the tile's buffer. The six-beat buffers and their credits keep each
tile one beat further ahead than a steady stream of activation beats
needs, which covers both of these:

- When every tile has the same first and last flags on every pass, each
  pass needs one descriptor beat, broadcast behind its refill.
- When output tiles are staggered in time, a pass needs one descriptor beat
  for each group of tiles that share its flags (three when one tile starts
  an output tile and another ends one). The tree sends these beats one a
  cycle, each to its own tiles, in any order after the refill.

Every tile then keeps 32 MACs a cycle over its adding passes, with or
without activation reuse, while no tile falls behind the others. Because
every refill beat is a broadcast, a tile that falls behind holds the refill
and so the descriptors of every tile. A first pass right behind the last
pass on the same rows stays in step when the drain port carries one tile's
rows at a time, as with staggered output tiles, because each row is then
taken at its commit. When rows wait for drain reads instead, because the
port is busy with other tiles or held, the first pass follows the drain and
its tile falls behind. The others then keep their rate if each activation
vector serves at least two consecutive passes of the tile (the first
without release, the last with it), which gives the refill of a bank two
passes' time.

Without activation reuse, a pass that names a new weight set carries the
set in its refill stream too, two beats for each tile. Each weight beat
takes a cycle of the tree, so one near either end of a refill uses up the
lead that the descriptor beats and the first beats of the next refill need.
For passes of 128 vectors the weight beats of a pass keep the rate where
they stand as follows:

- With tiles in step or staggered, among the middle 32 of the pass's 64
  refill beats, at most one behind each refill beat and none behind the
  first 16 or the last 16.
- With tiles in step, also one behind every fourth refill beat, whichever
  of the four it follows, or spread in the same way among the refill of
  the pass before.

Weight sets written once ahead of the stream cost no lead. Other
placements are not covered by the sustained rate.

Pipeline and latency
--------------------

.. list-table::
   :header-rows: 1

   * - cycle
     - stage
   * - 0
     - sequencer issues the activation read
   * - 1
     - activation word out of the SRAM, activation residues formed
   * - 2 + r + c
     - activation of row ``r`` in PE (``r``, ``c``)
   * - 4 + r + c
     - sum of PE (``r``, ``c``) registered
   * - 15
     - deskewed sums of all four columns, accumulator read issued
   * - 16
     - residue verdict and accumulator read data
   * - 17
     - new partial sums and their predicted residues
   * - 18
     - adder's residue check and write; the partial sum is committed

The latency from activation read to committed partial sum is 18 cycles
without contention. Each tile measures it for the first vector of its
latest pass, from the first read of that vector to its commit, replays
included, and reports it in ``LATENCY``.

Residue checking and replay
---------------------------

Every operand carries its residue modulo 3 (0, 1 or 2 for the value
taken as a signed integer). Each PE keeps the residue of each weight
beside it and checks the weight that a vector uses against it in every
cycle. The activation residue moves right with the activation, and the
predicted residue of each column sum moves down with the sum. At the
bottom the residue of each 24-bit sum is compared with its prediction.
The accumulator checks its adder too: with ``old + S = new + k * 2^32``
in unsigned 32-bit arithmetic, where ``k`` is the carry out, it checks
``new = old + S - k`` modulo 3, so a wrap is no error.

A vector that fails any check is not committed. Its tile replays the pass
from that vector: every later vector already in the array is dropped, the
pass's weight set is loaded again from the weight SRAM, and issue restarts
at the failing vector. Each replay is a correctable fault. A replay also
clears the drain marks of the last-pass vectors that it drops, and they
are set again when those vectors issue again. A failure is uncorrectable
once the replays already made for that vector reach or pass
``CONFIG.replay_limit`` (default 3, and 0 makes the first failure
uncorrectable). Each failure is judged against the limit in force at that
failure. The count restarts when that vector commits or another vector
fails. On an uncorrectable fault the tile drops its queued and running
passes and the rows waiting to drain, frees all its activation words and
weight sets, and takes and drops every fill beat, so that the fill path
keeps serving the other tiles. The partial sums of the rows that the
dropped passes wrote are undefined.

A write to ``FAULT_CLEAR`` ends the fault once it reaches the tile and
the tile's pipeline is empty. The tile's bit in ``STATUS`` and
``fault_tile`` then falls, but the tile goes on taking and dropping
every fill beat until its restart beat (``fill_kind`` 3). That is the
first restart beat to the tile that is taken at the fill port in a ``clk``
cycle in which ``STATUS`` already shows the tile's uncorrectable bit at 0.
Every restart beat taken earlier is lost for that tile wherever it waits
in the fill path, so one taken before the ``FAULT_CLEAR`` write never
counts, and one sent after a ``STATUS`` read that returned the bit at 0
always does. From that beat on the tile is idle, with every activation word and weight
set free, and takes the beats behind the restart beat normally. Because
the clear is an APB write and cannot be aligned with the fill stream,
software recovers a tile as follows:

1. Write ``FAULT_CLEAR`` with the tile's bit set.
2. Read ``STATUS`` until the tile's uncorrectable bit is 0.
3. Send a restart beat to the tile, then the reissued work, starting with
   the activations and weights that it reads.

Fill beats to the tile may continue throughout, as part of broadcasts or
not, and none of them takes effect before the restart beat. A restart
beat that ends no recovery is taken and dropped. One sent before step 2
has ended may be lost or may count, so software sends it only after step
2. A restart beat may be broadcast. Its address and data are ignored.

When an adder mismatch and an array mismatch come in the same cycle, the
adder's vector is the older one, and the replay starts from it. An adder
mismatch in the cycle after a replay has started joins that replay, since
the replay restarts from the first vector not yet committed, so it counts
as one correctable fault.

What the residues detect and miss:

.. list-table::
   :header-rows: 1

   * - fault
     - detected
   * - one flipped bit in a column sum, product or partial sum inside the array
     - yes, since no power of two is a multiple of 3
   * - one flipped bit in a predicted residue
     - yes
   * - one flipped bit in a stationary weight register
     - yes, on every vector that uses it
   * - one flipped bit in the accumulator adder's output
     - yes
   * - one flipped bit in an activation register
     - only where the weight it meets is not a multiple of 3
   * - wrong data read from an activation, weight or partial-sum SRAM
     - no, since the residue is formed from the same wrong data
   * - a flip that changes a sum by a multiple of 3 (several bits)
     - no

Fault injection
---------------

``INJECT`` flips one bit, once or persistently, at one point of a tile.
Once means in the next vector of that tile that passes the point, after
which the injection ends. For a weight register (target 2) that is the
weight which the next vector through that PE uses, also when the setting
is written while the tile is idle or before a weight load. Persistent
means in every vector until the setting is replaced. Each tile keeps its
own setting. A write replaces the setting of the tile that it names (so a
once write ends a persistent one), and mode 0 or 3 ends only that tile's
injection. A field that names no point (``col`` 4 to 7, or a ``bit``
beyond the target's range below) injects nothing.

.. list-table::
   :header-rows: 1

   * - target
     - point
     - bit
   * - 0
     - column sum of column ``col`` as it leaves the array
     - 0 to 23
   * - 1
     - predicted residue of column ``col`` as it leaves the array
     - 0 to 1
   * - 2
     - weight register of PE (``row``, ``col``), both banks; persistent also flips the bit in every reload
     - 0 to 7
   * - 3
     - new partial sum of column ``col``, ahead of its residue check
     - 0 to 31

Fault outputs
-------------

.. list-table::
   :header-rows: 1

   * - port
     - meaning
   * - ``fault_correctable``
     - 1 for one cycle when any tile starts a replay
   * - ``fault_uncorrectable``
     - 1 while any tile has an uncorrectable fault
   * - ``fault_tile[7:0]``
     - bit ``t`` is 1 while tile ``t`` has an uncorrectable fault
   * - ``fault_replay[7:0]``
     - bit ``t`` is 1 for one cycle when tile ``t`` starts a replay

All four are register outputs on ``clk``. ``fault_correctable`` is the OR
of ``fault_replay`` and ``fault_uncorrectable`` the OR of ``fault_tile``,
in the same cycle, so a safety manager can tell which tile has aborted
its work even when another tile starts a replay in the same cycle.

APB port and registers
----------------------

``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr[11:0]``,
``apb_pwdata[31:0]``, ``apb_prdata[31:0]``, ``apb_pready`` and
``apb_pslverr`` form an APB slave on ``pclk``. ``apb_paddr[1:0]`` are
ignored. An address not in the table ends with ``pslverr``, reads 0 and
has no effect. A write to a read-only register is ignored. Registers on
the ``pclk`` side answer in the first access cycle. Registers on the
``clk`` side are reached through the crossing and add wait states.
``prdata`` is 0 except in the cycle that ends a read.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - side
     - access
     - fields
   * - 0x000
     - ``ID``
     - pclk
     - RO
     - 0x4D58_0100
   * - 0x004
     - ``CONFIG``
     - pclk
     - RW
     - ``[3:0]`` replay_limit, reset value 3
   * - 0x008
     - ``INJECT``
     - clk
     - RW
     - ``[1:0]`` mode (0 off, 1 once, 2 persistent, 3 off), ``[4:2]`` tile, ``[6:5]`` target, ``[9:7]`` col, ``[12:10]`` row, ``[17:13]`` bit; reads bits ``[17:0]`` of the last value written and 0 above, not every tile's setting
   * - 0x00C
     - ``FAULT_CLEAR``
     - clk
     - WO
     - ``[7:0]`` a 1 clears the uncorrectable fault of that tile; reads 0
   * - 0x010
     - ``STATUS``
     - clk
     - RO
     - ``[7:0]`` uncorrectable fault now, ``[15:8]`` tile busy (a pass queued or running, or a row waiting to drain in the tile). Beats still in the fill path and rows in the cluster's drain buffer (up to five a tile) do not count.
   * - 0x014
     - ``FAULT_STICKY``
     - clk
     - RW1C
     - ``[7:0]`` a correctable fault was seen, ``[15:8]`` an uncorrectable fault was seen; an uncorrectable bit cannot be cleared while that tile's fault stands
   * - 0x018
     - ``PERF_SNAP``
     - clk
     - WO
     - writing any value copies ``PERF_CYCLES`` and every ``PERF_VECTORS`` at one ``clk`` edge; reads 0
   * - 0x01C
     - ``PERF_CYCLES``
     - clk
     - RO
     - ``clk`` cycles since reset at the last snapshot (32 bits, wraps)
   * - 0x020 + 4t
     - ``PERF_VECTORS[t]``
     - clk
     - RO
     - vectors committed by tile ``t`` at the last snapshot (32 bits, wraps)
   * - 0x040 + 4t
     - ``REPLAYS[t]``
     - clk
     - RW
     - ``[15:0]`` replays of tile ``t``, ``[23:16]`` its uncorrectable faults; both saturate; a write clears both
   * - 0x060 + 4t
     - ``LATENCY[t]``
     - clk
     - RO
     - ``[5:0]`` latency of the first vector of tile ``t``'s latest pass, in ``clk`` cycles; saturates at 63
   * - 0x080
     - ``FILL_COUNT``
     - clk
     - RO
     - fill beats taken with ``fill_last`` at 1 (32 bits, wraps)

A write to ``INJECT`` or ``FAULT_CLEAR`` acts once, when it reaches the
``clk`` side, and is never repeated after a reset of either domain. A
snapshot taken by ``PERF_SNAP`` gives the sustained rate as
``32 * dVECTORS / dCYCLES`` MACs a cycle for one tile.

Test ports
----------

.. list-table::
   :header-rows: 1

   * - port
     - meaning
   * - ``test_mode``
     - 1 in every test mode; bypasses the reset synchronisers and holds the SRAM enables off
   * - ``scan_en``
     - 1 to shift; opens every clock gate
   * - ``scan_in[3:0]``, ``scan_out[3:0]``
     - the cluster's four chains; chain 3 is on ``pclk``, chains 0 to 2 on ``clk``
   * - ``tile_scan_in[7:0]``
     - chain inputs, sent to every tile
   * - ``tile_scan_out[63:0]``
     - bits ``[8t+7:8t]`` are tile ``t``'s eight chain outputs

The chains are stitched after synthesis. In the RTL the scan outputs are
0. ASAP7's scan flop has only an inverting output, so a chain may invert.

Tile ports
----------

Every tile port is registered inside the tile. Ports of ``mxu_tile``:

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - meaning
   * - ``clk``, ``rst_n``
     - in
     - clock and synchronous reset (the cluster's synchronised ``rst_n``)
   * - ``test_mode``, ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, in, in, out
     - as at the top, eight chains
   * - ``fill_valid``, ``fill_kind[1:0]``, ``fill_addr[9:0]``, ``fill_data[127:0]``
     - in
     - one beat as taken at the port, the low word at ``fill_addr`` and the high word at ``fill_addr + 1`` with the kind's wrap
   * - ``fill_credit``
     - out
     - one-cycle pulse for each beat that leaves the six-beat input buffer, and for each weight beat that goes straight to the weight stage while the buffer holds activation beats only; at most one pulse a cycle
   * - ``drain_valid``, ``drain_data[127:0]``, ``drain_row[6:0]``, ``drain_last``
     - out
     - one row, sent only when the tile holds a drain credit
   * - ``drain_credit``
     - in
     - one-cycle pulse for each free place in the cluster's buffer for this tile, five after reset
   * - ``cfg_replay_limit[3:0]``
     - in
     - ``CONFIG.replay_limit``
   * - ``cfg_inject_valid``, ``cfg_inject_mode[1:0]``, ``cfg_inject_target[1:0]``, ``cfg_inject_col[2:0]``, ``cfg_inject_row[2:0]``, ``cfg_inject_bit[4:0]``
     - in
     - a one-cycle pulse loads a new injection setting for this tile
   * - ``cfg_clear``
     - in
     - one-cycle pulse that clears the uncorrectable fault
   * - ``stat_busy``
     - out
     - as ``STATUS`` busy
   * - ``stat_commit``
     - out
     - one-cycle pulse for each committed vector
   * - ``stat_latency[5:0]``
     - out
     - as ``LATENCY``
   * - ``err_correctable``
     - out
     - one-cycle pulse when a replay starts
   * - ``err_uncorrectable``
     - out
     - 1 while the tile has an uncorrectable fault
