Top static drop with edge straps and spread clock chains
========================================================

Sign-off's drop check alone, on the layout of ``pasiphae_acl-route-3``
(commit ``2f9d439``), at
the workload's power (596 mW, 91 mW for each partition):

.. code-block:: sh

   signoff run signoff/pasiphae_acl.toml -j 4 --only ir --out build/signoff/pasiphae_acl-ir

.. list-table::
   :header-rows: 1

   * - Layout
     - VDD
     - VSS
     - Worst place
   * - ``pasiphae_acl-route-2``
     - 2.93% (20.5 mV)
     - 1.99% (13.9 mV)
     - west edge; south end of the west channel
   * - Route 3a, edge straps, chain buffers mid-segment
     - 1.435% (10.0 mV)
     - under 1.4%
     - the chains' first buffers at x = 211.4 um
   * - Route 3, chains staggered along the strap pair (committed)
     - 1.26% (8.85 mV)
     - 1.29% (9.0 mV)
     - the partitions ``u_set_2`` and ``u_set_0``

Limit: 1.4% a net at the top. Both pending rows for the drop were removed.

Excerpt of the committed run (774 s):

.. code-block:: text

   drop/VDD: pass 1.2639 % (at most 1.4), 8.85 mV at u_set_2 (527.76, 286.448)
   drop/VSS: pass 1.2859 % (at most 1.4), 9 mV at u_set_0 (101.52, 284.272)
   note: static, with ideal supplies: VDD at the 4032 points of power.sources; VSS at the 4032 points of power.sources

Read from the committed run's voltage files (``build/signoff/pasiphae_acl-ir/ir``):

* The partitions read 6.4 to 8.85 mV on VDD and 6.6 to 9.0 mV on VSS, and
  are the worst places on both nets, with 0.14% and 0.11% left to the limit.
* The top's own worst cells are flops of the tag delay line at 51.5, 191.4
  um: 7.7 mV on VDD and 7.1 mV on VSS.
* Within 15 um of the west edge the worst cell reads 5.8 mV on VDD (20.5 mV
  on ``pasiphae_acl-route-2``) and 7.0 mV on VSS; within 15 um of the east
  edge, 2.8 and 2.5 mV; the south end of the west channel, under 15 um from
  the die's edge, 0.5 and 0.6 mV (14.9 and 13.9 mV before).
