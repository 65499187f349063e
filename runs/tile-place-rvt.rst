Tile placement with RVT-only synthesis
======================================

An earlier placement of the tile read +48 ps at SS, but its netlist was
34.5% LVT: the make rule of the placement stage ran synthesis again under
the flow's own don't-use list, which admits LVT. ``mk/flow.mk`` now runs
only ORFS's ``do-`` steps after synthesis, and this run (commit a6a600b,
``make tile-dplace`` in a clean checkout, 8 threads, 26 minutes) is the
first with an RVT-only netlist.

::

   3_detailed_place.rpt   worst slack max -120.52
   Startpoint: u_check_acc/sum17[0][6]$_DFF_P_
   Endpoint: u_check_acc/commit_valid$_SDFF_PN0_
   Design area 9609 um^2 56% utilization.

The failing path is the accumulator's stage 17: the 32-bit add, the
residue of the new sum, the compare and the commit decision in one cycle.
Repair cannot recover 120 ps there without LVT on most of the path, and
the RVT floor is better kept with a pipeline change.

We moved the adder's residue check to stage 18 (commit 7df59da). Stage 17
now adds and registers the new sum with its predicted residue, and stage
18 checks the registered sum and gates the write, so the latency stays 18
cycles. The accumulator's Murphi model was changed to match and passes.
The next tile run is on that RTL.

The second path (-4.4 ps) runs from the fill buffer's head register to
the activation SRAM's write data.
