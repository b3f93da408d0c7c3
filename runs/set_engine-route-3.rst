Partition without supply vias beside the macro pins
===================================================

The top's run 8 found 28 markers of the deck's M4 spacing rule in three
copies of the partition, beside the pin column of one rule macro
(``pasiphae_acl-signoff-4.rst``). The partition's grid script now takes out
every supply via within 40 nm of a macro's signal pins, 147 of them, and
every supply bar keeps its other vias (commit ``a975432``). The rest of the
flow is that of ``set_engine-route-2``.

.. code-block:: sh

   make layout-set_engine

.. list-table::
   :header-rows: 1

   * - Figure
     - Route 2
     - Route 3
   * - Placement: setup at SS, cells, utilization
     - +15.0 ps, 49,529, 71.35%
     - +16.3 ps, 49,519, 71.34%
   * - Clock tree after repair: setup, hold, hold cells
     - +13.0 ps, +8.0 ps, 1,020
     - +25.6 ps, +8.0 ps, 1,259
   * - Global route after repair: setup, hold, congested places
     - +20.7 ps, +8.1 ps, 0
     - +14.9 ps, +8.1 ps, 0
   * - Router violations, wiring faults
     - 0, 0
     - 0, 0
   * - Extracted (flow): setup, hold
     - +24.3 ps, +8.3 ps
     - +18.8 ps, +4.6 ps
   * - Cells, cell area, routed utilization
     - 53,643, 6,950.9 um2, 72.89%
     - 53,220, 6,904.9 um2, 72.74%
   * - Hold buffers, SLVT
     - 2.76%, 19.70%
     - 3.39%, 21.87%
   * - Trunk wire on M5 and M6 (``make targets``)
     - 100.00% of 6,412 um
     - 100.00% of 7,486 um
   * - Worst clock-pin slew, both corners (flow)
     - 30.5 ps
     - 31.8 ps
   * - View insertion delay at SS, early and late
     - 133.6 and 229.9 ps
     - 140.4 and 217.1 ps

Taking the vias out changed the routes beside the macros, and the tree and
repairs came out differently: hold at FF reads +4.6 ps, the lowest of the
partition's layouts, and the hold buffers rose from 2,281 to 2,817. The
sign-off of this layout is the release run of ``release-1.0.rst``.
