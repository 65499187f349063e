Threshold-voltage ECO on run top-route-8deb7de
==============================================

``make top-eco TOP_CPUS=14`` (one core, eight threads), flow of commit
07d68c1, on the routed top of run top-route-8deb7de (work folder
``build/flow/falun_mxu-nb``). ``flow/falun_mxu/eco.tcl`` reads the final
database and its SPEF for both corners, runs a fresh global route for the
router's callbacks, swaps cells from RVT to LVT on setup paths with
``repair_timing -setup -sequence vt_swap`` (every move that would change a
wire barred), proves that no instance was added, removed or moved and that
each changed master is the other Vt of the same cell, and writes
``6_1_fill.odb`` of the eco variant; the flow's own final report and GDS
steps follow.

Three tries on the way (commits 93ef248 to 07d68c1)::

   no global route:   Signal 11 in grt::GlobalRouter::addDirtyNet from odb::dbInst::swapMaster
   hold walk:         Assertion '__n < this->size()' failed, sta::Path::prevArc from
                      sta::Properties::getProperty(PathEnd*), before any swap
   committed form:    ECO: 57 cells changed Vt; no instance added, removed or moved
                      worst slack max -140.3 before, 0.2 after (ps, on the flow's SPEF)

The proof was seen to fail once: a copy of the script that sized one buffer
up (BUFx2 to BUFx4) after the repair stopped with
``[ERROR FLW-0965] place11292 went from BUFx2_ASAP7_75t_R to BUFx4_ASAP7_75t_R,
not its other Vt`` (on the global-route database of trial 1 of record
top-trial-placed-views, views of the placed tile).

The flow's final report on the eco variant, extracted again::

                              base (top-route-8deb7de)   eco
   wns max                    -140.27                     0.00 (worst path +2.90)
   setup violation count      53                          0
   max slew violation count   94                          56
   hold violation count       232                         232
   worst hold                 -41.92 at FF                -38.84 at FF

Setup closes with no new cell and no new wire; hold, which needs added
delay, is untouched. No sign-off run was made on the eco variant.

The ECO's database had lost wires
---------------------------------

The same ECO on run top-route-684904d was followed by the flat timing
check, which stopped on::

   FAIL: func slow: 110 loaded drivers without parasitics, first _27787_/Y

A count on that run's eco ``6_final.odb`` found 110 signal nets with no
wire (``_00173_``, ``_00737_``, ``_01174_``, ...), against none in its base
``6_final.odb``: something in the ECO session (the swaps, or the global
router's callbacks on them) destroyed their wires, and the proof, which
compared instances only, did not see it. The final report then timed
those nets without parasitics, and the GDS lacks their wires. This run's own eco
database was not counted; made by the same script, its figures above
(setup met, 56 slew pins) are not taken either. The proof now also requires every routed net to keep
its wire (FLW-0966). A one-cell test on run top-route-684904d's final
database, in the same kind of session (a fresh global route, a placement
estimate), swapped one BUFx4 to its LVT twin with ``replace_cell``, and
both of its nets kept their wires::

   WEXP before clk_reg_2_213441 wire 1
   WEXP after replace_cell clk_reg_2_213441 wire 1

So the wires are lost inside ``repair_timing``, not by the swap itself;
which of its steps does it was not found.
