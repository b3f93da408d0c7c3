Top repair rounds aimed at 15 ps
================================

The whole sign-off of ``pasiphae_acl-route-3`` (run 5 in
``pasiphae_acl-signoff-2.rst``) failed on setup alone: -1.4 ps at SS in
``func`` on one path, ``column_tag[1][31]`` to ``column_tag[2][31]``, the
tag delay line's register at column 1 to the one at column 2, 213 um apart
through twelve BUFx2 buffers. The flow read +9.1 ps on the same path, so
sign-off's own extraction read it 10.5 ps slower: the data arrived 17.3 ps
later and the capture clock 6.3 ps later than in the flow.

Change: the repair rounds on the extracted routes (``flow/pasiphae_acl/eco.tcl``)
aim at ``eco_setup_margin`` = 15 ps of setup instead of the 5 ps of the
other stages (``flow/pasiphae_acl/settings.tcl``, commit ``9cd61e2``). The stages up to the
routed database are unchanged; ``make layout-pasiphae_acl`` rebuilt them
bit for bit, and the final DEF equals that of the trial run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Route 3
     - Route 4
   * - Final setup at SS, hold at FF (flow)
     - +5.9 ps, +10.3 ps
     - +15.6 ps, +10.3 ps
   * - Router violations, wiring faults
     - 0, 0
     - 0, 0
   * - Worst clock-pin slew, both corners (flow)
     - 31.1 ps
     - 31.1 ps
   * - Cells, area, SLVT share
     - 78,948, 10,537.2 um2, 16.0%
     - 78,961, 10,538.5 um2, 16.1%
   * - Sign-off setup and hold, all modes and corners
     - -1.4 ps setup (1 of 25,360 endpoints)
     - +9.4 ps setup, +10.2 ps hold (42 of 42 items)

The sign-off figures of route 4 come from ``signoff run
signoff/pasiphae_acl.toml -j 4 --only slack`` on the trial copy (353 s);
the whole run is in ``pasiphae_acl-signoff-2.rst``. The layout picture of
``pasiphae_acl-route-3.png`` stands for route 4 too: the rounds changed 13
cells and their wires.
