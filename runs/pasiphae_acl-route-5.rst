Top power grid with rail shunts and M4 ties
===========================================

On ``pasiphae_acl-route-4`` global route left 620 congested places, and the
diagnosis of that layout put most of them on the spine's rail-to-strap via
stacks: one from every rail to M7 under every M7 strap, each landing on M4
and M6, the spine's east-west layers. With their shapes taken out of a
scratch copy the count fell from 591 to 19.

Change (``flow/pasiphae_acl/pdn.tcl``, ``flow/pasiphae_acl/place.tcl``):

* Every rail joins an M3 shunt, 0.162 um wide, under each M7 strap of its net
  through V2. The shunt reaches the strap through an M4 tie at every second
  rail of the net, and each tie is cut back to the span of its V3 and its
  stack of two cut columns up to M7. Tie pieces without both, and the pins
  that pdngen made at the ties' die-edge ends, are taken out.
* Each channel has a VDD and VSS pair of its own down its centre line. The
  nearest pairs of the column pitch straddle the partitions' edges, where the
  tie stacks met the partitions' obstructions (1,592 router violations in a
  trial) and left the channel rails without a path up (55% drop in the flow's
  analysis).
* The update engine's window stands just west of column 0, and the dependent
  array's window fills the space between columns 0 and 1, 173 um instead of
  144 um, 51% full before repair instead of 62%.
* Routability-driven placement reads congestion with the same 25% cut of
  every layer that global route keeps.

Trials
------

All trials start from the committed floorplan and run placement to global
route on scratch copies; the drop figures are the flow's own analysis at the
partitions' 91 mW, which reads higher than sign-off and serves to compare
grids. The congestion sum is global route's first pass, before repair.

.. list-table::
   :header-rows: 1

   * - Grid and placement
     - Congestion sum, first pass
     - Congested places after repair
     - Drop, VDD and VSS (flow)
   * - Stack at every rail, engine east of column 0 (route 4)
     - 935
     - 620
     - 2.44%, 2.26%
   * - Stack at every rail, engine west of column 0
     - 2,131
     - 879
     - 2.45%, 2.70%
   * - 0.09 um shunts, ties at every fourth rail, seven cut columns
     - 83
     - 60
     - 4.09%, 3.89%
   * - 0.162 um shunts, ties at every second rail, seven columns
     - 225
     - 130
     - 2.34%, 2.25%
   * - The same, three columns
     - 128
     - 106
     - 2.36%, 2.22%
   * - The same, two columns (committed)
     - 51
     - 42
     - 2.67%, 2.71%
   * - Two columns, ties at every fourth rail
     - 74
     - 71
     - 2.83%, 2.93%

The first three rows place without the 25% cut in the routability estimate;
on the 0.09 um grid the cut took the places from 60 to 33 in one trial. The
kit's V5 rule allows one cut in a stack this narrow, so fewer stacks raise
the drop whatever the other cuts. Shunts of 0.234 um gave V2 one bar cut and
left one to four router violations on M2 beside the shunts, so they were not
taken. Counts move by tens of places from one placement to the next, so the
last row gains nothing over the committed one.

Results
-------

``make layout-pasiphae_acl`` rebuilt the top from the power grid on, and its
final DEF equals that of the committed trial.

.. list-table::
   :header-rows: 1

   * - Figure
     - Route 4
     - Route 5
   * - Global route, congested places
     - 620
     - 42
   * - Final setup at SS, hold at FF (flow)
     - +15.6 ps, +10.3 ps
     - +15.7 ps, +8.7 ps
   * - Router violations, wiring faults
     - 0, 0
     - 0, 0
   * - Worst clock-pin slew, both corners (flow)
     - 31.1 ps
     - 30.7 ps
   * - Cells, area, SLVT share
     - 78,961, 10,538.5 um2, 16.1%
     - 78,987, 10,596.9 um2, 19.0%
   * - Sign-off drop, VDD and VSS
     - 1.26%, 1.29%
     - 1.26%, 1.29%

Of the 42 places, 41 are one track and one is two tracks over the capacity
less the 25% reserve, none is over the tracks it has, and all lie between x
= 120 and 190 um, mostly beside the M7 strap pairs. The diagnosis on the new
clock-tree database (``make diag-spine-stacks-pasiphae_acl``) reads 37
congested places with the grid's shapes on M3 to M6 in the spine and 28
without them, so most of what is left is the spine's own wiring:

.. code-block:: text

   spine stacks kept: 0 shapes taken out between y = 146.88 and 211.68 um, 37 congested places
   spine stacks removed: 64022 shapes taken out between y = 146.88 and 211.68 um, 28 congested places

Sign-off's drop check alone ran on a scratch copy holding the same final DEF,
with the partition's whole sign-off of the same session (744 s):

.. code-block:: text

   PASS  ir           2 of 2 items passed, 744 s

Read from its voltage files, the partitions' feed points are the worst
places, as before: 8.85 mV (1.26%) on VDD at ``u_set_2`` and 9.0 mV (1.29%)
on VSS at ``u_set_0``. The top's own cells read at most 5.9 mV (0.84%) on
VDD and 6.6 mV (0.95%) on VSS, both within 15 um of the west edge, against
7.7 and 7.1 mV on route 3.

A first scratch run of the drop check on the 0.09 um grid was made without
the partition's sign-off in its build folder, so the partitions drew no
current. Its figures are left out.

.. image:: pasiphae_acl-route-5.png
   :width: 640
