Target checks and flat timing on the fifth top layout
=====================================================

The project's own target checks (``scripts/check_targets.py``) and flat
timing (``scripts/flat_timing.tcl``) on the top of ``pasiphae_acl-route-5``
(commit ``86dd2c9``). The partition is unchanged since ``targets-1``, and
its figures stand there.

.. code-block:: sh

   make targets-hold targets-slvt targets-utilization targets-channels
   python3 scripts/check_targets.py trunk --def build/pnr/pasiphae_acl/final.def \
       --clock core_clk cfg_clk --layers M6 M7 --lef build/pnr/set_engine/set_engine.lef
   python3 scripts/check_targets.py ir --partition build/signoff/set_engine/report.json \
       --top build/signoff/pasiphae_acl/report.json
   make flat-timing

``make targets-trunk`` stops at the partition's known miss before it reaches
the top, so the top's trunk check was run by its own command line as above.
The drop sum takes the partition's and the top's whole runs of this session
(``pasiphae_acl-signoff-3``).

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Top, route 5
     - Top, route 4 (``targets-2``)
   * - Hold buffers
     - under 7% of cell area
     - 2.68% (283.6 of 10,596.9 um2)
     - 3.21%
   * - SLVT
     - at most 32% of cells
     - 19.01% (15,013 of 78,987)
     - 16.09%
   * - Channels
     - 12 um at most
     - 10.08 um, spine 64.8 um
     - 10.08 um
   * - Clock trunk wire on M6 and M7
     - 100%
     - 100% (7,167.2 um)
     - 100%
   * - Drop, partition and top added
     - 2% a net
     - 1.536% on VDD (0.273% + 1.264%), 1.494% on VSS (0.208% + 1.286%)
     - 1.537% on VDD, 1.494% on VSS

Flat timing
-----------

``make flat-timing`` on both levels' ``final.v`` and SPEF, 422,610 cells:

.. list-table::
   :header-rows: 1

   * - Figure
     - Flat, route 5
     - Flat, route 4 (``targets-2``)
     - Top's own, route 5
   * - Setup at SS
     - -7.1 ps at ``scan_out[5]``, -0.7 ps at ``scan_out[0]``
     - -22.8 ps, 5 endpoints (``scan_out``)
     - +15.7 ps
   * - Hold at FF
     - -4.1 ps, 1 endpoint (``key1_tuple[53]`` to ``ingress_tuple[157]``)
     - +0.4 ps
     - +8.7 ps

No endpoint inside a partition copy misses in either corner. The SDC counts
the port budgets from the mean clock arrival over every register, and in the
flat session that mean takes in the partitions' registers: the reference
arrival reads 384.3 ps at SS and 258.3 ps at FF, against 396.0 ps and 271.0
ps in the top's own session on the same layout. The hold path from
``key1_tuple[53]`` is the same path that meets by 8.7 ps in the top's own
session, and at ``scan_out[5]`` the top's own session reads +58.0 ps, the
rest of the gap being the ``scan_out`` parasitics that the flat session reads
only in part. Both misses stay in ``signoff/pending``. The run with a gate's
joined inputs timed as switching together was not repeated.

.. code-block:: text

   flat setup at SS: WNS -7.1 ps, TNS -7.8 ps, 2 failing endpoints (propagated clocks, parasitics read)
   flat hold at FF: WNS -4.1 ps, TNS -4.1 ps, 1 failing endpoints (propagated clocks, parasitics read)
