Top with the west edge's VSS strap
==================================

Run 8 read 2.89% of VSS drop at the west edge, where the grid had no VSS
strap within 11.8 um (``pasiphae_acl-signoff-4.rst``). The grid script now
adds the pair's inner VSS strap when pdngen starts the pairs a pitch in
(commit ``a975432``), and the top takes the partition of
``set_engine-route-3``.

.. code-block:: sh

   make layout-pasiphae_acl

.. list-table::
   :header-rows: 1

   * - Figure
     - Route 6
     - Route 7
   * - Clock tree after repair: setup, hold
     - +2.6 ps, +8.3 ps
     - +1.8 ps, +8.1 ps
   * - Global route after repair: setup, hold
     - +0.5 ps, +8.2 ps
     - +0.8 ps, +8.4 ps
   * - Global route, congested places
     - 27
     - 102
   * - Router violations, wiring faults
     - 0, 0
     - 0, 0
   * - Final setup at SS, hold at FF (flow)
     - +15.9 ps, +11.3 ps
     - +10.4 ps, +11.0 ps
   * - Worst clock-pin slew, both corners (flow)
     - 31.3 ps
     - 31.3 ps
   * - Cells, area, SLVT share
     - 80,141, 10,723.2 um2, 14.9%
     - 79,872, 10,672.1 um2, 15.5%
   * - Trunk wire on M6 and M7 (``make targets``)
     - 100%
     - 100% of 7,302 um
   * - Flow's drop estimate, VDD and VSS
     - 2.60%, 2.45% (placed)
     - 2.46%, 2.48% (placed)

The 102 congested places lie where the 27 of route 6 did, east-west in the
southern part of the spine between x = 100 and 180 um: 86 one track, 15 two
tracks and one three tracks over the capacity less the 25% reserve. The new
partition views and the strap at the west edge changed the placement, and
the count moves by tens from one placement to the next, as on the
trials of ``pasiphae_acl-route-5`` and ``-route-6``. The sign-off of this
layout is the release run of ``release-1.0.rst``.
