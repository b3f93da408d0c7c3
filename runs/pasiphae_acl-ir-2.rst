Top static drop on the second grid
==================================

Sign-off's drop check alone, on the layout of ``pasiphae_acl-route-2``, at
the workload's power (596 mW, 91 mW for each partition):

.. code-block:: sh

   signoff run signoff/pasiphae_acl.toml -j 4 --only ir --out build/signoff/pasiphae_acl-ir

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD
     - VSS
     - Worst place
   * - First grid (``pasiphae_acl-signoff-1``)
     - 4.61% (32.3 mV)
     - 5.62% (39.4 mV)
     - the partitions' centre lines
   * - Second grid, bumps centred on the partitions
     - 2.94% (20.6 mV)
     - 1.99% (14.0 mV)
     - die edges
   * - Second grid, bumps fitted to the die's edges (committed)
     - 2.93% (20.5 mV)
     - 1.99% (13.9 mV)
     - die edges

Limit: 1.4% a net at the top. Both rails stay open in ``signoff/pending``.

Excerpt of the committed run (921 s):

.. code-block:: text

   OPEN  ir           0 of 2 items passed, 921 s
           fail drop/VDD: 2.9299 % (at most 1.4), 20.5 mV at hold53647 (0.243, 191.43)
           fail drop/VSS: 1.9916 % (at most 1.4), 13.9 mV at u_set_0_clock_148036 (205.092, 0.54)
           note: static, with ideal supplies: VDD at the 4032 points of power.sources; VSS at the 4032 points of power.sources

Read from the run's voltage files (``build/signoff/pasiphae_acl-ir/ir``), for
the centred bumps:

* The partitions read 7.4 to 7.7 mV on VDD and 6.7 to 6.8 mV on VSS (1.1%
  and 1.0%), against 32 to 39 mV on the first grid.
* Inside the die, away from 15 um strips along its edges, the worst cell is a
  clock buffer at 197.4, 195.8 um: 9.5 mV on VDD and 8.7 mV on VSS (1.36% and
  1.24%).
* The worst cells stand at the die's edges: hold buffers of the key inputs at
  the west edge on VDD, and the partition clock chains' buffers at the south
  end of the west channel on VSS. Fitting the bumps to the die's edges
  changed these by 0.1 mV, so the bumps are not their cause. The first VDD
  strap on M7 stands 11.4 um from the west edge (the pair that would stand
  at the edge falls half outside the die and is left out), so the rails there
  carry the edge cells' current 11 um to a via stack. Not yet tried: a VDD
  strap at the west edge and a VSS strap at the east edge, and a look at the
  channel's south end.
