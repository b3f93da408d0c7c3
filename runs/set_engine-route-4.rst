Partition with a repair stage for slews
=======================================

The partition's layout runs as on ``set_engine-route-3`` up to the routed
database, and then through a repair stage of its own
(``flow/set_engine/eco.tcl``, commit ``e2ed8bf``): OpenROAD extracts the routed DEF with the
kit's rules and the platform's via resistance (``scripts/extract_spef.tcl``),
and the static timer lists the pins within 3 ps of the 70 ps data limit and
those on clock paths within 1 ps of the SDC's 40 ps clock-path limit
(``scripts/slew_pins.tcl``); the stage edits the tree where they lie,
repairs timing on the extracted routes, reads the slews again, and routes
again any trunk net that its routing took off M5 and M6
(``tools/eco_hooks.tcl``).

.. code-block:: sh

   make layout-set_engine

Slews before the stage
----------------------

The routed database is that of ``set_engine-route-3`` again, with the same
placement, tree and global route figures. The stage's first list names two
pins, both inputs of tree buffers at the far ends of 68 and 65 um wires from
the roots of two gated trees, those of ``level2[6]`` and ``level2[1]`` of
the tree nodes:

.. list-table::
   :header-rows: 1

   * - Pin
     - Slew at SS
     - Driver, its own slew
     - Slowest load of the buffer
     - Edit
   * - ``clkbuf_2_1_0__08320_/A``
     - 42.4 ps, over the limit
     - ``clkbuf_0__08320_`` (BUFx12f), 22.7 ps
     - 21.6 ps
     - moved 30% of the way to its driver, from (131.33, 92.07) to
       (124.73, 78.14) um
   * - ``clkbuf_2_0_0__08315_/A``
     - 39.1 ps
     - ``clkbuf_0__08315_`` (BUFx12f), 22.2 ps
     - 20.9 ps
     - moved 30% of the way to its driver, from (131.38, 86.94) to
       (125.42, 73.33) um

The first pin reads 0.04241 ns at SS here, as it did on sign-off's
parasitics of ``set_engine-route-3``, whose layout this routed database
repeats.
In the static timer on the layout tool's own parasitics a BUFx24 for the
driver would have left 39.7 ps there. Two trials on the same database, with
the layout tool's parasitics and a 2 ps margin, chose the edits:

* A BUFx12f repeater halfway along each wire left every pin on a clock path
  at 35.6 ps or less, but delayed the registers behind it: the SS view's
  late insertion delay rose from 217.1 to 233.3 ps, and the top laid out
  against that view ended 0.8 ps short in the flow on the reset path from
  ``column_rst_n[1]`` to ``u_set_4/rst_n``.
* Moving the buffers keeps the length of wire in the tree: 218.0 ps.

The second list and the list after the timing repair found no pin, and the
trunk check found no trunk wire off M5 and M6. The timing repair added hold
buffers toward the 8 ps hold margin (hold at FF from +4.6 to +9.2 ps in the
flow, 4,097 hold buffers against 2,817).

Result
------

.. list-table::
   :header-rows: 1

   * - Figure
     - Route 3
     - Route 4
   * - Placement: setup at SS, cells, utilization
     - +16.3 ps, 49,519, 71.34%
     - the same
   * - Clock tree after repair: setup, hold, hold cells
     - +25.6 ps, +8.0 ps, 1,259
     - the same
   * - Global route after repair: setup, hold, congested places
     - +14.9 ps, +8.1 ps, 0
     - the same
   * - Router violations, wiring faults (routing, repair stage)
     - 0, 0
     - 0, 0 and 0, 0
   * - Extracted (flow): setup, hold
     - +18.8 ps, +4.6 ps
     - +18.6 ps, +9.2 ps
   * - Cells, cell area, routed utilization
     - 53,220, 6,904.9 um2, 72.74%
     - 54,500, 7,007.1 um2, 73.08%
   * - Hold buffers, SLVT (``make targets``)
     - 3.39%, 21.87%
     - 4.78%, 21.36%
   * - Trunk wire on M5 and M6 (``make targets``)
     - 100.00% of 7,486 um
     - 100.00% of 7,521 um
   * - Slowest pin on a clock path at SS (``make targets-slew``)
     - 42.4 ps, ``clkbuf_2_1_0__08320_/A`` (the routed database above)
     - 38.4 ps, ``clkbuf_4_2_0_core_clk/A``, which the stage left as it was
   * - View insertion delay at SS, early and late
     - 140.4 and 217.1 ps
     - 140.4 and 218.0 ps

The slew check passes in both modes at SS, TT and FF on the parasitics
that OpenROAD extracts from the final DEF, the slowest pin on a clock path
reading 38.4, 34.3 and 33.6 ps. The layout picture is
``set_engine-route-4.png``.
