Top edge straps and spread partition clock chains
=================================================

Two changes aimed at the worst drop of ``pasiphae_acl-ir-2``, made from the
layout of ``pasiphae_acl-route-2`` with ``make layout-pasiphae_acl`` (commit
``2f9d439``); the
RTL, the partition, the bumps and the M8 and M9 straps are unchanged. Timing
is setup at SS and hold at FF on the long-life views, from the flow's own
reports.

.. image:: pasiphae_acl-route-3.png
   :width: 600

Changes
-------

* Edge straps on M7 (``flow/pasiphae_acl/pdn.tcl``). The pair that would
  stand at the west edge falls half off the die and kept only its VSS strap,
  and the pair at the east edge only its VDD strap. The missing net now gets
  a strap of its own on the pair's inner side, at the pair's spacing: VDD at
  x = 1.768 um and VSS at x = 627.512 um.
* Partition clock chains (``flow/pasiphae_acl/cts.tcl``). The first buffer
  of each of the six chains stood on the root, and the register tree's delay
  buffers too, so fifteen BUFx12f stood on one spot at the south end of the
  west channel. Now the chains run up the channel along its strap pair
  (x = 208.08 um), the k-th of six chains puts its buffers k/7 of a segment
  along each 50 um segment, and the delay buffers stand 2.16 um apart up the
  channel from the root.

A first run with the edge straps and each chain's buffers at the middle of
their segments (route 3a below) moved the worst drop to the chains' first
buffers, six of them side by side at x = 211.4 um, 3.8 um of rail from the
channel's VDD stack: 1.435% on VDD (10.0 mV) and under 1.4% on VSS. The
staggered chains along the strap pair are the committed version.

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Route 2 (``pasiphae_acl-route-2``)
     - Route 3a
     - Route 3 (committed)
   * - Placed setup WNS
     - 0.0 ps
     - 0.0 ps
     - 0.0 ps
   * - Global route, congested places
     - 554
     - 590
     - 620
   * - Global route after repair
     - -71.8 ps setup, +8.7 ps hold
     - -65.1 ps setup, +8.8 ps hold
     - -115.6 ps setup, +8.8 ps hold
   * - Router violations, wiring faults
     - 0, 0
     - 0, 0
     - 0, 0
   * - Final setup at SS, hold at FF
     - +7.3 ps, +10.3 ps
     - +6.9 ps, +10.2 ps
     - +5.9 ps, +10.3 ps
   * - Cells, area, SLVT share
     - 78,681, 10,547.7 um2, 18.0%
     - 78,760, 10,741.6 um2, 11.9%
     - 78,948, 10,537.2 um2, 16.0%
   * - Sign-off drop, VDD and VSS
     - 2.93%, 1.99%
     - 1.435%, under 1.4%
     - 1.26%, 1.29% (``pasiphae_acl-ir-3.rst``)

Every congested place of route 3 is a horizontal gcell edge in the spine
between x = 145 and 281 um, at the M7 strap columns; each is at most two
tracks over its capacity less the 25% reserve that global route keeps for
detailed routing, and none is over the tracks it has. Detailed routing
finishes them with no violation. The row stays in ``signoff/pending``.

The flow's own drop estimate (``flow/pasiphae_acl/ir.tcl``, placed
database, partitions at 91 mW) reads 2.44% on VDD and 2.26% on VSS; it
spreads each partition's current differently from sign-off and is not the
judged figure.
