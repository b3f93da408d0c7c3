Target checks, flat timing and netlist checks on revision 1.1.2
===============================================================

The project's own checks on ``set_engine-route-3`` and
``pasiphae_acl-route-9``, the top of revision 1.1.2 (commit ``1a1ab9d``):

.. code-block:: sh

   make targets
   make flat-timing
   make netlist-checks

The drop sum takes each level's drop from its whole sign-off run: the
partition's of revision 1.1.1, with release 1.0's figures, and the top's of
``pasiphae_acl-signoff-6.rst``.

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
     - 3.39% (234.0 of 6,904.9 um2)
     - 2.90% (313.8 of 10,836.0 um2)
   * - SLVT
     - at most 32% of cells
     - 21.87% (11,640 of 53,220)
     - 14.58% (11,824 of 81,090)
   * - Utilization at the floorplan
     - 66%, within one 0.432 um step of the outline
     - 65.96%, 66.11% one step narrower; 72.74% routed
     -
   * - Channels
     - 12 um at most
     -
     - 10.512 um, spine 64.8 um
   * - Clock trunk wire on its layers
     - 100%
     - 100% of 7,485.91 um on M5 and M6
     - 100% of 7,384.94 um on M6 and M7
   * - Drop, partition and top added
     - 2% a rail
     - 1.462% on VDD (0.193% + 1.269%), 1.469% on VSS (0.178% + 1.290%)
     -
   * - Cells as placed, SRAM macros
     - about 305,000 cells, 60 macros
     - 429,852 cells as placed on the whole die (fill, decap and macros
       left out), 60 macros
     -

Flat timing
-----------

The top's final netlist with the six partition copies, each with its own
layout's parasitics, in one session for each mode and corner:

.. code-block:: text

   flat setup in func at SS: WNS 19.0 ps, TNS 0.0 ps, 0 failing endpoints
   flat hold in func at FF: WNS 4.6 ps, TNS 0.0 ps, 0 failing endpoints
   flat setup in shift at SS: WNS 178.0 ps, TNS 0.0 ps, 0 failing endpoints
   flat hold in shift at FF: WNS 4.6 ps, TNS 0.0 ps, 0 failing endpoints

In mode ``func`` at SS the worst endpoint lies in ``u_set_4`` (19.0 ps), the
other copies read 20.5 ps, and the top's own worst is 22.2 ps; at FF every
partition copy reads 4.6 ps of hold and the top 10.9 ps. Revision 1.1.1's top gave +17.6 ps and +4.6 ps in mode ``func``
(``targets-5.rst``).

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
