Top clock trees, routing and GDS
================================

The top was taken from placement to a routed GDS with the routed partition's
abstract and its timing views at SS and FF. Runs G to M were made on trial
folders with the same scripts, one change at a time, and the last is the
build that ``make layout-pasiphae_acl`` gives. Timing is setup at SS and hold
at FF on the long-life views, from the flow's own reports.

.. code-block:: sh

   make layout-pasiphae_acl

.. image:: pasiphae_acl-route-1.png
   :width: 600

The picture is drawn by ``flow/pasiphae_acl/picture.tcl`` from the final DEF
with ``PICTURE_WIDTH=1600``. The dense stretch of spine west of the middle is
the update engine and the dependent array between columns 0 and 1; the wires
in the west channel are the register port, both clocks and both resets.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Placed WNS (ps)
     - After tree
     - Routed, after the repair rounds
   * - G
     - RTL ``1bb8e1e`` (latency 17). Column registers over their partition
       pins, update engine at the west end, dependent array between columns
       0 and 1 over the whole spine height but for a 6 um strip along each
       partition row, partition clocks on chains of their own
     - -92.0
     - -275.4
     - not routed
   * - H
     - Reset synchronizer and event registers left free, the last strip of
       each chain after its last partition, the top's register tree delayed
       to the partitions' mean arrival
     - -8.7
     - -157.4
     - not routed
   * - I
     - Register output inverters joined to their register's window, update
       engine moved between column 0 and the dependent array
     - 0.0
     - -81.7
     - not routed
   * - J
     - Command and done lines of each set in its column's window, entry
       writes registered once more in the array (RTL ``3e1509d``)
     - 0.0
     - -34.4
     - -78.0, hold -5.7
   * - K
     - Windows dropped after placement, field parity per entry
     - 0.0
     - -68.2
     - -80.5, hold +7.0
   * - L
     - Priority select and read address pipelined (RTL ``3b288fe``),
       dependent window between the update engine and column 1, repair rounds
       on the extracted routes
     - 0.0
     - -37.2
     - +6.1, hold +10.8, but 243 ps of slew at the ``cfg_clk`` root
   * - M
     - Rows kept in the channels, partition clock chains along the middle of
       the spine
     - 0.0
     - -35.1
     - +1.0, hold +10.6, no slew, load or fanout violation

Diagnosis
---------

Run G kept the floorplan of ``pasiphae_acl-place-2.rst`` but placed every
column's registers over its partition pins. Three kinds of path failed after
the tree: the core reset synchronizer, fenced into the update engine's window
at the west end, reset the output registers at the east end in one cycle
(-92 ps); the event registers, whose flattened names matched a column's
pattern by their bit index, stood in the wrong column (-251 ps); and the
partitions' registers ran up to 200 ps behind the top's, so that their
results reached the merges late (-275 ps). The last came from the tree
builder, which balanced each partition's pin by an insertion delay between
the early and the late one of its view (117 and 223 ps at SS).

The partitions now hang on chains of their own from the root, and the top's
register tree is delayed behind the root until the mean arrival of its
registers matches that of the partitions' registers (run M: 429 ps against
438 ps at SS). The synchronizer and the event registers are free, and the
last top strip of each chain follows the last partition of its row, so that a
top flop drives every ``scan_out`` port.

Run H showed a register driving a partition pin 40 um away through an
inverter 120 um east, where the placer had put it between the pin and the
next column's register (``column_key_tuple[0][66]`` to ``u_set_3``,
-149 ps). Each register's output inverter now joins its register's window.
Runs J and K found the column hops crossing the dependent window with their
repair buffers pushed out of it (-78 ps, ``column_read_word[1]`` to
``column_read_word[0]``), so the windows are dropped once placement is done,
and three paths inside the dependent array that gathered from all 16 entries
in one cycle, which the RTL now pipelines within the same latency.

Run L met timing after the repair rounds but showed 243 ps of slew at the
``cfg_clk`` root and up to 163 ps on the register port nets: these come up
the 10 um west channel from the south edge, about 147 um with no row for a
buffer. Rows of about 7.9 um with a tap at each end are now kept in the
channels. With the root in the channel, the partition clock chains had
stood over the partitions, so they now follow the middle of the spine.

Results
-------

Run M, RTL ``3b288fe`` with the flow of ``a98e1fc``:

.. code-block:: text

   routed: setup WNS -28.5 ps TNS -258.4 ps at SS, hold WNS -3.4 ps at FF
   after the rounds: setup WNS 1.0 ps TNS 0.0 ps at SS, hold WNS 10.6 ps at FF
   router violations 0, wiring faults 0
   clock pin slew: worst 30.8 ps over both corners
   cells 78028, cell area 10522.9 um2, 17.5% SLVT
   scan: 9 chains, 6,424 to 6,521 flops on core_clk through three partitions, 85 on cfg_clk

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 10 (``pasiphae_acl-place-2.rst``)
     - Run M
   * - Setup WNS at SS after placement
     - -46.5 ps
     - 0.0 ps
   * - Setup WNS, TNS at SS, final
     - not routed
     - +1.0 ps, 0
   * - Hold WNS at FF, final
     - not timed
     - +10.6 ps
   * - Global route overflow
     - 414 places
     - 2,371 places, tightest 109%, 0.1% of the die over 100%
   * - Router violations, wiring faults
     - not routed
     - 0, 0
   * - Cells besides taps, fill and partitions
     - 76,249
     - 78,028
   * - Layout time, eight threads for the tree and routing
     - not recorded
     - 2.5 minutes, floorplan to final reports

The scan shift simulation of the routed netlist passes through all nine
chains, the four-state reset simulation leaves no control output unknown,
and the routed netlist is proved equal to the RTL (``netlist-checks-1.rst``
describes the checks).

Open
----

Global route still reports 2,371 congested places in the dependent array,
which R5 asks to be none. Detailed routing finishes them with no violation,
so the row in ``signoff/pending`` holds the figure until the array is spread
further or the spine is taller. The figures above are the flow's own; the
sign-off command's timing and the flat timing of the whole hierarchy are
recorded in ``pasiphae_acl-signoff-1.rst``.
