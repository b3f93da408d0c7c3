Target checks, flat timing, netlist and slew checks on revision 1.1.3
=====================================================================

The project's own checks on ``set_engine-route-4`` and
``pasiphae_acl-route-10``, revision 1.1.3 (commit ``e2ed8bf``):

.. code-block:: sh

   make targets
   make flat-timing
   make netlist-checks
   make targets-slew-signoff

The drop sum takes each level's drop from its whole sign-off run,
``set_engine-signoff-1.rst`` and ``pasiphae_acl-signoff-7.rst``.

Targets
-------

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Partition
     - Top
   * - Hold buffers
     - under 7% of cell area
     - 4.78% (334.6 of 7,007.1 um2)
     - 2.73% (292.6 of 10,705.0 um2)
   * - SLVT
     - at most 32% of cells
     - 21.36% (11,639 of 54,500)
     - 14.20% (11,473 of 80,781)
   * - Utilization at the floorplan
     - 66%, within one 0.432 um step of the outline
     - 65.96%, 66.11% one step narrower; 73.08% routed
     -
   * - Channels
     - 12 um at most
     -
     - 10.512 um, spine 64.8 um
   * - Clock trunk wire on its layers
     - 100%
     - 100% of 7,520.62 um on M5 and M6
     - 100% of 7,274.09 um on M6 and M7
   * - Drop, partition and top added
     - 2% a rail
     - 1.466% on VDD (0.193% + 1.273%), 1.473% on VSS (0.179% + 1.294%)
     -
   * - Cells as placed, SRAM macros
     - about 305,000 cells, 60 macros
     - 437,223 cells as placed on the whole die (fill, decap and macros
       left out), 60 macros
     -

Slews
-----

Every pin of each level against the SDC's limits, 70 ps on data pins and
40 ps on pins on clock paths, in both modes at SS, TT and FF, the pins on
clock paths being those that a clock's tree reaches. ``make targets-slew``
reads the parasitics that OpenROAD extracts from each level's final DEF,
and ``make targets-slew-signoff`` sign-off's own; both read the same
figures, and every item passes. The slowest pin on a clock path:

.. list-table::
   :header-rows: 1

   * - Level
     - SS
     - TT
     - FF
   * - Partition, 8,012 pins on clock paths
     - 38.4 ps, ``clkbuf_4_2_0_core_clk/A``
     - 34.3 ps, ``clkbuf_3_5__f__08320_/A``
     - 33.6 ps, ``clkbuf_3_5__f__08320_/A``
   * - Top, 12,586 pins on clock paths
     - 38.9 ps, ``clkbuf_1_0_0_cfg_clk/A``
     - 35.8 ps, ``clkbuf_1_0_0_cfg_clk/A``
     - 35.0 ps, ``clkbuf_1_0_0_cfg_clk/A``

Mode ``shift`` reads the same as mode ``func`` at each corner. No data pin
is over its limit in either list. ``make check-slew-bad`` shows the check
failing on a flop whose clock pin reads 43.5 ps at TT, under the data limit
and over the clock-path limit, on a list without its closing line and on a
clock net without parasitics.

Flat timing
-----------

The top's final netlist with the six partition copies, each with its own
layout's parasitics, in one session for each mode and corner:

.. code-block:: text

   flat setup in func at SS: WNS 16.1 ps, TNS 0.0 ps, 0 failing endpoints
   flat hold in func at FF: WNS 9.2 ps, TNS 0.0 ps, 0 failing endpoints
   flat setup in shift at SS: WNS 271.5 ps, TNS 0.0 ps, 0 failing endpoints
   flat hold in shift at FF: WNS 9.2 ps, TNS 0.0 ps, 0 failing endpoints

In mode ``func`` at SS the worst endpoint lies in ``u_set_4`` (16.1 ps), the
other copies read 20.5 ps, and the top's own worst is 18.4 ps; at FF every
partition copy reads 9.2 ps of hold and the top 10.9 ps. Revision 1.1.2's
layouts gave +19.0 ps and +4.6 ps in mode ``func`` (``targets-6.rst``).

Netlist checks
--------------

The scan shift moved a pattern through the partition's four chains and the
top's nine (88 flops in the ``cfg_clk`` chain) with no wrong bit, the
four-state reset run left none of the top's five control outputs and the
partition's thirteen unknown 200 cycles after 40 ns of reset, and the
equivalence checker proved both routed netlists equal to their RTL, the
top's to revision 1.1.2's under ``build/revision``. Each check's bad copy
failed as it must: two of four and two of nine chains wrong, five of
thirteen outputs unknown, and not equivalent.
