Top of the fixed revision, laid out anew
========================================

The top is laid out from its RTL again, now revision 1.1's with the three
fixes of ``fixes/rtl.patch``, by the same layout scripts as release 1.0's
``pasiphae_acl-route-7``, with the slew rounds below (commit ``76ae723``).
The partition keeps the layout and views of ``set_engine-route-3``.

.. code-block:: sh

   make layout-pasiphae_acl

Trials
------

The first trial cleared the result registers from ``core_reset_n``. That
register sits with the update engine at the west end of the spine, and the
result registers at the east edge, 560 um away, so placement missed setup
by 31.4 ps on those paths and global route left 809 congested places. The
result registers now take ``result_reset_n``, a copy of their own that the
placement puts beside them, and placement meets setup.

The second layout met the flow's timing, but sign-off's electrical check
found one data pin over the 70 ps transition limit: 71.1 ps at
``load_slew57366/A``, at the end of an 80 um net that global route had sent
round the congested south of the spine. The router's own timing read 43.0 ps
there. The static timer read 73.6 ps on the router's own parasitics, so the
gap lies in the delay calculation and not in the extraction; giving the cut
layers the kit's via resistance, which the technology LEF leaves out,
changed neither figure. The repair stage now ends with rounds in which the
static timer (``scripts/slew_pins.tcl``) reads the extracted routes and the
buffers that drive data pins within 3 ps of the limit get about twice the
drive. Those edits take the fillers out, so the rows are filled again
after them. The first round sized two buffers, ``load_slew56846`` (BUFx5 to
BUFx10) and ``rebuffer910`` (BUFx3 to BUFx6f, the scan enable of 6 dependent
array registers at 68.9 ps), and the second found none.

Result
------

.. list-table::
   :header-rows: 1

   * - Figure
     - Route 7 (release 1.0)
     - Route 8
   * - Clock tree after repair: setup, hold
     - +1.8 ps, +8.1 ps
     - +3.4 ps, +8.1 ps
   * - Global route after repair: setup, hold
     - +0.8 ps, +8.4 ps
     - -5.0 ps, +9.8 ps
   * - Global route, congested places
     - 102
     - 397
   * - Router violations, wiring faults
     - 0, 0
     - 0, 0
   * - Final setup at SS, hold at FF (flow)
     - +10.4 ps, +11.0 ps
     - +16.5 ps, +10.5 ps
   * - Worst clock-pin slew, both corners (flow)
     - 31.3 ps
     - 32.5 ps
   * - Cells, area, SLVT share
     - 79,872, 10,672.1 um2, 15.5%
     - 82,162, 11,211.5 um2, 15.7%

Global route's 397 congested places are all east-west, 305 one track, 77
two, 14 three and one four tracks over the capacity less the 25% reserve,
and none is over the tracks it has. They lie between x = 110 and 223 um,
350 of them in the southern part of the spine over the lane-1 pins of
``u_set_3`` and ``u_set_4``, where the key and command buses from column 0
to column 1 (``column_key_tuple``, ``column_cmd_data``) cross the west part
of the dependent array's window. The count follows the netlist by hundreds
with the same scripts: release 1.0's netlist gave 102 again on this machine
(commit ``19f5f50``, ``make layout-pasiphae_acl``), revision 1.1's netlist
without the fixes gave 230, and the fixed one 397. The row in
``signoff/pending`` stays open with the new figure. Detailed routing
finishes with no violation and no wiring fault.

Synthesis gives 38,347 cells with 11,214 registers, and placement meets
setup in the flow's timing. The scan stitching gives eight ``core_clk``
chains through the partitions and a ``cfg_clk`` chain of 86 flops, which
holds ``cfg_reset_n``; the stages of the register bridge's new reset
synchronizer stay off the chains like the others. The scan shift through all nine
chains, the four-state reset run and the equivalence of the routed netlist
with the fixed RTL pass (``make scan-shift-pasiphae_acl
reset-sim-pasiphae_acl equiv-final-pasiphae_acl``). The sign-off of this
layout is ``pasiphae_acl-signoff-5.rst``.
