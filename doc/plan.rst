Falun-MXU plan
==============

Falun-MXU is one matrix cluster of an automotive inference accelerator, built
on ASAP7 without the SLVT implant at 800 MHz at the SS corner (0.63 V, 100 C).
It has two levels. The hardened tile ``mxu_tile`` is an 8-row by 4-column
weight-stationary INT8 array with its own five SRAMs, and it is placed eight
times (``u_tile0`` to ``u_tile7``) in the top ``falun_mxu``, which also holds
the fill and drain paths to the fabric, the APB register bank, the clock-domain
crossing and fault reporting. The main clock ``clk`` runs everything but the
APB bank, which runs on ``pclk`` at 100 MHz. The modes are ``func`` and
``shift``. What is seen at the ports and in the registers is specified in
*Falun-MXU interface*, and this note does not repeat it.

Function
--------

Each PE holds an active and a shadow INT8 weight. A vector of eight
activations enters at the west edge of a tile, one row a cycle later than the
row above, and moves one column east each cycle. Each PE registers its product
and adds it to the 24-bit sum from the PE above, so each column delivers an
exact dot product at the bottom. The accumulator adds the four column sums
into 32-bit partial sums held in two 1R1W SRAMs. Every operand carries its
residue modulo 3, and a vector whose sums fail the check is replayed from the
saved activations, with the pass's weight set loaded again from the weight
SRAM, which still holds it because its words stay owned until the pass
commits.

We take the weight-stationary systolic dataflow and the 8-bit fixed-point
operands of each layer from *Enabling Extreme Energy Efficiency Via Timing
Speculation for Deep Neural Network Accelerators* (Sections 1 and 4). Its
Section 2.1 shows why the array never stalls: a global stall needs an OR of
every PE's error and a clock-gating signal routed across the array in one
cycle, and even distributed recovery stalls every PE upstream and
downstream of the one that failed. We therefore collect the check results
down each column and across the bottom row, as its Section 3 collects the
error signals, and recover by replaying from the saved operands instead of
stalling.

A pass streams up to 128 vectors of one activation bank through one weight
set. The first pass of an output tile writes its rows, later passes add to
them, and the last pass marks them for drain.

Latency is 18 cycles from activation read to commit, against 22 allowed, which
leaves four stages for timing fixes. Stage 17 adds and registers the new sum
with its predicted residue, and stage 18 checks the adder's residue on the
registered sum and gates the write. The check sat in stage 17 until run
tile-place-rvt read -120.5 ps on that path, and it moved to stage 18 without
changing the latency (commit 7df59da).

Sustained rate
~~~~~~~~~~~~~~

We define the sustained rate over back-to-back adding passes of a workload,
with the pass switches, weight reloads and activation bank switches inside
the measuring window. Over such a window every tile issues one vector a cycle
(32 MACs), and the cluster does 8 x 32 = 256 MACs a cycle.

Drain is counted separately. A drain read takes a read cycle of the 1R1W
macros that no adding vector uses (during a first pass or idle time), or else
one issue slot that the sequencer holds back. A drained row therefore costs at
most one issue slot, and an output tile of P passes runs at P / (P + 1) of the
peak or better. At P = 8 that is 8 / 9, or at least 227.6 MACs a cycle across
the whole output tile.

Over adding passes, the streams of the testbench's stagger and stagger_noreuse
scenarios sustain 256.00 MACs a cycle, slowest tile 32.00 (run
bench-stagger-ad8196d). With a new weight set each pass and no reuse, the
rates run holds 256.00 on tiles in step when the weight beats go one behind
every fourth refill beat or a pass early. Output tiles on alternating row
ranges without reuse reach 234.20 against their floor of 226.70, and 233.18
against 226.73 with a new weight set each pass (make sim, scenarios
rate_output_tiles and rate_output_tiles_new_weights). Placements of a new
weight set outside the interface's stream rule, among them weight beats
spread over the whole refill of staggered output tiles, miss one vector a
cycle and stay open (pending row bench-weight-placement).

Minimum pass length
~~~~~~~~~~~~~~~~~~~

The two weight banks in the array alternate between passes, so pass P + 1
loads into the bank that pass P - 1 used. That bank is free only once the last
vector of P - 1 has committed, because a replay may still need its weights.
The accumulator is on the south edge and the sequencer on the north edge, so
the commit reaches the sequencer through one register.

.. list-table::
   :header-rows: 1

   * - cycle
     - event
   * - 0
     - last vector of pass P - 1 issued
   * - 18
     - that vector committed
   * - 19
     - commit seen by the sequencer, bank released
   * - 20 to 24
     - shadow load of four columns from the weight SRAM (5 cycles)
   * - 25
     - first vector of pass P + 1 issued

Pass P fills cycles 1 to 24 without a gap, so this derivation asks for passes
of at least 24 vectors, and *Falun-MXU interface* states that bound. The tile
does better than the derivation and keeps one vector a cycle from 20 vectors
a pass (commit fc9087f). Shorter passes give correct results at a lower rate.
The throughput workload uses 128-vector passes.

Fill budget
~~~~~~~~~~~

Beats travel whole on the fill tree, which moves one beat a cycle shared by
all tiles (commit 4a88cf3). Activation and descriptor beats can be broadcast,
but each tile has its own weights. A 128-vector pass with no reuse of
activations needs:

.. list-table::
   :header-rows: 1

   * - beats on the tree
     - count
   * - activation vectors, two a beat, broadcast
     - 64
   * - descriptor, broadcast
     - 1
   * - weight set, 2 beats for each of 8 tiles
     - 16
   * - total, against 128 cycles
     - 81

The tree is therefore busy 81 cycles in 128 (63%, estimate). The limit is in
the tile. An activation beat moves into a two-word stage, which writes one
word a cycle, so 64 beats keep the stage writing for all 128 cycles of the
pass. The tile takes a descriptor or weight beat out of its buffer while the
stage writes, so those beats cost no write cycle as long as the buffer holds
a lead. A weight beat that arrives while the buffer holds activation beats
only goes straight to a free weight stage and returns its credit at once, so
it neither waits behind the refill nor holds a credit that the broadcast
needs. A weight beat still takes a cycle of the tree, and near either end of
a refill that cycle comes out of the lead that the descriptor beats and the
next refill's first beats need. *Falun-MXU interface* therefore keeps a new
weight set in the middle of its pass's refill. A pass records the staged
words ahead of its descriptor and waits for them, so words still take effect
in stream order.

Each tile has a six-beat input buffer and six credits. The credit loop is
eight cycles, and at one activation beat every two cycles a tile needs four
beats in flight. The other two keep a tile one beat further ahead, so that
without activation reuse the descriptor beats of a pass, three when output
tiles are staggered, reach it before the last refill word of the pass before
is written. With five credits they came a cycle late at each pass (*Falun-MXU
design review*, row 28).

We keep six credits. A seventh credit and beat (about 142 registers a tile),
or a credit spent in the cycle of its return, covers a weight beat behind the
last refill beat of staggered output tiles, but the larger lead lets the
tiles run a few cycles apart, because a tile ahead no longer waits for the
slowest at the broadcast. Staggered output tiles that run apart overlap on
the drain port by a few rows, a last-pass row then finds no drain credit at
its commit and waits, and its tile falls behind for the rest of the pass.
Six credits leave less room for this but do not rule it out (pending row
bench-stagger-drift).

With the tree carrying one 64-bit word a cycle, as first built, a pass needed
129 words in 128 cycles and the cluster topped out at 254 MACs a cycle (run
bench-workload-rate).

Drain budget
~~~~~~~~~~~~

The drain port carries one row a cycle for all eight tiles. An output tile of
P passes of 128 vectors gives 128 rows from each tile every 128 x P cycles,
which is 8 / P rows a cycle for the cluster. The drain port keeps up when
P >= 8, so workloads that measure the rate across whole output tiles use at
least eight passes per output tile.

Each tile sends a row only against a drain credit. The cluster keeps a
five-row buffer for each tile, which holds five credits, and the credit loop
is five cycles, so a tile can drain one row a cycle. A last-pass row is taken
from its write at commit when no row of the tile waits and a credit is free.
Any other row waits for a drain read, which takes a free read slot of the
1R1W macros. As soon as a row waits, the sequencer holds back issue slots for
the waiting rows that have a credit and that the free slots already on their
way do not cover. Adding passes leave no free slot, and at P = 8 the port has
only the held slots' share of the time to spare, so a drain that waited for
the next first pass would leave the port idle and run into the next output
tile on the same rows. A held slot falls in the one cycle of
every eight that a 3-bit count from reset marks in every tile alike. Tiles
fed by one broadcast refill have no spare bank cycle without reuse, so a tile
that held a slot alone fell a cycle behind the refill and held up the next
descriptor of every other tile. With the held slots in common cycles the
cluster pays for them once. With two credits over a six-cycle
loop, as first built, a first pass that followed a drain was held to one row
in three cycles (run bench-workload-rate).

Adder check and 32-bit wrap
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Partial sums wrap in 32-bit two's complement. The accumulator's adder check
works on the unsigned 32-bit patterns of the old partial sum, the
sign-extended column sum S and the new partial sum, with k the carry out of
bit 31:

    old + S = new + k x 2^32, so new = old + S - k (mod 3), since 2^32 = 1 (mod 3)

A residue carried for a signed value is turned into the residue of its
pattern by adding 1 (mod 3) when the value is negative. For example
0x7FFF_FFF0 + 32 gives 0x8000_0010 with k = 0. The signed residues differ by
1 there, but the pattern residues agree, so the wrap is no error.

Size
----

The first synthesis replaced the cell estimates of the plan. The function
is neither padded nor cut. The tile's cells go to the array's 24-bit adds
and products, the 512 full flags of the activation words, the residue trees
and the five-row drain buffers. The 32 PEs take nearly half of them.
The cluster logic is larger than planned mostly because of the five-row
drain buffer for each tile (680 flops a tile), the fill tree and the 32-bit
counters.

.. list-table::
   :header-rows: 1

   * - level
     - plan estimate (cells)
     - synthesised (cells)
     - limit (cells)
     - synthesis bar, 1.5 x limit
   * - ``mxu_tile``
     - 27,000
     - 55,427 (ORFS, hierarchical, ABC adders, RVT only, commit 7df59da)
     - 54,000
     - 81,000
   * - ``falun_mxu``, tiles as black boxes
     - 14,000
     - about 24,600 (Yosys, commit 4a88cf3)
     - 28,000
     - 42,000

Both levels are inside the bar that the locked limits set for synthesis. The
tile's 55,427 cells take 6,764 um2, or 9,092 um2 with the macros.

Tile floorplan
--------------

The tile's outline follows from the netlist at 56% utilization, counted as
standard cells and macros over the core, and a 1.5 to 1 aspect ratio. The
floorplan step counts every flop at the size of the scan flop that replaces
it right after the floorplan. The macro sizes are from the kit's LEF files.
The figures below are those of the tile of run tile-route-27a6a56
(``2_1_floorplan`` log and synthesised netlist).

.. list-table::
   :header-rows: 1

   * - item
     - size
     - area (um2)
   * - standard cells, 59,630 with 6,592 flops (commit 27a6a56)
     -
     - 7,282
   * - the same, flops at scan size
     -
     - 7,763
   * - 2 x fakeram_256x64 (activation banks)
     - 16.72 x 42.0 um
     - 1,404
   * - 1 x fakeram7_128x64 (weights)
     - 16.72 x 21.6 um
     - 361
   * - 2 x fakeregfile_128x64 (partial sums)
     - 8.36 x 33.6 um
     - 562
   * - total with scan flops
     -
     - 10,090
   * - core at 56%
     -
     - 18,018

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - core height, sqrt(18,018 / 1.5) rounded up to 406 rows of 0.27 um
     - 109.62 um
   * - core width, 18,018 / 109.62 rounded up to 3,044 sites of 0.054 um
     - 164.376 um
   * - utilization, 10,090 / (164.376 x 109.62)
     - 56.0%
   * - die, with 19 sites (1.026 um) west and east of the core and 4 rows
       (1.08 um) south and north of it
     - 166.428 x 111.78 um
   * - die area, against the outline goal of 18,700 um2 in the locked limits
     - 18,603 um2

The aspect ratio sets the height. The stacked activation SRAMs with their
4 um gap would need only 88 um. The two are about 25.6 um apart (43.1 um and
68.7 um from the die's south edge), and feeder logic fills the gap. The
outline is recomputed from every netlist, so it moves by a row or a site
between runs, and the floorplan step stops if the die exceeds the outline
goal.

The SRAMs may not abut. Each has full-width M4 supply stripes along its
north and south edges (VSS at 0 to 0.096 um, VDD at 41.856 to 41.952 um), so
abutted macros would leave 48 nm between a VDD and a VSS stripe where the
wide-metal rule of M4 asks for 72 nm.

Macro placement
~~~~~~~~~~~~~~~

The placement follows the data flow. Activations enter the array from the
west, weights from the north, and sums leave to the south.

- The activation SRAMs sit on the west edge, one in each corner, mirrored
  (MY) so that their pins face east into the feeder.
- The weight SRAM sits on the north edge, centred over the PE array between
  the two hold bands, R0 with its pins facing west to the sequencer.
- The PE array is in the middle, rows running east and columns running south.
  The residue lanes sit beside the datapath registers they follow.
- The checker and accumulator lie along the south of the array, between it and
  the pins.
- The 1R1W SRAMs are stacked on the east edge from the south corner, 2 um
  apart, R0, pins facing west into the accumulator.

Every macro is flush with the core edge, because a row shorter than 14 um
beside a macro gets no tap. A hard keep-out of 1 um lies on every side that
faces logic and none at the core edge. In front of each pin edge, beyond the
keep-out, a 2 um soft band keeps global placement out and leaves room for
the hold buffers on the SRAM inputs (about six BUFx2 for each 1R1W input),
which repair may still place there.

.. list-table::
   :header-rows: 1

   * - macro
     - place
     - orientation
     - pins face
     - keep-out, 1 um
     - hold band, 2 um
   * - fakeram_256x64 (2)
     - west edge, south and north corners
     - MY
     - east
     - east, and the side facing the other SRAM
     - east
   * - fakeram7_128x64
     - north edge, centred over the array
     - R0
     - west
     - west, east and south
     - west
   * - fakeregfile_128x64 (2)
     - east edge, stacked from the south corner
     - R0
     - west
     - west, between the two and north of the upper one
     - west

Pins
~~~~

In its own frame, which is how the top row places it, the tile has all its
pins on the south edge, facing the spine. They are on M5, the vertical layer
that can leave a horizontal edge, at the 48 nm pitch of the technology LEF.
Pins stay clear of the SRAMs in the south-west and south-east corners and
their hold bands, and the rest of the edge is split in three.

.. list-table::
   :header-rows: 1

   * - group
     - pins
     - place on the south edge
     - length
     - M5 tracks
   * - ``fill_*`` (141 in, ``fill_credit`` out)
     - 142
     - west part
     - 56.5 um
     - 1,176
   * - ``rst_n``, ``test_mode``, ``scan_en``, ``cfg_*`` (21)
     - 24
     - middle
     - 12.0 um
     - 250
   * - ``clk``
     - 1
     - the M5 track nearest the middle
     -
     -
   * - ``drain_*`` (137 out, ``drain_credit`` in), ``stat_*`` (8), ``err_*`` (2)
     - 148
     - east part
     - 64.8 um
     - 1,350
   * - ``scan_in``, ``scan_out``
     - 16
     - anywhere between the corners, near its chain
     -
     -
   * - total
     - 331
     -
     -
     -

The supply straps take about 10% of the tracks, so every part has at least
six free tracks for each pin.

Layers and grid
~~~~~~~~~~~~~~~

Signals route on M1 to M5. The grid uses:

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - width
     - pitch for each net
     - use
   * - M1, M2
     - horizontal
     - 0.018 um
     - 0.54 um, every row boundary
     - cell rails
   * - M5
     - vertical
     - 0.12 um, 0.072 um apart
     - 2.976 um
     - straps over the whole tile, supply pins

The M5 straps are the tile's supply pins, so that the top reaches them from M6.
Over a macro the M5 straps connect to the macro's own M4 stripes, and two or
three straps of each net cross each 1R1W macro. M4 carries supply only inside
the SRAMs. Core straps on M4 would run parallel to the M2 rails, and pdngen
then finds no room for the M2 to M5 vias under them (PDN-0179).

Top floorplan
-------------

The top has two rows of four tiles around a central spine. The top row is
placed R0 and the bottom row MX, so that all tile pins face the spine. Plain
channels of at most 10 um separate the tiles in a row. The die follows from
the tile's abstract (``flow/falun_mxu/config.mk``), and the floorplan script
stops if it exceeds the outline goal of the locked limits (184,800 um2).

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - tile die (abstract of run tile-route-27a6a56)
     - 166.428 x 111.78 um
   * - width, 5 + 4 x 166.428 + 3 x 10 + 5
     - 705.712 um
   * - height, 5 + 111.78 + 24 (spine) + 111.78 + 8 (north strip)
     - 260.56 um
   * - die area
     - 183,880 um2
   * - tile x origins
     - 5.040, 181.440, 357.840, 534.240 um
   * - channels between tiles, east margin
     - 9.972 um, 5.044 um
   * - middle channel
     - 347.868 to 357.840 um
   * - spine
     - 116.78 to 140.78 um

``place_macro`` snaps each tile's origin to the routing grid, which put the
west tiles at 5.04 um and widened the channels past 10 um (10.020 um west of
``u_tile1`` on run top-route-2583fe0). The script therefore places each tile
against the east edge of its west neighbour and moves it back by a site until
the channel is at most 10 um, which gives 9.972 um.

The spine height is set by the wires along it. At its busiest point it
carries two drain buses (2 x 140 wires), a fill beat with its address, kind
and mask (149) and the tiles' side and scan wires toward the west end (about
150), so about 580 wires. M4 and M6 give 500 + 375 = 875 horizontal tracks in
24 um, about 66% used before the M6 straps. The built M6 straps (a pair every
2.16 um) block about 12 of every 34 M6 tracks, which leaves about 740 tracks
and puts the use near 78% (estimate). The cluster logic (about 24,600 cells,
commit 4a88cf3, some 3,000 um2 at the tile's mean cell size) covers about 2%
of the die and fits the spine and channels easily.

The north strip holds the fabric ports' registers. Left to global placement,
they went next to the pins that it had placed beside their logic (Top pins,
below) and down the channels: on the eco variant of run top-route-2583fe0 the
fill skid and the fill tree's stages sat mostly in the middle channel and the
drain port registers in the spine east of it, and on the tree of run
top-cts-82b9b44 the drain port's 139 output registers lay over 75 x 126 um,
from the strip down the channel east of ``u_tile2`` to the spine, where
``drain_ready``, which selects each of them, missed by 119.4 ps. Since commit
a000cc1 ``flow/falun_mxu/port_registers.tcl`` fixes each register that
samples or drives a north port (460 registers of 292 ports) in the strip's top
four rows at the mean of its data pins before global placement, and releases
it after; a control port that reaches more than eight registers counts only
for a register that has no data pin. The path on into the cluster keeps its
whole cycle. The west end of the spine holds the APB bank, the crossing, the
reset synchronisers and the fault logic, beside their pins.

Top pins
~~~~~~~~

North pins are on M5 and west pins on M4, both with tracks at a 48 nm pitch.
``flow/falun_mxu/pins.tcl`` gives each group a region of its edge, with
``clk`` within 1 um of the middle of the north edge, above the middle
channel, and the west groups around the middle of the spine (y = 128.78 um).
The placed spans below are from ``doc/pin_map.rst``, which
``scripts/pin_map.tcl`` writes from the eco variant of run top-route-2583fe0.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - pins
     - region in ``pins.tcl`` (um)
     - placed span (um)
     - tracks for each pin, region and placed
   * - north
     - ``clk``
     - 1
     - 351.86 to 353.86 (the middle, 352.86, +/- 1)
     - 353.772
     -
   * - north
     - ``fill_*``
     - 151
     - 212.86 to 348.86 (136 um west of the middle, from 4 um out)
     - 334.380 to 348.780
     - 18, 2
   * - north
     - ``drain_*``
     - 141
     - 356.86 to 492.86 (136 um east of the middle, from 4 um out)
     - 401.676 to 450.924
     - 20, 7
   * - west
     - ``apb_*`` (81), ``pclk``, ``presetn``
     - 83
     - 128.78 to 164.78 (36 um above the spine's middle)
     - 128.844 to 164.748
     - 9, 9
   * - west
     - ``rst_n``, ``fault_*`` (18)
     - 19
     - 120.78 to 128.78 (8 um below the spine's middle)
     - 120.876 to 128.748
     - 8, 8
   * - west
     - test (82)
     - 82
     - 80.78 to 120.78 (the 40 um below those)
     - 113.004 to 120.780
     - 10, 2

The script's intent and the result differ on the north edge and for the test
pins. ``place_pins`` runs in the flow's I/O placement step
(``3_2_place_iop``), after a global placement that ignores the pins, with only
the layers and these regions. Inside a region it assigns each pin to the slot
that keeps its net shortest, at its default minimum distance of two tracks
(96 nm). The regions bound the pins but do not spread them. At that step the fill
skid registers stood in the spine east of the middle (x = 418 to 577 um in
``3_1_place_gp_skip_io`` of run top-route-2583fe0), so all 151 fill pins were
packed against the east end of their region, two tracks apart, in 14.4 um. The
drain pins landed above the drain port registers, in 49.2 um, and the test
pins at the top end of their region, in 7.8 um. The next global placement then
pulled the fill registers up the middle channel under their pins. The chip's
fabric wiring must fan out from these spans.

The 705.712 um north edge has about 14,700 M5 tracks. The regions take
272 um of it, and the placed pins 63.6 um. The west regions take 84 um of the
260.56 um edge, and the placed pins lie between 113.0 and 164.8 um.

Clock trunk
~~~~~~~~~~~

``clk`` enters on the north edge at x = 353.772 um, 0.9 um east of the
middle, above the middle channel. It drives two trunks, each from a BUFx24
beside the pin: one for the eight tile clock pins and one for the top's own
registers and clock gates. Both are built by ``flow/falun_mxu/cts_pre.tcl``
and ``cts_post.tcl`` around the tree builder, which works only on the 40
clock gates' outputs and ``pclk``. ``pclk`` serves only the west end. The
tile clock pins are taken off the net while the tree builder runs. Left on,
they joined the clock gates on one tree, and their load of about 1 pF each
put them 3.5 ns late.

The tile trunk is an H-tree of BUFx24 buffers. It runs down the middle
channel to the spine's middle (y = 128.79 um), splits to the middle of each
half (x = 176.42 and 529.25 um) and again to a tap under each column's clock
pins (x = 88.24, 264.65, 441.02 and 617.44 um). Each tile has its clock pin
on the M5 track nearest the middle of its spine edge. A tap drives the top
and bottom tile of its column, which face each other across the spine,
through a driver 3 um from each pin. The wire from the root to each tile pin
is the same to within 2 um, since the root sits 0.9 um east of the tree's
axis.

The register trunk serves the top's registers and clock gates, all outside
the tiles (3,093 sinks on run top-route-365d3ee). A buffer 6 um below the pin
drives one at the spine's centre (x = 352.84 um, 3 um above the spine's
middle), and a binary tree along the spine splits to halves, quarters and
eighths of the core width (88.08 um each). Each eighth's tap, in its middle,
drives a leaf for the eighth's clock gates and leaves for its registers, every
tap at the same wire length from the root. The registers above the north
tiles, in the north strip (807 on that run), hang instead from a buffer beside
the root, which stands in the strip: hung from the spine's taps, a leaf there
was reached by 130 um of wire up a channel and read about 0.7 as much at FF as
at SS, against about 0.6 for the spine's leaves, which the two-corner balance
below cannot bring together (leaves 842 to 971 ps apart at SS, run
top-cts-3af1edc). A register leaf holds at most 136 registers (one clock
gate's fanout), a port leaf 32 and a tile-facing leaf 64, and spans at most 60,
30 and 40 um; a group over either bound is halved across the longer side of
its spread. Below each leaf the script builds clusters of at most 16, 8 and 16
registers within 20, 10 and 15 um, each behind a buffer at their centre. By
count alone one port leaf held fault registers and fill skid registers 100 um
apart, and its clusters came 185 ps apart (run top-cts-a000cc1). On run
top-route-365d3ee the trunk had 108 leaves, 60 of them of port and tile-facing
registers.

Trunk nets longer than 80 um get BUFx24 repeaters evenly spaced along their
path, along the spine or down the middle channel (26 on the register trunk
and 9 on the tile trunk on run top-route-2583fe0). Unrepeated, a trunk net
read 418 ps of slew and 140 ps of wire delay at SS on routed wires (run
top-route-39b7737).

The leaves are balanced on the placement estimate with BUFx4 delay buffers
ahead of a leaf. First a chain ahead of the north strip's buffer takes up the
gap between the strip's latest leaf and the latest other leaf (11 buffers on
run top-route-365d3ee). The target is then the latest mean register arrival
of any leaf at each corner (785.2 ps at SS and 503.0 ps at FF on that run);
a delay buffer can only add, and with the target taken from the other leaves
alone, port leaves that started past it stayed there (887.1 ps against 777.1,
run top-cts-b42a48b). Each other leaf's gap is counted in buffers at SS and at
FF and the two are averaged, because a tree's wire delay shrinks less from
slow to fast than a buffer's does. A leaf gets as many buffers as fit, or one
if it is more than half a buffer early, and the target stays put between
rounds. With the port leaves' balance below, the 108 leaves of run
top-route-365d3ee ended between 769.9 and 856.5 ps at SS and between 422.5
and 502.1 ps at FF, on the placement estimate.

Last, the tiles are balanced against the top's registers. A tile's flops see
the arrival at its pin plus the tile's own insertion delay, which the top
reads from the view's ``max_clock_tree_path`` (379.6 ps at SS for the tile of
run tile-route-27a6a56). BUFx4 delay buffers go in at the root ahead of
whichever trunk is early, until the two means at SS are within half a step of
each other or change order. On run top-route-2583fe0 three went ahead of the
register trunk, and the tiles' flops ended 6.2 ps ahead of the top's registers
at the tree stage.

The registers on the cluster's own ``clk`` ports (the fabric's skid and port
registers, placed in the middle channel and the spine east of it, and the
fault outputs at the west end) are held to within 30 ps of their mean, the
skew that the tile's port budgets allow between a spine register and a tile
register (sign-off's own port-skew window is 5% of the period, 62.5 ps). They
get leaves of their own below the eighths' taps or the north strip's
buffer, 32 registers a leaf in clusters of 8, and after the two-corner
balance of the other leaves they are brought to its target with delay buffers
at the slow corner alone, each to within half a buffer. On the tree of run
top-route-365d3ee they lie 19.6 ps from their mean (``make check-skew-top
CHECK_STAGE=4_cts``). On run top-route-2583fe0 the 18 port leaves took 58
delay buffers in one round. At the tree stage this left them 25.4 ps from
their mean (17.6 ps with the last refinement, a trial), against 35.4 ps with
mixed leaves. Routed, the leaves moved by -22.5 to +24.3 ps from the placement
estimate that the balance used, and the port registers read 43.5 ps from their
mean (run ``top-route-2583fe0``), so this balance must be made on routed
parasitics. On that run's routed base variant the port registers see ``clk``
863.3 to 946.0 ps after the pin at SS.

The second routing ECO makes it there (``flow/falun_mxu/eco_balance.tcl``).
On the extracted parasitics of the routed top it moves each port leaf by
whole delay buffers towards the mean of all port registers, adding a BUFx4
ahead of an early leaf or cutting out the tree stage's buffer next to a late
one. The step is the routed stage delay of those buffers, 35.5 ps at SS on
run ``top-eco-balance-2583fe0``, so a leaf ends within about 18 ps of the
mean and the leaves' own spread (1 to 3 ps) stays. There seven leaves moved
one buffer, and the port registers ended 900.1 to 931.7 ps after the pin,
18.1 ps from their mean. The top registers on the tiles' pins hang on the
other leaves and are not balanced this way, and they lie up to 70.3 ps from
their mean.

On the current layout (run ``rebuild-15b99b6``) the balance runs in the first
routing ECO (step 35.7 ps, one buffer added and four cut out) and again in the
second (no change). The port registers end 866.8 to 907.4 ps after the pin at
SS, 23.6 ps from their mean. The balance judges SS only, and a leaf behind a
long chain of delay buffers gains more from SS to FF than the others: the
register ``u_fill.last_taken``, alone on a leaf behind seven of them, read
75.5 ps before the port registers' mean at FF in sign-off, over the 62.5 ps
window, so the third routing ECO puts one more buffer ahead of its clock pin
(``ECO_ROUTE_CLOCK_DELAY`` in ``mk/top.mk``); sign-off then read 60.6 ps.
The tile-facing registers lie 31.1 to 91.5 ps from their means there.

Power grid
~~~~~~~~~~

Power is an M8 and M9 mesh over the whole die, tied down through M7 and M6
straps to the tiles' M5 pins and, through M5 stripes, to the rails of the
spine, channels and north strip. M8 and M9 carry no signals, so signals route
on M1 to M7.

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - width
     - pitch for each net
   * - M5 (outside the tiles)
     - vertical
     - 0.12 um
     - 2.16 um
   * - M6
     - horizontal
     - 0.288 um
     - 2.16 um
   * - M7
     - vertical
     - 0.544 um
     - 5.4 um
   * - M8
     - horizontal
     - 1.6 um
     - 8.0 um
   * - M9
     - vertical
     - 1.6 um
     - 8.333 um

The grid is made by ``flow/falun_mxu/pdn.tcl``, and the pitches above are
those of the eco variant of run top-route-2583fe0. The first grid had the
same widths at 4.32 um (M6), 10.8 um (M7), 20 um (M8) and 25 um (M9), and
sign-off read 3.79% of drop on VDD and 4.08% on VSS on it (run
top-signoff-98cde06), over the top's 2.5%. Read again with one group of
layers made nearly lossless at a time, the drop fell to 1.44% with M6 and M7,
to 2.31% with M8 and M9 and to 3.45% with the vias V4 to V8 (run
top-route-39b7737). Each rail had only 5 to 8% of each layer from M6 up, so
the straps now come twice (M6, M7), two and a half (M8) and three (M9) times
as often. The grid then read 1.30% on VDD and 1.23% on VSS (run
top-signoff-39b7737). The M6 pitch is therefore set by the top's drop, and
the tile's share is met with room to spare (Power and IR drop, below).

The M9 pitch also follows the feed map. Each rail has a 16 um pad footprint
on a 50 um grid, with the VSS footprints 25 um from the VDD ones in x and y.
A strap pair every 25/3 um, with VDD centred 1.6 um west of each multiple of
25 um and VSS 1.6 um east of it, puts two straps of the right rail under
every footprint (VDD at 23.399 and 31.732 um under the footprint at
x = 25 um). The first grid's pair every 25 um put one strap under each, and
at a 20 um pitch some footprints covered no strap of their own rail.

Timing
------

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - ``clk`` period in ``func``, setup uncertainty
     - 1250 ps, 30 ps
   * - ``pclk`` period, setup uncertainty
     - 10 ns, 300 ps
   * - hold uncertainty
     - 8 ps, checked at FF and every other corner
   * - OCV
     - 5% early and late on cells and nets
   * - placement target
     - within 5% of the period at SS, with scan flops, clock gates, OCV and uncertainty
   * - repair margins, setup and hold
     - 0 and 20 ps in the tile, 0 and 10 ps at the top
   * - repair inside the slew and capacitance limits, top
     - 20%
   * - clock pin slew in the tile, at SS
     - 85 ps

The margins are set in each level's ``config.mk``. The tile repairs hold to
20 ps, because the first routed tile, padded to 10 ps, missed hold at FF by
1.7 ps at a weight SRAM address pin (run tile-route-first). The top repairs
to 20% inside its limits, because run top-signoff-98cde06 found 43 pins over
the 320 ps slew limit on routed wires after repair to the limit itself on
estimated wires. Sign-off holds every clock pin to 60 ps at TT, which the
flow does not time. ICGx1's output slew is 1.61 times as long at SS as at TT
in the kit's Liberty, so a tile clock pin held to 85 ps at SS stays under
60 ps at TT.

SRAM derate
~~~~~~~~~~~

The SRAM views are typical only, so each corner scales them by the kit's own
cell delay ratio to TT. We read ``cell_rise`` and ``cell_fall`` of the RVT
cells below from the NLDM Liberty files of the kit at the middle point of the
7 x 7 tables (input slew 40 ps, load 5.76 fF).

.. list-table::
   :header-rows: 1

   * - cell, arc
     - SS (ps)
     - TT (ps)
     - FF (ps)
     - SS / TT
     - FF / TT
   * - INVx1 rise
     - 55.35
     - 39.96
     - 30.61
     - 1.385
     - 0.766
   * - INVx1 fall
     - 45.87
     - 35.05
     - 27.25
     - 1.309
     - 0.777
   * - BUFx2 rise
     - 70.28
     - 48.68
     - 35.12
     - 1.444
     - 0.722
   * - BUFx2 fall
     - 66.87
     - 48.42
     - 36.17
     - 1.381
     - 0.747
   * - NAND2x1 rise (A)
     - 60.35
     - 43.72
     - 33.49
     - 1.380
     - 0.766
   * - NAND2x1 fall (A)
     - 42.60
     - 30.68
     - 22.41
     - 1.389
     - 0.730

We take the largest SS ratio (1.44) and the smallest FF ratio (0.72). The
flop's clock to output (DFFHQNx1, 1.47 to 1.48) agrees with the slow end. The
SRAM clock to output, 218 ps in the typical view, becomes 218 x 1.44 = 315 ps at
SS. The derate on the SRAM instances also carries the 5% OCV, and it is never
within 10% of unity. The constraints apply these values:

.. list-table::
   :header-rows: 1

   * - corner
     - late
     - early
     - reason
   * - SS
     - 1.52
     - 0.90
     - 1.44 x 1.05, early at the 10% minimum
   * - TT
     - 1.10
     - 0.90
     - the 10% minimum
   * - FF
     - 1.10
     - 0.68
     - 0.72 x 0.95, late at the 10% minimum

A flow session holds the slow and fast corners at once, so it applies 0.68
early and 1.52 late. The SRAM clock to output is then 329 ps late at SS and
148 ps early at FF. These SRAM figures, and every budget that uses them, are
estimates.

Long paths
~~~~~~~~~~

The budgets below are estimates at SS for RVT cells, using the same table
point as above (register clock to output 122 ps, setup 25 ps, NAND2 about
45 ps, XOR2 about 56 ps, AO21 about 65 ps, a 3:2 counter level about 125 ps).
The placement results below take precedence over them.

.. list-table::
   :header-rows: 1

   * - path
     - steps (ps)
     - total with OCV and uncertainty
     - slack
   * - PE multiply, activation register to product register
     - 122 launch, 50 partial products, 500 for four 3:2 levels (8 rows to 2),
       370 for the 16-bit carry-propagate add, 25 setup
     - 1,150
     - 100
   * - PE add, product and sum from above to sum register
     - 122 launch, 437 for the 24-bit add (five prefix levels), 25 setup
     - 643
     - 607
   * - stage 17, SRAM to new-sum register
     - 329 SRAM clock to output at SS, 50 wire and buffer, 150 forwarding
       and first-pass select, 437 for the 32-bit add, 25 setup
     - 1,054
     - 196
   * - stage 18, new-sum register through the adder check to the write
       enable
     - 122 launch, 480 for the residue of 32 bits, 100 compare and merge,
       30 wire, about 175 of hold buffers, 76 SRAM setup (50 x 1.52)
     - 1,058
     - 192
   * - stage 18, new-sum register to 1R1W data inputs
     - 122 launch, 30 wire, about 175 of hold buffers, 76 SRAM setup
     - 449
     - 800

Until commit 7df59da stage 17 also held the residue of the new sum and the
commit decision, and run tile-place-rvt read -120.5 ps there. The multiply is
the tightest step of the array. If it does not close, the product is
registered in carry-save form. That moves the 370 ps carry-propagate add out of
the multiply and adds one 3:2 level (125 ps) to the PE add, which keeps both
steps near 480 ps of slack and keeps the add in one cycle. The forwarding
selects in the accumulator are decoded a cycle ahead and registered, so only
the data mux is on the read path.

Port budgets
~~~~~~~~~~~~

Every top port is registered in the cluster, so each budget covers one
register and the wire to the pin. Each budget counts from the mean clock
arrival at the cluster's own registers, not from the ``clk`` pin (the SDC
takes the register nearest that mean as the reference pin, with
``at_mean_arrival``).

.. list-table::
   :header-rows: 1

   * - ports
     - budget outside
     - left inside
   * - fabric inputs (``fill_*`` inputs, ``drain_ready``)
     - 625 ps input
     - 1250 - 625 - 30 = 595 ps
   * - fabric outputs (``fill_ready``, ``drain_*`` outputs)
     - 560 ps output
     - 1250 - 560 - 30 = 660 ps
   * - ``fault_*``
     - 625 ps output
     - 595 ps
   * - ``apb_*``, on ``pclk``
     - 4.0 ns input and output
     - 10 - 4 - 0.3 = 5.7 ns
   * - ``scan_*``, ``tile_scan_*``, in ``shift`` (setup is a false path in
       ``func``)
     - 2.5 ns input and output
     - 10 - 2.5 - 0.03 = 7.47 ns

As planned, the fill tree is registered at the north-edge skid, at the spine
centre, halfway along each half (x = 352.86 +/- 176.4 um) and at each tile
column, so that no stage spans more than about 175 um of wire. The drain
merge tree uses the same stages in the other direction.

Synthesis merges registers that hold the same value, and until commit
82b9b44 the two half registers and the four column registers of the fill
data, address and kind were one register each (140 flops a stage), each bit's
column register driving its pin on all eight tiles from 309 to 486 um away
(eco variant of run top-route-2583fe0). The half and column registers now
carry ``keep`` in ``rtl/mxu_fill.sv``, so each column's copy serves only the
two tiles that face each other there. The fill head itself loads the port
whenever it advances with nothing taken, so ``fill_valid`` reaches only the
skid's and the restart logic's control registers; everything below the head
reads it only with its valid bit.

The tile's port budgets follow from the last stage, a register on the spine
that drives or samples the tile pin. ``constraints/mxu_tile.func.sdc`` gives
the outside 40% of the period.

.. list-table::
   :header-rows: 1

   * - tile ports
     - budget
     - derivation
   * - inputs
     - 500 ps input delay (40%), 0 minimum
     - spine register clock to output at SS about 80 ps, up to about 200 um
       of buffered spine wire to the tile edge about 300 ps, and 30 ps of
       skew between the spine's and the tile's registers, so about 410 ps,
       and the rest as margin
   * - outputs
     - 500 ps output delay (40%), 0 minimum
     - the same
   * - scan ports in ``shift``
     - 4.0 ns (40% of 10 ns)
     - the same share at the shift period

The minimum is 0, since a spine register may sit at the tile's edge. With
500 ps outside, a tile has 1250 - 500 - 30 = 720 ps from an input pin to its
first register, which is far more than the pin-to-register path needs. Each
tile assumes zero minimum delay at its ports, so it closes hold on its own
side without credit from the top, and flat timing checks the boundary.

The fill inputs' wire is longer than the 200 um of this derivation (above),
so those paths may take more than the outside share. Their delay from the
column register to the tile pin was not measured. The top is timed against
the tile's views and flat, not against the 40% split, and flat timing on the
eco variant of run top-route-2583fe0 reads +4.1 ps of setup at SS across the
hierarchy but fails on 5 boundary pins over their slew limit.

Tile boundary
~~~~~~~~~~~~~

A tile is closed on its own with the top's wire modelled at each pin, and its
views hold the top to the same figures, so that neither level relies on the
other's repair.

.. list-table::
   :header-rows: 1

   * - pins
     - tile constraint
     - view limit
     - derivation
   * - data inputs
     - BUFx2 driver with 14 fF of lumped wire (``set_load -max``), no wire
       at the minimum
     - 80 ps ``max_transition``
     - The placed top of the design at commit 7143c9a gives at most 71.8 ps
       at a tile input (``u_tile0/cfg_inject_col[0]``), because its repair
       holds every tile input to the views' 80 ps. A BUFx2 needs 14 fF to
       reach 80 ps on its slower edge (84 ps fall, 115 ps rise at SS on the
       placed tile), so the tile closes setup at or beyond every slew the top
       may deliver and hold at the fastest (about 11 ps).
   * - outputs
     - 40 fF at most, 5 fF at least
     - 40 fF ``max_capacitance``
     - The same placed top loads a tile output with at most 31.3 fF
       (``u_tile4/stat_latency[5]``, a status output) and a
       drain output with at most 22.6 fF. 40 fF leaves about 28% over the
       worst. A heavier net is a violation at the top, which its repair
       buffers.

The views are written from the routed tile at 10, 45 and 80 ps of input slew
and merged into tables over the constrained pin's transition, so the top
reads each setup and hold arc at the slew that it delivers. Each arc is also
raised by its pin's share of the tile's own 5% OCV and SRAM derates, which is
the pin's worst slack without the tile's derates less that with them, in the
tile's own constraints at that corner. The top's derates apply to the views'
delay arcs but not to their constraint arcs, and ``write_timing_model``
ignores the derates of its session, so this share was missing before (22 ps on
``fill_addr[4]`` at SS in run ``top-flat-eco-ce637ad``).

The outputs have no such correction. A view has one delay table for each
clock-to-output arc and edge, which ``write_timing_model`` fills from the late
analysis, so the top's hold checks read each tile output as late as its setup
checks do. In the tile alone, under the views' own constraints, the early
arrival at an output is 2 to 6.3% below the late one (``scan_out[1]`` at SS:
478.1 against 510.2 ps, ratio 0.937; 0.947 at FF). OpenSTA reads a Liberty
``ocv_derate`` group in the view but does not apply it, and sign-off takes one
view a corner, so the view cannot carry both. The routing ECO therefore
repairs hold with an early derate of 0.95 x 0.937 = 0.89 on the tiles' arcs,
which covers the worst output at every corner, and flat timing stays the
authority for hold out of a tile.

Placement results
~~~~~~~~~~~~~~~~~

These are trial figures from placement at SS, with ideal clocks, and every
SRAM figure in them rests on the derated typical views.

.. list-table::
   :header-rows: 1

   * - level, stage
     - netlist
     - WNS (ps)
     - TNS (ns)
     - hold (ps)
     - source
   * - tile, detailed placement
     - RVT only, commit a6a600b
     - -120.5
     -
     -
     - run tile-place-rvt (stage 17)
   * - tile, detailed placement
     - RVT only, commit 7df59da
     - -67.0
     - -2.94
     -
     - commit 7df59da
   * - top, placement on the tile's views
     - commit d43b4c0
     - -24.2
     -
     - +18.6 at FF
     - commit d43b4c0
   * - top, after global route
     - commit d43b4c0
     - -130
     -
     -
     - commit d43b4c0

The tile's worst path at commit 7df59da is the issue loop through the 256
full flags of the bank being read. The top had no overflow at global route,
and its -130 ps there is the reset fan-out across the spine. Both are being
fixed.

Power and IR drop
-----------------

The IR limit is 3% for each rail, shared as 2.5% for the top grid and 0.5%
inside a tile, because the drops of the two levels add. At the 0.70 V of the
typical corner used for the analysis, that is 21 mV in all, 17.5 mV for the top
and 3.5 mV for a tile.

.. list-table::
   :header-rows: 1

   * - item
     - count
     - each
     - power
   * - single-port SRAM (3 a tile)
     - 24
     - 5 mW
     - 120 mW
   * - 1R1W SRAM (2 a tile)
     - 16
     - 7 mW
     - 112 mW
   * - logic, 469,000 cells (estimate)
     -
     -
     - 171 mW
   * - total
     -
     -
     - 403 mW

The logic estimate was first made for 230,000 cells with 16% flops (36,800)
at 800 MHz and 0.70 V. The clock pin of DFFHQNx1 takes about 0.5 fJ on each
edge in the TT Liberty (29 mW), the clock net about 1.5 fF a flop (22 mW), and
data nodes toggle 20% of cycles at about 0.9 fJ each (33 mW), so 84 mW in all.
We scale it by cell count to the synthesised 8 x 55,427 + 24,600 cells. The
cluster then draws 403 mW over the 0.184 mm2 die, about 2.2 W/mm2, or 0.58 A
in each rail. A tile draws about 49 mW (70 mA). Sign-off's power check read
about 18% more, 474.8 mW for the cluster (run top-signoff-record-flat-ce637ad,
design of commit cda7435) and 58.2 mW for a tile (run tile-signoff-27a6a56),
which is about 2.6 W/mm2, or 0.68 A in each rail.

The top is fed where the chip's grid lands on the cluster's M9 straps, taken
as one 16 um pad footprint for each rail on a 50 um grid, never along whole
straps. We take VDD at (25 + 50i, 25 + 50j) um and VSS 25 um further in x and
y. Footprints that would cross the die's edge are left out, so the
705.712 x 260.56 um die has 70 VDD footprints (14 x 5) and 65 VSS footprints
(13 x 5). Each covers two M9 straps of its rail, fed at five points 4 um
apart, so sign-off's sources (``[power]`` in ``signoff/falun_mxu.toml``,
written by ``flow/falun_mxu/feeds.tcl``) are 700 VDD and 650 VSS points. A
footprint carries 8.2 mA (VDD) or 8.9 mA (VSS) at the estimate above, and
9.7 or 10.4 mA at sign-off's 474.8 mW.

The sign-off command's notes on ASAP7 grids record 1.3% of drop for such
feeds at 1.6 W/mm2, which scales to about 1.8% at 2.2 W/mm2 (estimate). The
estimate did not hold. The first grid read 3.79% on VDD and 4.08% on VSS
(run top-signoff-98cde06), and its straps were made denser (Power grid,
above). The built grid reads 1.32% on VDD (9.21 mV, at ``u_tile7``) and
1.25% on VSS (run top-signoff-record-flat-ce637ad, design of commit
cda7435), inside the 2.5% share. The drop of the current top (run
top-route-2583fe0) was not measured, because that run has no final variant.
The feed map is given to chip integration as a requirement.

A tile is fed only where the top's M6 straps land on its M5 pins, so that no
part of the path is left out of both analyses. A 1R1W macro draws 10 mA over
33.6 um, through at least two M5 straps of each net. The straps are 0.12 um
wide, so 3.86 ohm/um, taking M5 at 19.3 ohm/um for its 24 nm minimum width in
the platform's RC settings. With M6 feeds every 2.16 um, as built, the worst
strap segment drops (5 mA / 33.6 um) x 3.86 ohm/um x 2.16^2 / 8 = 0.34 mV.
The first grid took 4.32 um, which gives 1.3 mV, and at 8.64 um it would be
5.4 mV, more than the 3.5 mV share. The logic rails add well under 0.1 mV.
The tile's sign-off reads 0.35% (2.47 mV) on run tile-signoff-27a6a56, inside
the share.

Clocks, reset and test
----------------------

.. list-table::
   :header-rows: 1

   * - mode
     - ``clk``
     - ``pclk``
     - ``scan_en``, ``test_mode``
   * - ``func``
     - 1.25 ns
     - 10 ns
     - 0, 0
   * - ``shift``
     - 10 ns
     - 10 ns
     - 1, 1

``clk`` and ``pclk`` are asynchronous and meet only in ``mxu_cdc``, through
``mxu_sync`` cells. Each reset is synchronised by two stages in its own domain
at the west end of the spine and is then a synchronous reset. The ``clk``
reset reaches every tile's ``rst_n`` through the same number of spine register
stages, so all tiles leave reset in the same cycle. While ``test_mode`` is 1
the synchronisers are bypassed.

Clock gates (``mxu_icg`` on the ASAP7 ICG) sit in the tiles and in the
cluster's drain buffers. Each tile has one on each weight bank of each column
(eight) and one on the datapath when the tile is idle. Each five-row drain
buffer has one on each row register, because enable muxes on 136 bits would
cost more cells. That makes 72 gates in the tiles and 40 in the cluster
logic. Every gate is also enabled while its reset is asserted, so that the
synchronous reset reaches the registers behind it, and ``scan_en`` opens
every gate. A gate sits near the root of its branch
and gets its clock early, so its enable comes straight from a register.

Scan is full scan with synchronous resets. Each tile has eight chains of about
760 flops (6,118 flops in the synthesised tile, commit 7df59da), and the top
has four, three on ``clk`` and one on ``pclk``, so no chain crosses a clock
domain. ``tile_scan_in`` is broadcast to all eight tiles and every tile
chain has its own output. ASAP7's scan flop has only an inverting output, so
chains may invert. No chain ends on the first stage of a synchroniser.
At the top, the flops of each clock gate follow each other along a chain,
so that a shift path crosses between branches of the clock tree once a
gate. Ordered by place alone, the chains crossed between the drain
buffers' gated entries at most stages and took about 9,000 hold buffers.

Threshold voltage
-----------------

The flow reads a copy of the ASAP7 platform under ``build/`` from which a
script has removed every SLVT view, so no SLVT cell can appear at either
level. Synthesis maps to RVT alone. LVT is used only as a timing-repair swap
of a cell on a failing path, where it gives 0.74 to 0.81 of the RVT delay at
SS (INVx1, BUFx2 and NAND2x1 at the table point above).

The specification asks for at least 25% RVT cells in the tile and at the top.
Flops and clock buffers make only about 11 to 16% of a tile's cells, so a
synthesis that mapped logic to LVT would fall short even with every flop in
RVT. RVT
synthesis starts at 100%, and repair would have to swap three quarters of the
cells to break the floor. A script counts the cells by Vt at each level after
synthesis and after each repair, and fails on any SLVT cell or on less than
25% RVT.
