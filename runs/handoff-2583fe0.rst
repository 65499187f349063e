Hand-off of both levels, run top-route-2583fe0
==============================================

``make handoff HANDOFF_CPUS=0-5 HANDOFF_THREADS=6`` on the tile of run
``tile-route-27a6a56`` (sign-off output of run ``tile-signoff-27a6a56``) and the
top's final ecof variant of run ``top-route-2583fe0`` (sign-off output of its
second sign-off, ``runs/top-signoff-ecof-2583fe0.rst``). Both levels were
collected and listed; the manifests record the top's verdict as FAIL.

::

   handoff: mxu_tile: 32 files listed in build/handoff/mxu_tile/manifest.json, sign-off PASS
   handoff: falun_mxu: 31 files listed in build/handoff/falun_mxu/manifest.json, sign-off FAIL
   handoff: both levels in build/handoff

The first try stopped on the top: the hand-off took the first path of each
timing report as its worst, and the top's reports list the path groups in
turn, so ``func_SS_setup.rpt`` read 132.3 ps against sign-off's 15.5 ps. It
now takes the worst of all paths in the report.

Timing (``reports/timing.txt`` of the top)::

   mode   corner check   slack ps paths  worst path
   func   SS     setup       15.5    15  u_fill.g_column[3].data[31]$_DFF_P_ -> u_tile4
   func   SS     hold        12.2    10  u_fill.root_data[33]$_DFF_P_ -> u_fill.g_column[0].half_data[33]$_DFF_P_
   func   FF     setup      278.1    15  drain_ready -> u_drain.u_skid.out_data[16]$_SDFFE_PN0P_
   func   FF     hold         7.3    10  u_drain.u_skid.skid_data[38]$_DFFE_PN_ -> u_drain.u_skid.out_data[38]$_SDFFE_PN0P_
   shift  SS     setup     5065.1    15  apb_paddr[8] -> u_cdc.access_index[5]$_DFFE_PP_
   shift  FF     hold         7.3    10  u_drain.u_skid.skid_data[38]$_DFFE_PN_ -> u_drain.u_skid.out_data[38]$_SDFFE_PN0P_

IR (``reports/ir.txt``)::

   rail   drop mV  % supply     pins  worst pin
   VDD      9.212     1.316   163701  u_tile7 VDD on M1 at (617.3100, 60.8900)
   VSS      8.742     1.249   163701  u_tile7 VSS on M1 at (617.1180, 60.8900)
   mxu_tile                 8    58.21   465.65  its own run (build/signoff/mxu_tile/report.json)

Threshold voltage (``reports/vt.txt``)::

   cluster logic   RVT 40,469 (98.1%)   LVT 802 (1.9%)     SLVT 0
   with the tiles  RVT 549,557 (99.2%)  LVT 4,490 (0.8%)   SLVT 0

The tile's excerpts are in ``runs/handoff-62c1239.rst``. The cluster's
abstract and its Liberty models at SS and FF were written and read back in
OpenROAD only; no chip-level tool read them, and the LVS netlist has not been
through an LVS run.
