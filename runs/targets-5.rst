Target checks, flat timing and netlist checks on the fixed top
==============================================================

The project's own checks on ``set_engine-route-3`` and
``pasiphae_acl-route-8``, the top of revision 1.1.1 (commit ``76ae723``):

.. code-block:: sh

   make targets
   make flat-timing
   make netlist-checks

The drop sum takes each level's drop from its whole sign-off run:
the partition's of ``release-1.0.rst`` figures again, and the top's of
``pasiphae_acl-signoff-5.rst``.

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
     - 2.49% (279.1 of 11,211.5 um2)
   * - SLVT
     - at most 32% of cells
     - 21.87% (11,640 of 53,220)
     - 15.74% (12,935 of 82,162)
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
     - 100% of 7,346.20 um on M6 and M7
   * - Drop, partition and top added
     - 2% a rail
     - 1.462% on VDD (0.193% + 1.269%), 1.468% on VSS (0.178% + 1.290%)
     -
   * - Cells as placed, SRAM macros
     - about 305,000 cells, 60 macros
     - 430,924 cells as placed on the whole die (fill, decap and macros
       left out), 60 macros
     -

Flat timing
-----------

The top's final netlist with the six partition copies, each with its own
layout's parasitics, in one session for each mode and corner:

.. code-block:: text

   flat setup in func at SS: WNS 17.6 ps, TNS 0.0 ps, 0 failing endpoints
   flat hold in func at FF: WNS 4.6 ps, TNS 0.0 ps, 0 failing endpoints
   flat setup in shift at SS: WNS 182.3 ps, TNS 0.0 ps, 0 failing endpoints
   flat hold in shift at FF: WNS 4.6 ps, TNS 0.0 ps, 0 failing endpoints

In mode ``func`` at SS the worst endpoint lies in ``u_set_1`` (17.6 ps) and
the top's own worst is 20.9 ps; at FF every partition copy reads 4.6 ps of
hold and the top 10.5 ps. Release 1.0's top gave +10.7 ps and +4.6 ps in
mode ``func`` and +276.7 ps of setup in mode ``shift`` (``targets-4.rst``).

Netlist checks
--------------

The scan shift moved a pattern through the partition's four chains and the
top's nine with no wrong bit, the four-state reset run left none of the
top's five control outputs and the partition's thirteen unknown 200 cycles
after 40 ns of reset, and the equivalence checker proved both routed
netlists equal to their RTL, the top's to the fixed RTL under
``build/revision``. Each check's bad copy failed as it must: two of four and
two of nine chains wrong, five of thirteen outputs unknown, and not
equivalent.
