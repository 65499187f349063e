Mutants at both levels on the current bench
===========================================

We ran sign-off's mutants check at both levels in a clone of commit
5b9c047 (RTL frozen at 98cde06, bench as of commit 8185ead), four threads
each, one level after the other, with the draw that ``signoff/*.toml``
gives (no ``--seed``). The draw is the same as in the earlier runs, so
the mutant numbers match those in the README and in run
``tile-signoff-98cde06``.

.. list-table::
   :header-rows: 1

   * - level
     - command
     - time (UTC, 22 December)
   * - top
     - ``signoff run signoff/falun_mxu.toml --only mutants -j 4 --out /var/cache/falun-mxu/mut10-top``
     - 13:32:15 to 13:46:17 (the check 839 s)
   * - tile
     - ``signoff run signoff/mxu_tile.toml --only mutants -j 4 --out /var/cache/falun-mxu/mut10-tile``
     - 13:47:18 to 13:52:48 (the check 329 s)

Both passed::

   top   PASS  mutants      2 of 2 items passed, 839 s
         all      93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent, 1 set aside)
         control  95 % (at least 70), 19 of 20 caught (1 others proved equivalent)
         SIGNOFF PARTIAL falun_mxu (not signed off): 1 passed; not run: lock, design, bench, ...
   tile  PASS  mutants      2 of 2 items passed, 329 s
         all      96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent, 1 set aside)
         control  90 % (at least 70), 18 of 20 caught (1 others proved equivalent)
         SIGNOFF PARTIAL mxu_tile (not signed off): 1 passed; not run: lock, design, bench, ...

A caught mutant either failed a run or hung it (the watchdog). From
``mutants/mutants.csv`` of each run:

.. list-table::
   :header-rows: 1

   * - level, draw
     - drawn
     - set aside or proved equivalent
     - counted
     - failed
     - hung
     - survived
   * - top, all
     - 31
     - 1 (20, scan mode)
     - 30
     - 10
     - 18
     - 2 (5, 22)
   * - top, control
     - 21
     - 1 (103, proved)
     - 20
     - 7
     - 12
     - 1 (94)
   * - tile, all
     - 31
     - 1 (13, weight address bit)
     - 30
     - 13
     - 16
     - 1 (0)
   * - tile, control
     - 21
     - 1 (96, proved)
     - 20
     - 9
     - 9
     - 2 (95, 97)

The tile's draw mutates ``dut.u_tile0`` inside the top's bench.

Survivors
---------

None of the six can be seen at the ports. Each reason below is argued
from the RTL and not proved. Sign-off's own proof left 0, 5, 22, 94 and
97 undecided (for 0 it found no difference within 7 frames), and for 95
it reported a difference, which lies at the weight macro's ``ce`` pin
with ``test_mode`` at 1.

.. list-table::
   :header-rows: 1

   * - level
     - id
     - place
     - mutation
     - seen at the ports
     - reason
   * - top
     - 5
     - ``rtl/mxu_tile.sv:256``
     - reset value of ``hold`` in ``u_tile2`` is 29, not 31
     - no
     - the datapath gate closes two cycles sooner after a reset with no work in flight
   * - top
     - 22
     - ``rtl/mxu_clk_regs.sv:89``
     - reset value of ``inject_valid[2]`` is 1
     - no
     - one ``inject_load`` in tile 2 after reset, which loads injection off
   * - top
     - 94
     - ``rtl/mxu_drain_ctrl.sv:246``
     - ``reading`` stuck at 1 as the load enable of ``drain_row`` in ``u_tile1``
     - no
     - differs only before the tile's first drain read since power-up
   * - tile
     - 0
     - ``rtl/mxu_seq.sv:545``
     - ``act_held[0]`` stuck at 1 in ``act_held != 2'd0``
     - no
     - the term decides only for a fenced slot with no activation word held, which cannot occur
   * - tile
     - 95
     - ``rtl/mxu_seq.sv:448``
     - ``test_mode`` stuck at 0 in the weight macro's ``ce``
     - no
     - test mode only, where the partial-sum macros neither read nor write
   * - tile
     - 97
     - ``rtl/mxu_drain_ctrl.sv:246``
     - as top 94, in ``u_tile0``
     - no
     - as top 94

Survivor 5 (top). ``hold`` only sets how long the datapath clock stays
open once ``activity`` has fallen. Every input of the gated domain is
preceded by a term of ``activity`` at least one cycle earlier: a fill
word by a beat in the input buffer, an issue by ``passes_queued``, a
weight load by the descriptor beat at the buffer head, an injection by
``inject_valid_q`` and a drain read by ``rows_waiting``. So ``hold`` is 31
whenever the gated domain has work, whatever its reset value. After a
reset nothing is in flight, and the gate closes after 29 idle cycles
instead of 31 with every valid bit of the datapath at 0.

Survivor 22 (top). ``inject_valid`` in ``mxu_clk_regs`` and the tile's
``reset_n`` are both registered from ``clk_rst_n`` and leave reset at the
same edge. Tile 2's ``inject_valid_q`` is held at 0 during reset and
takes the stuck 1 for one cycle after it, so ``inject_load`` pulses once.
The ``inject`` register is reset in the same cycle, and its fields reach
the tile through the same two registers as the valid, so the pulse loads
mode 0. That leaves ``inject_once``, ``inject_persist`` and
``inject_weight_pending`` at their reset values. Only the unreset target
registers (``target``, ``target_col``, ``target_row``, ``target_bit``,
``inject_column``, ``inject_mask``) change, and they are read only while
an injection is on, which needs another ``inject_load`` that reloads them.
The extra ``inject_valid_q`` also keeps the datapath clock open two more
cycles, which survivor 5's argument covers.

Survivors 94 (top) and 97 (tile). ``reading_row`` loads at each read
grant, and ``drain_row`` at the edge after it, so the real ``drain_row``
always equals ``reading_row`` two cycles after a grant and holds it until
the next. With the enable stuck on, ``drain_row`` copies ``reading_row``
every cycle, and the two agree from the first grant after power-up on.
Before it, both are unreset registers holding their power-up values, and
``drain_valid`` is 0. The top's drain buffer takes the tile's row only
with ``drain_valid``, so the change never reaches the top's ports. This
is stronger than the README's reason (same values whenever
``drain_valid`` is 1).

Survivor 0 (tile). The mutated term changes ``act_clear`` only when the
candidate's slot has ``act_fence`` above 0 while the activation stage
holds no word. A slot's fence is loaded with the stage's pending words
when its descriptor enters and falls with each word written, while the
stage's count falls by the same words and is refilled to 2 only when free.
So the fence of a slot in use never exceeds the words held. The one
exception would be a flush, but the stage is flushed only under
``fill_drop``, which follows an abort that has emptied every slot and
during which no descriptor enters. We checked this on the bench, not only
on paper (below).

Survivor 95 (tile). The bench holds ``test_mode`` at 0, and the interface
keeps it for scan. With ``test_mode`` at 1 the mutant lets the weight
macro read and write, so the array computes with other weights. The
partial-sum macros have ``~test_mode`` on both ``ren`` and ``wen``, so
``drain_data`` cannot change, and the residue checks stay consistent,
since the residues come from the same loaded words. Only a scan capture
of ``load_data`` in the stitched netlist could show it, which the RTL
bench does not have.

Compared with the README, the survivors are the same six that it lists
as not visible at the ports, and none of the reasons conflicts with it.
Top 29 is now caught (``test=review``), and so are the tile's 15, 17,
25, 90, 99 and 104, by the checks of commit 8185ead (``test=review``,
``workload``, ``review``, ``faults``, ``weight`` and ``review``).

Probe for survivor 0
--------------------

In a scratch copy of the RTL (not committed), ``mxu_seq`` was given a
probe that calls ``$error`` when a slot in use has a fence above
``act_held``, or when the candidate's slot is fenced while ``act_held``
is 0. Built with ``make sim``'s Verilator command and run on the twelve
runs, every run passed and the probe never fired in any of the eight
tiles (15.56 s in all). In Verilator ``$error`` stops the run, so a probe
that fired could not have passed. On a second copy in which the plusarg
``+probe_bad`` stops the fence from counting down, the probe fires in the
workload and weight runs, and without the plusarg the workload run of that
copy passes::

   [6402.0 ns] %Error: mxu_seq.sv:554: Assertion failed in falun_mxu_tb.dut.u_tile0.u_seq.unnamedblk3:
               probe: slot 0 fence 1 above 0 words held
   [1134.0 ns] %Error: mxu_seq.sv:554: Assertion failed in falun_mxu_tb.dut.u_tile4.u_seq.unnamedblk3:
               probe: slot 0 fence 1 above 0 words held

Test proposals
--------------

None. No survivor of either draw can be seen at the ports, so no bench
run can catch one, and none is proposed.

Not run or not checked
----------------------

- Only the default draw was run at each level (no ``--seed``).
- The reasons for 5, 22, 94, 95 and 97 are argued, not proved, and no
  probe was run for them. The probe for 0 covers the bench's stimulus
  only.
- No formal proof of our own was made for any survivor.
