Falun-MXU design review
=======================

The plan of Falun-MXU was reviewed against the requirements alone, by working
concrete cases through it (area and pin counts against the floorplan, timing
budgets across levels and corners, the clock and power plans, and the
design's own hazards) and recomputing its budgets. Each finding below changed
the plan, and the last column names the test or run that covers the fix.
Rows 14 to 18 came from runs and models after the first review, and rows 19
to 24 from a second reading of the plan, each worked as a bench scenario on
the design as it then stood, and rows 25 to 31 from the closure of both
levels' own checks. A scenario runs inside the named run.

Bench runs are named by their plusargs. The Murphi models run under
``make model``.

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 33 20

   * - item
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - 1
     - Passes of 128 vectors alternate activation banks. Bank A is released
       only when its last vector commits (cycle 145), so its refill runs from
       146 to 273 and the next pass on A starts at 274 instead of 256
       (224 to 239 MACs a cycle).
     - serious
     - Ownership is per word. A word may be refilled once the vector read
       from it has committed, so the refill follows the reads.
     - ``+test=workload`` with every bank refilled and no activation reuse,
       ``+test=fill``, model ``bank_protocol``
   * - 2
     - Eight passes of 128 vectors leave 8 x 128 rows to drain through one
       128-bit port while every adding pass uses the 1R1W read port each
       cycle. Waiting for the drain halves the rate.
     - serious
     - A drain read takes a free read cycle (first pass, idle) or, when
       granted, one held feeder issue. The array never stalls, a first pass
       follows the drain row by row, and an output tile of P passes runs at
       P / (P + 1) of the peak or better. The sustained rate is defined over
       back-to-back adding passes.
     - ``+test=workload`` (256 MACs a cycle, and at least P / (P + 1) across
       whole output tiles, 244.27 against 227.6 at commit 4a88cf3)
   * - 3
     - ``rst_n`` is held low for 20 cycles while the idle clock gate of a tile
       is closed. Valid, epoch and bank bits behind the gate keep their
       power-up values and reach the checker ahead of vector 0.
     - serious
     - Every clock gate is also enabled while its reset is asserted.
     - ``+test=reset_clk`` (reset while idle), four-state reset simulation
   * - 4
     - After a one-shot ``INJECT`` write, ``rst_n`` alone clears the ``clk``
       side while the ``pclk`` request stays toggled, so the injection runs
       again after reset. ``presetn`` alone makes the ``clk`` side apply held
       data 0 to register 0. APB writes to ``clk``-side registers complete
       while that logic is in reset.
     - serious
     - Both halves of every crossing are reset by either reset, each
       synchronised into its own half. ``CONFIG`` is sent again after either
       reset. APB accesses to ``clk``-side registers end with ``pslverr``
       while that side is in reset.
     - ``+test=reset_clk``, ``+test=reset_apb`` (each reset alone, in
       mid-handshake and mid-traffic, and an access in the first cycle after
       it ends)
   * - 5
     - The active weight in PE (2, 1) flips from 5 to 13 while its residue
       stays 2. Vectors with a2 = 6 pass the check with a wrong sum, and those
       with a2 = 5 fail every replay against the same corrupted weight.
     - serious
     - Each PE checks its active weight against its stored residue every
       cycle. A flagged pass reloads its weight set from the weight SRAM
       before the replay, and the weight SRAM slot stays owned until the pass
       commits.
     - ``+test=weight_inject`` (once and persistent), ``+test=replay``
   * - 6
     - A last pass of length 1 on row R reads R at t + 15 and writes it at
       t + 18. A drain read in the free slot at t + 16 sends the sum without
       that pass.
     - moderate
     - A row can be drained only after its last-pass write has committed.
     - model ``acc_pipeline``, ``+test=short`` (last passes of length 1 and
       2 followed by drain)
   * - 7
     - Passes of length 2 on weight banks 0, 1 and 0. Bank 0 is free only at
       cycle 20, so four vectors take 20 cycles.
     - moderate
     - None in the hardware. The plan states the minimum pass length for one
       vector a cycle (24 vectors derived, 20 measured on the tile at commit
       fc9087f), the throughput workload uses 128-vector passes, and short
       passes are checked for results, not rate.
     - ``+test=short`` against the reference model
   * - 8
     - 0x7FFF_FFF0 + 32 wraps to 0x8000_0010. The signed residues differ by
       2^32 mod 3 = 1, so a fault-free tile ends uncorrectable.
     - moderate
     - Partial sums wrap in two's complement, and the adder check takes the
       carry out into account (new = old + S - k, mod 3).
     - ``+test=wrap`` (partial sums near +2^31 and -2^31)
   * - 9
     - Fault injection cannot reach the adder check. An adder mismatch of v
       in the same cycle as an array mismatch of v + 1 restarts at v + 1, and
       v is never replayed.
     - moderate
     - ``INJECT`` target 3 flips the adder output ahead of its residue
       compare. An adder mismatch replays from its own vector and wins over
       the array mismatch of the next one.
     - ``+test=dual_mismatch`` (both injections in one cycle), model
       ``acc_pipeline``
   * - 10
     - Tile 5 reaches the replay limit and keeps its bank. Its credits run
       out, a broadcast word waits at the head of the fill tree, and the
       other seven tiles go idle.
     - moderate
     - An uncorrectable fault aborts the tile's queued and running passes,
       frees its banks and keeps returning credits, dropping the words, until
       ``FAULT_CLEAR``.
     - ``+test=uncorrectable`` (persistent injection on one tile during a
       broadcast fill)
   * - 11
     - Two 42.0 um activation SRAMs stacked in an 85 um core leave 1 um, and
       abutted macros break M4 spacing between their supply stripes.
     - moderate
     - The core height was set by the stack and its halos (88.56 um) and the
       width by 56% utilization (123.12 um). At the synthesised 55,427 cells
       the 1.5 aspect ratio sets the outline (core 160.38 x 106.92 um), which
       leaves about 23 um between the SRAMs. Halos are stated per side.
     - floorplan check in CI (halos, utilization, aspect ratio, orientation)
   * - 12
     - Flops and clock buffers are about 16% of a tile's cells. If logic maps
       to LVT, the tile has about 16% RVT against the required 25%.
     - moderate
     - Synthesis maps to RVT alone, and LVT is only a repair swap.
     - Vt count script at both levels, after synthesis and after each repair
   * - 13
     - The kit's SS to TT cell delay ratio is 1.31 to 1.44, so the SRAM's
       218 ps clock to output is about 315 ps at SS, not the 240 ps that a 10%
       derate gives.
     - moderate
     - The slow corner scales the SRAM views by the kit's largest SS to TT
       ratio times the 5% OCV (0.90 early, 1.52 late), the fast corner by
       FF to TT (0.68 early, 1.10 late), and the documents mark SRAM figures
       as estimates.
     - sign-off timing run, with the derate in the SDC
   * - 14
     - The fill path carries one word a cycle. A 128-vector pass with no
       activation reuse needs 129 words (128 activation and one
       descriptor), and the single-port bank being read cannot be written,
       so the cluster tops out at 254 MACs a cycle.
     - serious
     - Beats travel whole, and the tile takes descriptor and weight beats
       while its activation stage writes, with a fence so that words still
       take effect in stream order.
     - ``+test=workload``
   * - 15
     - Stage 17 held the 32-bit add, the residue of the new sum and the
       commit decision, which read -120.5 ps at placement (run
       tile-place-rvt).
     - moderate
     - The adder check moved to stage 18 on the registered sum, and the
       latency is unchanged.
     - model ``acc_pipeline`` (``make model``), tile placement
   * - 16
     - Two drain credits over a six-cycle loop hold a first pass that
       follows a drain to one row in three cycles (170 MACs a cycle across
       output tiles).
     - moderate
     - Five credits and a five-row buffer for each tile, and drain reads in
       free slots.
     - ``+test=workload``, output-tile figure
   * - 17
     - A replay of a failing vector can deadlock on drain marks set by a
       younger last-pass vector that it drops, and marks set at commit let
       a later pass write a row still waiting to drain (found by the bank
       protocol model).
     - serious
     - Marks are set at issue and cleared by a replay for the vectors it
       drops.
     - model ``bank_protocol`` (``make model``), ``+test=short`` cases
   * - 18
     - With no activation reuse, each cycle one bank is read and only the
       other can be written, so the fill's write capacity equals its demand
       of one word a cycle. A refill word that misses the last cycle of its
       window waits a whole pass. The bench loses about one cycle a pass to
       the broadcast's credit jitter (255.32 MACs a cycle, commit 4a88cf3).
     - serious
     - A last-pass row taken at its commit and a sixth fill credit and
       buffer beat for each tile (row 28) bring the descriptor beats in
       time. The adding streams of the stagger and stagger_noreuse
       scenarios sustain 256.00 MACs a cycle (run bench-stagger-ad8196d).
       A weight beat now bypasses the tile's buffer while the buffer holds
       activation beats only, and held drain slots fall in cycles common to
       all tiles, so a new weight set each pass (weight beats spread or a
       pass early) also gives 256.00, and output tiles on alternating row
       ranges 234.56 against a floor of 226.70 (run bench-faults-732dbca).
       Bunched weight beats still miss (252.06 and 229.13, pending).
     - ``+test=stagger``, ``+test=stagger_noreuse``
   * - 19
     - Passes P0 and P2 read the same words of bank 0 with different weight
       sets and P1 reads bank 1. If a word is freed when P0's vector
       commits, the refill behind P1 overwrites it and P2 multiplies the new
       activations with every residue check passing.
     - serious
     - Already in the specification: a word has a full flag that only a
       pass with release set clears, so software marks the last reader.
       The design passed the scenario unchanged.
     - ``+test=review`` (refill_held, with wrapping word addresses)
   * - 20
     - A tile with an uncorrectable fault drops fill beats. A clear that
       reaches it in the middle of a broadcast lets it take the rest of the
       activations and the descriptor, and it computes on stale words in
       the part it dropped, with matching residues.
     - serious
     - After the clear the tile keeps dropping beats until a restart beat
       (``fill_kind`` 3) taken at the fill port after the clear took
       effect. Software clears, polls ``STATUS``, then sends the restart
       beat ahead of the reissued work. The scenario failed before the
       change.
     - ``+test=faults`` (clear_broadcast)
   * - 21
     - A ``rst_n`` pulse of four ``clk`` cycles between two ``pclk`` edges
       is never sampled by the ``pclk`` half of the crossing, which keeps
       its toggles; the ``clk`` half then repeats a held command or misses
       ``CONFIG``.
     - serious
     - Already built: each reset raises a flag in its own domain that holds
       its half of the crossing in reset until the other half has
       answered. The design passed the scenario unchanged.
     - ``+test=review`` (reset_short)
   * - 22
     - Weight set 5 is refilled while a pass runs with it, then a weight
       upset forces a replay, which reloads the set from the weight SRAM and
       would commit the rest of the pass with the new weights.
     - serious
     - Already in the specification: fill words to a set wait until every
       earlier pass naming it has committed. The replay reloaded the
       original set. The scenario found a different fault, a later pass
       loading an old word of the set (row 25).
     - ``+test=review`` (weight_reload)
   * - 23
     - One drain port serves eight tiles, so an output tile of ``L`` rows
       a tile needs ``8L`` port cycles. With the same rows reused, the next
       first pass follows the drain at one row in eight cycles (141.09 MACs
       a cycle at ``P = 8``), and with two alternating row ranges a tile
       still drained its rows lowest first, so a new range overtook the
       older one (170.78 MACs a cycle).
     - serious
     - The specification states the floor as the smaller of ``P / (P + 1)``
       and ``P / 8`` with alternating row ranges, and a tile drains its
       rows upward from the last one drained. The alternating workload
       then gave 237.45 MACs a cycle at ``P = 8`` and 128.00 at ``P = 4``
       (commit 1d0b1cd).
     - ``+test=drain_rate``, the drain-order check in every run
   * - 24
     - A replay in tile 2 and an uncorrectable fault in tile 5 in one cycle
       set ``fault_tile`` to 00100100, which cannot tell which tile aborted.
     - moderate
     - ``fault_tile`` carries only the uncorrectable level, and the new
       ``fault_replay[7:0]`` carries each tile's replay pulse.
     - ``+test=faults`` (dual_fault)
   * - 25
     - The port registers of the top were balanced with their neighbours in
       leaves of up to 136 registers, weighing the slow and fast corners
       together, on placement estimates. Routed, they spread 39.8 ps from
       their mean against the 30 ps that the tile's port budgets allow
       (rebuild of commit 7143c9a).
     - moderate
     - Port registers get leaves of their own (32 registers, clusters of
       8), balanced at the slow corner alone: 25.4 ps at the tree stage.
       Routed, the leaves moved -22.5 to +24.3 ps from the estimate and the
       spread grew to 43.5 ps (37.7 ps on the ecof variant). The global
       route's estimate misses each routed register by -10.1 to +20.1 ps
       against -30.5 to +16.5 for placement's. The second routing ECO
       balances the port leaves on the routed tree's extracted parasitics,
       in whole delay buffers of 35.5 ps, and hangs the one far drain skid
       flop (split off its cluster before, 969.1 ps) on its nearest
       cluster: 18.1 ps from the mean. The check's second half, run for the
       first time, finds the top registers on each tile's pins 52.5 to
       70.3 ps from their mean, still open.
     - ``make check-skew-top``, runs ``top-route-2583fe0`` and
       ``top-eco-balance-2583fe0``
   * - 26
     - The tile was closed with a BUFx2 and no wire on each input and 5 fF on
       each output, and its views gave the top no output limit. The top
       loads a status output with 31.4 fF, and flat timing reads 380.6 ps
       of slew at SS on a top pin of that net (``wire13326/A``), which
       neither the top's repair nor sign-off saw.
     - serious
     - The tile carries 14 fF of the top's wire on each input and closes
       its outputs for 40 fF, and the views carry 40 fF as each output's
       ``max_capacitance`` (derived in the plan). Flat timing now judges
       slew and load on every net across a tile's edge.
     - ``make check-flat-timing``, ``make top-tile-boundary``, run
       ``tile-route-27a6a56``
   * - 27
     - The tile's views had scalar setup and hold arcs at an ideal input
       slew and none of the tile's own derates, so the top read paths into
       a tile up to 64.6 ps better than flat timing in setup at SS and
       30.7 ps better in hold.
     - serious
     - Views are written at 10, 45 and 80 ps of input slew and merged into
       tables, and each arc carries its pin's share of the tile's derates.
       Into the tiles the views now read up to 27.9 ps worse than flat in
       setup and at most 14.2 ps better in hold at SS (0.6 ps at FF). Out of
       the tiles they still read up to 13.3 ps better in setup and 32.0 ps
       in hold at SS. On the hold side a view has one delay table for each
       output arc, filled from the late analysis, while the tile's early
       arrival is up to 6.3% sooner. OpenSTA does not apply an
       ``ocv_derate`` group in the view, and one early derate on the tile
       instances in the top's SDC (0.89) reads the eco variant's worst FF
       hold as -19.8 ps where flat timing reads -1.6 ps. Flat timing stays
       the authority out of the tiles; still open.
     - ``make check-view-flat``, runs ``top-route-7143c9a`` and
       ``top-route-2583fe0`` (base variants)
   * - 28
     - On a stream whose output tiles are staggered in time and whose
       activation vectors each serve one pass, the descriptors of a pass
       arrive after the last vector of the pass before, because the
       broadcast refill is held by a tile whose first pass waits for its
       drained row.
     - serious
     - The first pass waited about 18 cycles, as a last-pass row drained
       only through a free read slot and the first free slot came 15 cycles
       after issue stopped. A last-pass row is now taken from its write
       at commit when no row of the tile waits, no read is under way and a
       drain credit is free, so the first pass follows without a gap (253.91
       MACs a cycle). The descriptor beats then came a cycle after the last
       vector of each pass. A sixth fill credit and buffer beat for each
       tile (142 registers a tile, none at the cluster) bring them in time:
       256.00 MACs a cycle, slowest tile 32.00 (commit fe84ace). A deeper
       buffer alone needed 15 beats a tile, and the fill bench's
       backpressure case then no longer filled it. The same-rows drain rate rose from
       141.09 to 150.83 and the alternating one fell from 237.45 to 234.79,
       above its floor of 225.93.
     - ``+test=stagger``, ``+test=stagger_noreuse``, ``+test=review``
       (first_behind_last), ``+test=drain_rate``
   * - 29
     - Synthesis merges registers that hold the same value, so the fill
       tree's two half registers and four column registers of data,
       address and kind are one register each, and each column register
       drives its pin on all eight tiles, 309 to 486 um away (eco variant
       of run ``top-route-2583fe0``). The plan's stage bound of about
       175 um does not hold, and flat timing found five pins on those nets
       over their slew limit before the routing ECO.
     - serious
     - The half and column registers of the fill tree carry ``keep`` in
       ``rtl/mxu_fill.sv`` (commit 82b9b44), so each column's copy stands
       by its two tiles. On the tree of run ``top-route-365d3ee`` the
       tile-facing registers lie 19.3 to 52.3 ps from their mean (52.0 to
       75.7 on run rebuild-49b7cc0), and five tiles' sets still miss the
       30 ps (pending row check-skew-top). The stage bound on routed wires
       is not yet measured.
     - the plan (fill tree), ``make check-flat-timing``
   * - 30
     - The routing ECO's detailed route stops with DRT-1231 on the same flop
       pin (``u_drain.g_buffer[0].u_buffer.out_data[115]``, SE) in every try,
       placed with padding or not, so each routing ECO routes every signal
       net again (65 to 80 minutes). Each full reroute moves setup (-16.6 and
       -67.0 ps, taken back by the last pass) and can lay a new net too long:
       after the second, one pin read 384 ps of slew against 320.
     - serious
     - The stop does not come from the ECO. A plain ``detailed_route`` with
       no change at all stops the same way, at its first iteration, on the
       flow's own routed top (``5_2_route.odb`` and ``6_final.odb`` of the
       base variant, and the eco variant), while the ecof variant, which the
       ECO session routed again from its guides, goes past that point. The
       second routing ECO (ecob) therefore starts from the ecof variant,
       and its incremental route completed: 552 nets in about 25 minutes,
       no violation. Why the router cannot take up the flow's own route is
       not known, so the first routing ECO still routes every signal net
       again.
     - ``make top-eco-route``, ``make top-eco-balance``,
       ``runs/top-eco-balance-2583fe0.rst``
   * - 31
     - Out of a tile the views read setup up to 26.2 ps better than flat
       timing at SS (``u_tile2/drain_data[116]`` on the ecof variant of run
       ``top-route-2583fe0``, 12.9 ps before its second routing ECO). The
       tile's output buffers on the drain pins stand far from their pins,
       with up to 1.9 kOhm of tile wire behind them (``drain_data[124]``,
       7.7 fF; 39 of the 156 outputs over 1 kOhm). A view's output arc
       gives the buffer's own slew at the pin (68.2 ps there), while the
       tile's wire makes it 109.1 ps at the top's first cell, a hold buffer
       that is then 15 ps slower, and the arc itself reads 12 ps short.
     - moderate
     - The tile's flow now moves each output buffer into the rows above its
       pin after global placement (``flow/mxu_tile/port_buffers.tcl``; 156
       buffers, up to 63.0 um, run rebuild-49b7cc0), so the tile's long wire
       stands on the buffer's input. On the routed base variant of run
       ``top-route-365d3ee``, on such a tile, the setup gap out of the tiles
       is 7.2 ps (``u_tile6/drain_data[116]``), still over the check's 5 ps;
       flat timing stays the authority out of the tiles.
     - ``make check-view-flat``, ``runs/top-eco-balance-2583fe0.rst``
   * - 32
     - Two fabric inputs selected wide register banks: ``fill_valid`` the
       load of the fill head's 148 registers and ``drain_ready`` the hold of
       the drain port's 139 output registers, which global placement spread
       from the north strip down a channel to the spine. An input's budget
       counts from the register nearest the mean clock arrival, and with no
       reconvergence credit between that reference and the capture clock it
       pays the 5% derate on the whole insertion delay, about 90 ps. After
       the top's tree the two missed by 91.0 and 64.9 ps (run
       rebuild-49b7cc0), and the drain port by 119.4 ps once the fill head
       no longer did (run top-cts-82b9b44).
     - serious
     - The fill head follows the port whenever it advances empty, so
       ``fill_valid`` reaches only control registers (``rtl/mxu_skid.sv``,
       ``LOAD_IDLE``). The north ports' 460 registers are fixed beside
       their pins for global placement (``flow/falun_mxu/port_registers.tcl``),
       and the strip's registers have a clock trunk of their own from the
       root. Setup after the tree's repair +1.48 ps on run
       ``top-route-365d3ee``.
     - ``runs/top-route-365d3ee.rst``
