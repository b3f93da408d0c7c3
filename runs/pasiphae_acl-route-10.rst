Top of revision 1.1.3
=====================

The top is laid out from revision 1.1.2's RTL again, against the views of
``set_engine-route-4``, by the layout scripts of commit ``e2ed8bf``. Its
repair stage now reads the slews of pins on clock paths as well: before and
after the timing repair, OpenROAD extracts the stage's DEF with the kit's
rules and the platform's via resistance, the static timer lists the pins
within 1 ps of the SDC's 40 ps clock-path limit and within 3 ps of the 70 ps
data limit, and the stage edits the tree there (``tools/eco_hooks.tcl``). It
ends with the trunk-layer mend. The rest of the flow is that of
``pasiphae_acl-route-9``.

.. code-block:: sh

   make layout-pasiphae_acl

Slew rounds
-----------

The first list on the routed database names two pins of the ``cfg_clk``
tree, at the ends of long wires:

.. list-table::
   :header-rows: 1

   * - Pin
     - Slew at SS
     - Driver, its own slew
     - Slowest load of the buffer
     - Edit
   * - ``clkbuf_2_0_0_cfg_clk/A``
     - 47.2 ps, over the limit
     - ``clkbuf_1_0_0_cfg_clk`` (BUFx12f), 24.8 ps
     - 39.7 ps
     - a BUFx12f repeater halfway along, at (174.94, 130.14) um
   * - ``clkbuf_3_0__f_cfg_clk/A``
     - 39.7 ps
     - ``clkbuf_2_0_0_cfg_clk`` (BUFx12f), 22.9 ps
     - 29.1 ps
     - a BUFx12f repeater halfway along, at (101.53, 150.25) um

Both buffers' own loads read over 25 ps, so the stage did not move them. The
second list and the list after the timing repair found no pin, and the trunk
check found no trunk wire off M6 and M7.

The first layout of this revision, by the scripts of commit ``4472568``, read
the slews on the layout tool's own extraction with a 2 ps margin. It sized
the ``core_clk`` root and a leaf driver to BUFx24 and moved the first buffer
of ``u_set_5``'s clock chain, and passed the slew check on that extraction
(36.1 ps at most), and sign-off run 12 on it ended SIGNOFF PASS with 29
checks. On sign-off's parasitics, though, the check failed:
``clkbuf_1_0_0_cfg_clk/A`` read 46.0 ps at SS, 42.7 at TT and 41.8 at FF, and
``clkbuf_2_0_0_cfg_clk/A`` 40.4 ps at SS, because the layout tool's extraction
gave the wire into the first 12.3 fF against OpenROAD's 14.7 fF. The rounds
now read OpenROAD's extraction, which gives 46.03 and 40.38 ps there, as
sign-off's parasitics do. A trial with the first rule, which moved a tree
buffer whatever its own loads read, passed the long wires on down the
``cfg_clk`` and ``core_clk`` trees, to 59 ps at a buffer's input, and was
stopped.

Result
------

.. list-table::
   :header-rows: 1

   * - Figure
     - Route 9 (revision 1.1.2)
     - Route 10 (revision 1.1.3)
   * - Clock tree after repair: setup, hold
     - +2.5 ps, +8.4 ps
     - +3.1 ps, +8.4 ps
   * - Global route after repair: setup, hold
     - +0.7 ps, +10.3 ps
     - +0.3 ps, +9.8 ps
   * - Global route, congested places
     - 239
     - 84
   * - Router violations, wiring faults
     - 0, 0
     - 0, 0
   * - Repair stage: setup and hold at its start, and after it
     - not recorded
     - -22.1 ps and +1.1 ps, then +15.9 ps and +10.8 ps
   * - Final setup at SS, hold at FF (flow)
     - +18.8 ps, +10.9 ps
     - +15.9 ps, +10.8 ps
   * - Worst register clock-pin slew, both corners (flow)
     - 31.4 ps
     - 32.1 ps
   * - Slowest pin on a clock path at SS (``make targets-slew``)
     - not measured
     - 38.9 ps, ``clkbuf_1_0_0_cfg_clk/A``
   * - Cells, area, SLVT share
     - 81,090, 10,836.0 um2, 14.6%
     - 80,781, 10,705.0 um2, 14.2%

Global route's 84 congested places are 83 east-west and one north-south
gcell edge: 76 one track, 7 two and one three tracks over the capacity less
the 25% reserve. They lie between x = 112 and 200 um and y = 147 and 201
um, 83 of them in the southern half of the spine, where they were on routes
8 and 9. The row in ``signoff/pending`` stays open with this figure. The
count moves with the partition's views as well as the netlist: 239 on route
9, and 155 and 84 on the two layouts of this revision from the same RTL.

The slew check passes in both modes at SS, TT and FF on the parasitics that
OpenROAD extracts from the final DEF, the slowest pin on a clock path,
``clkbuf_1_0_0_cfg_clk/A``, reading 38.9, 35.8 and 35.0 ps. The layout
picture is ``pasiphae_acl-route-10.png``.
