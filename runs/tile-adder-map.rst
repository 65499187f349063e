Tile synthesis: stock adder map against ABC's adders
====================================================

Run ``base_fa`` took the first complete ``mxu_tile`` RTL through global
placement with the platform's adder map, which builds every adder from
``FAx1`` and ``HAxp5`` cells with an inverter on each carry. Run
``noadder`` was the same RTL and flow with ``ADDER_MAP_FILE`` empty, so ABC
maps the adders.

::

   base_fa   3_global_place.rpt   worst slack max -464.31
   noadder   3_global_place.rpt   worst slack max -85.43
   noadder   3_detailed_place.rpt worst slack max -82.78

With ideal wires at SS the synthesized netlists read -1035 ps and -237 ps.
The failing paths of ``base_fa`` were ripple chains of full adders in the
accumulator's 32-bit add and in the PE products. ABC's adders cost 22% more
cell area.

We keep ``ADDER_MAP_FILE`` empty in both levels' configurations. The top
came to the same conclusion on its 32-bit counters (-243 ps with the map).

.. list-table::
   :header-rows: 1

   * - run
     - stage
     - WNS (ps)
     - TNS (ns)
   * - base_fa
     - global placement
     - -464.3
     - -45.6
   * - noadder
     - detailed placement
     - -82.8
     - -4.85
