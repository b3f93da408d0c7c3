Target checks and flat timing on the fourth top layout
======================================================

The project's own target checks (``scripts/check_targets.py``) and flat
timing (``scripts/flat_timing.tcl``) on the top of ``pasiphae_acl-route-4``
(commit ``9cd61e2``).
The partition is unchanged since ``targets-1``, and its figures stand there.

.. code-block:: sh

   make targets-hold targets-slvt targets-channels
   python3 scripts/check_targets.py trunk --def build/pnr/pasiphae_acl/final.def \
       --clock core_clk cfg_clk --layers M6 M7 --lef build/pnr/set_engine/set_engine.lef
   python3 scripts/check_targets.py ir --partition build/signoff/set_engine/report.json \
       --top build/signoff/pasiphae_acl/report.json
   make flat-timing

``make targets-trunk`` stops at the partition's known miss before it reaches
the top, so the top's trunk check was run by its own command line as above.
The drop sum takes the partition's whole run (``set_engine-route-1``) and
the top's whole run 6 (``pasiphae_acl-signoff-2``).

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Top, route 4
     - Top, ``targets-1`` (route 1)
   * - Hold buffers
     - under 7% of cell area
     - 3.21% (336.9 of 10,538.5 um2)
     - 2.62%
   * - SLVT
     - at most 32% of cells
     - 16.09% (12,708 of 78,961)
     - 17.5%
   * - Channels
     - 12 um at most
     - 10.08 um, spine 64.8 um
     - 10.08 um
   * - Clock trunk wire on M6 and M7
     - 100%
     - 100% (7,474.7 um)
     - 100%
   * - Drop, partition and top added
     - 2% a net
     - 1.537% on VDD (0.273% + 1.264%), 1.494% on VSS (0.208% + 1.286%)
     - not measured

Flat timing
-----------

``make flat-timing`` on both levels' ``final.v`` and SPEF, 422,571 cells:

.. list-table::
   :header-rows: 1

   * - Figure
     - Flat, route 4
     - Flat, route 1 (``targets-1``)
     - Top's own, route 4
   * - Setup at SS
     - -22.8 ps, 5 endpoints (``scan_out[0]``, ``[1]``, ``[4]``, ``[5]``,
       ``[6]``)
     - -24.5 ps, 3 endpoints (``scan_out``)
     - +15.6 ps
   * - Hold at FF
     - +0.4 ps, no endpoint misses
     - -9.1 ps, 60 endpoints (key inputs)
     - +10.3 ps

No endpoint inside a partition copy misses in either corner. The misses are
at ``scan_out`` ports alone, whose parasitics the flat session reads only in
part, as in ``targets-1``; they stay in ``signoff/pending``. The run with a
gate's joined inputs timed as switching together was not repeated.
