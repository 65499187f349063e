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
saved activations and the still-loaded weights.

A pass streams up to 128 vectors of one activation bank through one weight
set. The first pass of an output tile writes its rows, later passes add to
them, and the last pass marks them for drain.

Latency is 18 cycles from activation read to commit, against 22 allowed, which
leaves four stages for timing fixes.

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
peak or better. At P = 8 that is 8 / 9, or at least 228 MACs a cycle across
the whole output tile.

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

Pass P fills cycles 1 to 24 without a gap, so one vector a cycle needs passes
of at least 24 vectors. Shorter passes give correct results at a lower rate.
The throughput workload uses 128-vector passes.

Fill budget
~~~~~~~~~~~

The fill path delivers one 64-bit word a cycle, shared by all tiles.
Activation words and descriptors can be broadcast, but each tile has its own
weights. A 128-vector pass with no reuse of activations needs:

.. list-table::
   :header-rows: 1

   * - words
     - count
   * - activation vectors, broadcast
     - 128
   * - weight set, 4 words for each of 8 tiles
     - 32
   * - descriptor, broadcast
     - 1
   * - total, against 128 cycles
     - 161

Without reuse the fill path falls 161 - 128 = 33 words behind on every pass.
Starting with both activation banks full (2 x 256 = 512 vectors), that stock
lasts 512 / 33 = 15.5 passes, so 15 whole passes (1,920 cycles) run at 256 MACs a
cycle. After that the fill path sets the rate at 128 / 161 of the peak, about
204 MACs a cycle. Once each activation vector serves at least two passes, two
passes need 128 + 2 x 33 = 194 words in 256 cycles, and 256 MACs a cycle
holds indefinitely.

Drain budget
~~~~~~~~~~~~

The drain port carries one row a cycle for all eight tiles. An output tile of
P passes of 128 vectors gives 128 rows from each tile every 128 x P cycles,
which is 8 / P rows a cycle for the cluster. The drain port keeps up when
P >= 8, so workloads that measure the rate across whole output tiles use at
least eight passes per output tile.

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

Tile floorplan
--------------

The tile's size follows from 56% utilization, counted as standard cells and
macros over the core. The cell area is an estimate until the first synthesis
replaces it. The macro sizes are from the kit's LEF files.

.. list-table::
   :header-rows: 1

   * - item
     - size
     - area (um2)
   * - standard cells, 27,000 at about 0.14 um2 (estimate)
     -
     - 3,780
   * - 2 x fakeram_256x64 (activation banks)
     - 16.72 x 42.0 um
     - 1,404
   * - 1 x fakeram7_128x64 (weights)
     - 16.72 x 21.6 um
     - 361
   * - 2 x fakeregfile_128x64 (partial sums)
     - 8.36 x 33.6 um
     - 562
   * - total
     -
     - 6,107
   * - core at 56%
     -
     - 10,906

The two activation SRAMs are stacked on the west edge, and they set the core
height. They may not abut. Each has full-width M4 supply stripes along its
north and south edges (VSS at 0 to 0.096 um, VDD at 41.856 to 41.952 um), so
abutted macros would leave 48 nm between a VDD and a VSS stripe where the
wide-metal rule of M4 asks for 72 nm. With a 1.08 um halo above and below each
macro the stack is 1.08 + 42.0 + 2.16 + 42.0 + 1.08 = 88.32 um, rounded up to
328 rows of 0.27 um.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - core height, 328 rows
     - 88.56 um
   * - core width, 10,906 / 88.56 rounded to 2,280 sites of 0.054 um
     - 123.12 um
   * - utilization, 6,107 / (123.12 x 88.56)
     - 56.0%
   * - core aspect ratio
     - 1.39 to 1
   * - die, with 1.08 um from core to die edge on every side
     - 125.28 x 90.72 um

Macro placement
~~~~~~~~~~~~~~~

The placement follows the data flow. Activations enter the array from the
west, weights from the north, and sums leave to the south.

- The activation SRAMs are stacked on the west edge, mirrored (MY) so that
  their pins face east into the feeder.
- The weight SRAM sits on the north edge above the array's columns, R0 with
  its pins facing west, and the sequencer is placed on its pin side.
- The PE array is in the middle, rows running east and columns running south.
  The residue lanes sit beside the datapath registers they follow.
- The checker and accumulator lie along the south of the array, between it and
  the pins.
- The 1R1W SRAMs are stacked on the east edge from the south corner, R0, pins
  facing west into the accumulator.

All macro pins are on M4 along one vertical edge. The pin-side halo keeps the
M4 escape routes clear, and the hold buffers that the SRAM inputs need (about
five a pin, 50 ps at every corner) go in the rows just beyond it. There are
about 380 such inputs with the write masks tied, so about 1,900 buffers of
0.058 um2 (110 um2, estimate).

.. list-table::
   :header-rows: 1

   * - macro
     - place
     - orientation
     - pins face
     - halo north
     - halo south
     - halo east
     - halo west
   * - fakeram_256x64 (2)
     - west edge, stacked
     - MY
     - east
     - 1.08 um
     - 1.08 um
     - 2.16 um
     - 0
   * - fakeram7_128x64
     - north edge
     - R0
     - west
     - 0
     - 1.08 um
     - 1.08 um
     - 2.16 um
   * - fakeregfile_128x64 (2)
     - east edge, stacked from the south corner
     - R0
     - west
     - 1.08 um
     - 1.08 um
     - 0
     - 2.16 um

The macros and their halos block about 2,900 um2, leaving about 8,000 um2 for
the 3,780 um2 of cells (47%). Scan adds about 12% and the clock tree and
repair a further 8 to 24%, which takes the free area to 57 to 65%. The first
placement will show where in that range the tile lies.

Pins
~~~~

In its own frame, which is how the top row places it, the tile has all its
pins on the south edge, facing the spine. We count 267 ports from the tile
port table of *Falun-MXU interface*.

.. list-table::
   :header-rows: 1

   * - group
     - pins
     - place on the south edge
   * - ``fill_*`` (77 in, ``fill_credit`` out)
     - 78
     - west half
   * - ``cfg_*``, ``stat_*``, ``err_*``
     - 31
     - west half
   * - ``rst_n``, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - 19
     - west half
   * - ``clk``
     - 1
     - middle
   * - ``drain_*`` (137 out, ``drain_credit`` in)
     - 138
     - east half
   * - total
     - 267
     -

The pins are on M5, the vertical layer that can leave a horizontal edge. The
M5 pitch in the technology LEF is 48 nm (as is M4's), so the 123.12 um edge
has 2,565 tracks. The supply straps take about 17% of them, and one pin on
every fourth track leaves about 530 places. The east half has about 265 for
the 138 drain pins and the west half the same for 128, so both halves fit
with room to spread the pins between straps.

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
     - every row boundary
     - cell rails
   * - M4
     - horizontal
     - 0.12 um
     - 4.32 um
     - straps over the cell area, stopped at the halos
   * - M5
     - vertical
     - 0.216 um
     - 4.32 um
     - straps over the whole tile, supply pins

The M5 straps are the tile's supply pins, so that the top reaches them from M6.
Over a macro the M5 straps connect to the macro's own M4 stripes. The straps are
offset so that two of each net cross each 1R1W macro.

Top floorplan
-------------

The top has two rows of four tiles around a central spine. The top row is
placed R0 and the bottom row MX, so that all tile pins face the spine. Plain
channels of 10 um separate the tiles in a row.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - width, 5 + 4 x 125.28 + 3 x 10 + 5
     - 541.12 um
   * - height, 8 (north strip) + 90.72 + 24 (spine) + 90.72 + 5
     - 218.44 um
   * - die area
     - 0.118 mm2
   * - tile x origins
     - 5.00, 140.28, 275.56, 410.84 um
   * - middle channel
     - 265.56 to 275.56 um

The spine height is set by the wires along it. At its busiest point it
carries two drain buses (2 x 140 wires), a fill word with its address, kind
and mask (85) and the tiles' side and scan wires toward the west end (about
150), so about 520 wires. M4 and M6 give 500 + 375 = 875 horizontal tracks in
24 um, about 60% used before the M6 straps. At 16 um it would be 90%. The top
logic (14,000 cells, about 1,960 um2, estimate) fits the spine easily.

The north strip holds the fabric port buffers and skid registers. About 600
port and skid flops with their muxes (about 300 um2, estimate) sit under the
75 um of north pins at about 50% in an 8 um strip. Fill and drain reach the
spine centre over the top row on M6 and M7, or through the middle channel.
The west end of the spine holds the APB bank, the crossing, the reset
synchronisers and the fault logic, beside their pins.

Top pins
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - pins
   * - north
     - ``clk``, ``fill_*`` (151), ``drain_*`` (141)
     - 293
   * - west
     - ``rst_n``, ``pclk``, ``presetn``, ``apb_*`` (81), ``fault_*`` (10), test (82)
     - 176

North pins are on M7 (64 nm pitch), so the 541 um edge has about 8,450 tracks.
At one pin on every fourth track the 293 pins take about 75 um in the middle of
the edge, fill to the west of ``clk`` and drain to the east. The 176 west pins
on M6 take about 45 um, centred on the spine.

Clock trunk
~~~~~~~~~~~

``clk`` enters at the middle of the north edge (x = 270.56 um). Its trunk runs
down the middle channel into the spine, then east and west. It splits at
x = 270.56 +/- 135.28 um and again 67.64 um either side of those points, which
puts the final taps at the tile centres (67.64, 202.92, 338.20 and 473.48 um).
Each final tap drives the clock pins of the top and bottom tile of its column,
which face each other across the spine, so every tile clock pin has the same
wire length from the root. The spine's registers hang on the same trunk.
``pclk`` serves only the west end.

Sign-off holds the clock arrivals of the registers on ``clk`` ports (the north
strip and the fault outputs at the west end) to its port-skew window around
their mean (for ASAP7, 5% of the period or 30 ps), so the tree balances these
two groups against each other.

Power grid
~~~~~~~~~~

Power is an M8 and M9 mesh over the whole die, tied down through M7 and M6
straps to the tiles' M5 pins and the spine's rails. M8 and M9 carry no
signals, so signals route on M1 to M7.

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - width
     - pitch for each net
   * - M6
     - horizontal
     - 0.288 um
     - 5.4 um
   * - M7
     - vertical
     - 0.544 um
     - 10.8 um
   * - M8
     - horizontal
     - 1.6 um
     - 10 um
   * - M9
     - vertical
     - 1.6 um
     - 10 um

The M6 pitch is set by the tile's share of the drop (below). At 10 um for
each net on M9, every 16 um pad footprint covers a strap of its own rail.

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
within 10% of unity.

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
     - 0.69
     - 0.72 x 0.95, late at the 10% minimum

The SRAM clock to output is then 331 ps late at SS and 150 ps early at FF.
These SRAM figures, and every budget that uses them, are estimates.

Long paths
~~~~~~~~~~

The budgets below are estimates at SS for RVT cells, using the same table
point as above (register clock to output 122 ps, setup 25 ps, NAND2 about
45 ps, XOR2 about 56 ps, AO21 about 65 ps, a 3:2 counter level about 125 ps).
The first synthesis replaces them.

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
   * - accumulator read and add, SRAM to new-sum register
     - 331 SRAM clock to output at SS, 50 wire and buffer, 150 forwarding
       and first-pass select, 437 for the 32-bit add, 25 setup
     - 1,056
     - 194
   * - adder check, new-sum register to verdict register
     - 122 launch, 480 for the residue of 32 bits, 100 compare and merge,
       25 setup
     - 793
     - 457
   * - write, write register to 1R1W inputs
     - 122 launch, 30 wire, about 175 of hold buffers, 76 SRAM setup (50 x 1.52)
     - 449
     - 800

The multiply is the tightest step. If it does not close, the product is
registered in carry-save form. That moves the 370 ps carry-propagate add out of
the multiply and adds one 3:2 level (125 ps) to the PE add, which keeps both
steps near 480 ps of slack and keeps the add in one cycle. The forwarding
selects in the accumulator are decoded a cycle ahead and registered, so only
the data mux is on the read path.

Port budgets
~~~~~~~~~~~~

Every top port is registered at the edge, so each budget covers one register
and the wire to the pin.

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

The fill tree is registered at the north strip, at the spine centre, at
x = 270.56 +/- 135.28 um and at each tile column, so no stage spans more than
about 135 um of wire. The drain merge tree uses the same stages in the other
direction. The tile's port budgets follow from the last stage, a spine
register within 50 um of the tile pins.

.. list-table::
   :header-rows: 1

   * - tile ports
     - budget
     - derivation
   * - inputs
     - 375 ps input delay (30%), 0 minimum
     - spine register clock to output 122, driver 70, 50 um of wire 30, OCV 11,
       so 233 ps, plus 140 ps for the difference between the spine's and the
       tile's clock arrival
   * - outputs
     - 375 ps output delay (30%), 0 minimum
     - 50 um of wire 30, buffer 70, spine register setup 25, OCV 6, so 131 ps,
       plus the same 140 ps, and the rest kept at the top
   * - scan ports in ``shift``
     - 3.0 ns (30% of 10 ns)
     - as above at the shift period

With 375 ps outside, a tile has 845 ps from an input pin to its first register,
which is far more than the pin-to-register path needs. Each tile assumes zero
minimum delay at its ports, so it closes hold on its own side without credit
from the top, and flat timing checks the boundary.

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
   * - logic, 230,000 cells (estimate)
     -
     -
     - 84 mW
   * - total
     -
     -
     - 316 mW

The logic estimate uses 16% flops (36,800) at 800 MHz and 0.70 V. The clock pin
of DFFHQNx1 takes about 0.5 fJ on each edge in the TT Liberty (29 mW), the
clock net about 1.5 fF a flop (22 mW), and data nodes toggle 20% of cycles at
about 0.9 fJ each (33 mW). The cluster then draws 316 mW over 0.118 mm2, about
2.7 W/mm2, or 0.45 A in each rail. A tile draws about 39 mW (55 mA).

The top is fed where the chip's grid lands on the cluster's M9 straps, taken
as one 16 um pad footprint for each rail on a 50 um grid, never along whole
straps. We take VDD at (25 + 50i, 25 + 50j) um and VSS 25 um further in x and
y, which gives 44 VDD and 40 VSS footprints, about 10 mA each. The sign-off
command's notes on ASAP7 grids record 1.3% of drop for such feeds at
1.6 W/mm2, which scales to about 2.2% at 2.7 W/mm2 (estimate). That is inside
the 2.5% share with little margin, so the feed map is given to chip
integration as a requirement.

A tile is fed only where the top's M6 straps land on its M5 pins, so that no
part of the path is left out of both analyses. A 1R1W macro draws 10 mA over
33.6 um, through two M5 straps of each net. With M6 feeds every 5.4 um, the
worst strap segment drops (5 mA / 33.6 um) x 2.1 ohm/um x 5.4^2 / 8 = 1.2 mV,
taking M5 at 19.3 ohm/um for its 24 nm minimum width in the platform's RC
settings.
At 10.8 um it would be 4.6 mV, more than the 3.5 mV share, so the top's M6
pitch over the tiles is 5.4 um for each net. The logic rails add well under
0.1 mV.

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

Clock gates (``mxu_icg`` on the ASAP7 ICG) sit only in the tiles. Each tile
has one on each column's shadow-weight load (four) and one on the datapath
when the tile is idle, 40 in the cluster. Every gate is also enabled while its
reset is asserted, so that the synchronous reset reaches the registers behind
it, and ``scan_en`` opens every gate. A gate sits near the root of its branch
and gets its clock early, so its enable comes straight from a register.

Scan is full scan with synchronous resets. Each tile has eight chains of about
540 flops (16% of 27,000 cells, estimate), and the top has four, three on
``clk`` and one on ``pclk``, so no chain crosses a clock domain. ``tile_scan_in``
is broadcast to all eight tiles and every tile chain has its own output.
ASAP7's scan flop has only an inverting output, so chains may invert. No
chain ends on the first stage of a synchroniser.

Threshold voltage
-----------------

The flow reads a copy of the ASAP7 platform under ``build/`` from which a
script has removed every SLVT view, so no SLVT cell can appear at either
level. Synthesis maps to RVT alone. LVT is used only as a timing-repair swap
of a cell on a failing path, where it gives 0.74 to 0.81 of the RVT delay at
SS (INVx1, BUFx2 and NAND2x1 at the table point above).

The specification asks for at least 25% RVT cells in the tile and at the top.
Flops and clock buffers make only about 16% of a tile's cells, so a synthesis
that mapped logic to LVT would fall short even with every flop in RVT. RVT
synthesis starts at 100%, and repair would have to swap three quarters of the
cells to break the floor. A script counts the cells by Vt at each level after
synthesis and after each repair, and fails on any SLVT cell or on less than
25% RVT.
