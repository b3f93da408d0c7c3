Top of revision 1.1.2, laid out anew
====================================

The top is laid out from its RTL again, now with the register bridge's
sampling of the core reset (``fixes/bridge_rtl.patch``), by the same layout
scripts as ``pasiphae_acl-route-8``. The partition keeps the layout and
views of ``set_engine-route-3``.

.. code-block:: sh

   make layout-pasiphae_acl

The RTL change adds two ``cfg_clk`` flops to the register bridge, and the
constraints change only in comments. Synthesis gives 40,143 cells with
11,216 registers, against 38,347 and 11,214 for revision 1.1.1, so the
mapping of the rest moved with the change. The cfg_clk scan chain holds 88
flops, two more than before, and the stages of the bridge's reset
synchronizers stay off the chains.

Result
------

.. list-table::
   :header-rows: 1

   * - Figure
     - Route 8 (revision 1.1.1)
     - Route 9 (revision 1.1.2)
   * - Clock tree after repair: setup, hold
     - +3.4 ps, +8.1 ps
     - +2.5 ps, +8.4 ps
   * - Global route after repair: setup, hold
     - -5.0 ps, +9.8 ps
     - +0.7 ps, +10.3 ps
   * - Global route, congested places
     - 397
     - 239
   * - Router violations, wiring faults
     - 0, 0
     - 0, 0
   * - Slew rounds of the repair stage
     - two buffers sized, then none
     - none needed
   * - Final setup at SS, hold at FF (flow)
     - +16.5 ps, +10.5 ps
     - +18.8 ps, +10.9 ps
   * - Worst clock-pin slew, both corners (flow)
     - 32.5 ps
     - 31.4 ps
   * - Cells, area, SLVT share
     - 82,162, 11,211.5 um2, 15.7%
     - 81,090, 10,836.0 um2, 14.6%

Global route's 239 congested places are all east-west, 190 one track, 44
two, 4 three and one four tracks over the capacity less the 25% reserve.
They lie between x = 110 and 237 um and y = 147 and 200 um, 226 of them in
the southern half of the spine, where the key and command buses from
column 0 to column 1 cross the west part of the dependent array's window,
as on route 8. The count follows the netlist again (102 for release 1.0's,
397 for revision 1.1.1's), and the row in ``signoff/pending`` stays open
with the new figure. Detailed routing finishes with no violation and no
wiring fault.

The scan shift through all nine chains, the four-state reset run and the
equivalence of the routed netlist with the RTL of revision 1.1.2 pass
(``make scan-shift-pasiphae_acl reset-sim-pasiphae_acl
equiv-final-pasiphae_acl``). The sign-off of this layout is
``pasiphae_acl-signoff-6.rst``.
