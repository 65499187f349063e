Hand-off of both levels at commit 784cfe9
=========================================

``make handoff`` (4 threads on cores 0 to 3) at commit 784cfe9, on the tile
of run ``tile-route-27a6a56`` (sign-off output of run
``tile-signoff-27a6a56``) and the top's final ecobf variant of run
``top-eco-balance-2583fe0`` (sign-off output of
``runs/top-signoff-ecobf-2583fe0.rst``). Both levels were collected and
listed, and both manifests record SIGNOFF PASS.

::

   handoff: mxu_tile: 32 files listed in build/handoff/mxu_tile/manifest.json, sign-off PASS
   handoff: falun_mxu: 31 files listed in build/handoff/falun_mxu/manifest.json, sign-off PASS
   handoff: both levels in build/handoff

Timing (``reports/timing.txt`` of the top)::

   mode   corner check   slack ps paths  worst path
   func   SS     setup       15.8    15  u_fill.g_column[3].data[31]$_DFF_P_ -> u_tile4
   func   SS     hold        12.1    10  u_drain.g_buffer[7].u_buffer.out_data[83]$_DFF_P_ -> ...write_ptr[1]$_SDFFE_PN0P_
   func   FF     setup      269.8    15  fill_valid -> u_fill.u_skid.out_data[127]$_DFFE_PP_
   func   FF     hold         9.7    10  scan_in[3] -> u_regs.apb_prdata[9]$_SDFF_PP0_
   shift  SS     setup     5065.1    15  apb_paddr[8] -> u_cdc.access_index[5]$_DFFE_PP_
   shift  FF     hold         9.7    10  scan_in[3] -> u_regs.apb_prdata[9]$_SDFF_PP0_

IR (``reports/ir.txt``)::

   rail   drop mV  % supply     pins  worst pin
   VDD      9.212     1.316   163931  u_tile7 VDD on M1 at (617.3100, 60.8900)
   VSS      8.742     1.249   163931  u_tile7 VSS on M1 at (617.1180, 60.8900)

Threshold voltage (``reports/vt.txt``)::

   cluster logic   RVT 40,667 (97.9%)   LVT 870 (2.1%)     SLVT 0
   with the tiles  RVT 549,755 (99.2%)  LVT 4,558 (0.8%)   SLVT 0

The tile's excerpts are those of ``runs/handoff-62c1239.rst`` (same tile).
The cluster's abstract and its Liberty models at SS and FF were written and
read back in OpenROAD only; no chip-level tool read them, and the LVS
netlist has not been through an LVS run. ``doc/pin_map.rst`` was written
again from the ecobf database by ``make pin-map``; only its source line
changed.
