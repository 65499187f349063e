Tile at commit 1d0b1cd
======================

``make tile-final`` was run from synthesis on the RTL of commit 1d0b1cd
(the row flags looked up for both next rows, the restart beat and the
upward drain scan), with the flow of commit 7150627: hold padded to
20 ps instead of 10, after the first routed tile missed hold at FF by
1.7 ps (run tile-route-first). Eight threads on cores 0 to 7.

The issue path that missed placement by 229 ps is gone. The worst paths at
detailed placement now end in the weight load and the drain controller's
row flags, and the tree's repair closed them::

   detailed place   worst slack max -36.14, tns max -62.22
   4_1_cts          SRAM clock pins held out of the tree: 7
                    final ... WNS 0.976 ... u_feeder/fill_target_full
                    hold padding: 3619 buffers, 0 endpoints still within the margin
   5_1_grt          overflow 0; M2 48.83%, M3 37.06%, M4 15.76%, M5 4.51%; 377.5 mm
                    hold padding: 186 buffers
                    slow setup worst slack -0.4 ps, slow hold +30.5 ps
                    fast setup +300.3 ps, fast hold +20.0 ps

The 20 ps margin took 3,619 hold buffers at the tree, against 1,540 at
10 ps in the first run.

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
   * - detailed placement, ideal clocks
     - -36.1
     - -62.2
     - not read
   * - after the tree's repair
     - +1.0
     - 0
     - padded to 20
   * - global route, after repair
     - -0.4
     - not read
     - +20.0

Detailed routing reached no violations in its eighth iteration (18,868
after the first, then 2,315, 1,673, 46 and 0). With the SPEF read for each
corner the final report meets setup and hold at both corners, and the hold
miss of the first routed tile is gone::

   6_final   slow setup +8.5 ps, slow hold +27.2 ps, fast setup +326.0 ps, fast hold +4.5 ps
   Design area 10579 um^2 59% utilization.

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ps)
     - hold at FF (ps)
   * - routed and extracted
     - +8.5
     - +4.5

This RTL is one commit before the freeze: the weight-fence fix of commit
98cde06 changes ``mxu_seq`` and ``mxu_tile``, so the tile must be routed
again for sign-off. The whole sign-off run of this layout had not finished
when this record was written.
