Top power grid for the workload's power, and the strap stacks
==============================================================

The top's grid and bumps were derived again for the 596 mW that sign-off's
workload draws (``doc/plan_floorplan.rst``, "Power grid"), and the
rail-to-strap via stacks were narrowed. The layout was rebuilt from the
floorplan with ``make layout-pasiphae_acl``; the RTL, the partition and the
placement scripts are unchanged. Timing is setup at SS and hold at FF on the
long-life views, from the flow's own reports.

.. image:: pasiphae_acl-route-2.png
   :width: 600

Changes
-------

* M7 and M9 straps in VDD-VSS pairs astride each partition's centre line,
  where sign-off's drop check feeds a partition's current; M7 at 11.217 um
  (column pitch / 19), M9 at 5.92 um (column pitch / 36).
* M8 and M9 straps 1.8 um wide with 1.2 and 1.16 um gaps, against 1.6 um
  straps at half the area.
* Bumps on 24 x 14 cells of 26.22 x 25.61 um fitted to the die from its
  edges (168 for each net), each fed along every M9 strap of its net under
  its 16 um pad (4,032 points a net). A first version centred the cells on
  the partitions' centres; the bumps change no routed shape, and its drop is
  in ``pasiphae_acl-ir-2.rst``.
* Via stacks from the rails to M7 with two cut columns on the routing tracks
  of M3 to M6, against seven columns off the tracks.
* The register port's pins keep 1.5 um from the west channel's centre line.
  In a trial with an M7 pitch of column pitch / 20, a strap pair stood in
  the middle of the channel, and two pins met its stacks on the edge rail
  (three to five router violations); the odd divisor and the pin margin
  took them away.

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Route 1 (``pasiphae_acl-route-1``)
     - Route 2
   * - Placed setup WNS
     - 0.0 ps
     - 0.0 ps
   * - Global route, congested places
     - 2,371, tightest 109%
     - 554, tightest about 110%
   * - Global route after repair
     - -48.2 ps setup, +8.6 ps hold
     - -71.8 ps setup, +8.7 ps hold
   * - Router violations, wiring faults
     - 0, 0
     - 0, 0
   * - Final setup at SS, hold at FF
     - +1.0 ps, +10.6 ps
     - +7.3 ps, +10.3 ps
   * - Cells, area, SLVT share
     - 78,028
     - 78,681, 10,547.7 um2, 18.0%

The congested places gather in the dependent array at the M7 strap pairs, and
on scratch copies they stayed there with the spine's M7 straps or their via
stacks taken out before global route, so the cause is not the grid's shapes
alone; it is not found, and the row stays in ``signoff/pending``.

The flow's own drop estimate (``flow/pasiphae_acl/ir.tcl``, placed
database, partitions at 91 mW) reads 2.26% on VDD and 2.50% on VSS, worst at
the top's cells in the dependent array (17 mV at 184, 193 um); the partitions
read up to 4.7 mV. Sign-off's check is recorded in
``pasiphae_acl-ir-2.rst``.
