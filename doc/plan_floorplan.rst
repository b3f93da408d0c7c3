Top floorplan and power grid
============================

The top ``pasiphae_acl`` places the six copies of ``set_engine`` in two rows
of three with a spine between them. ``u_set_0`` to ``u_set_2`` stand north of
the spine in R0 and ``u_set_3`` to ``u_set_5`` south of it in MX, west to east,
so that every partition's pin edge lies on the spine. The top's own logic is
placed in the spine, which carries all east-west wiring of the top, because
over the partitions the top has only M7, which runs north-south. The scripts
are in ``flow/pasiphae_acl`` and find the partitions, ports and units by query.

Sizes
-----

The partition size is read from its abstract, so the outline follows it.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Partition
     - 203.040 x 146.880 um
   * - Column pitch
     - 213.120 um, a multiple of 0.576 um so that the partition pins stay on
       the top's M3, M5 and M7 tracks
   * - Channels between neighbouring partitions
     - 10.080 um (the limit is 12 um)
   * - Spine
     - 64.800 um, from 146.880 to 211.680 um
   * - Die
     - 629.316 x 358.560 um, an aspect of 1.76
   * - Top rows
     - in the spine only, 1.08 um clear of the partitions

The channels keep rows of about 7.9 um with a tap at each end, so that the
register port, both clocks and both resets, which come up the west channel
from the south edge, get their buffers on the way to the spine.
The die is about 2:1 in the sense of the floorplan check, which takes 1.7 to
2.3. It is less wide than the plan's 676 um because the partition came out
narrower, and taller because the spine is (below).

Spine height
------------

The spine is sized from the nets that cross a north-south cut through it.
The horizontal layers there are M2, M4 and M6:

.. list-table::
   :header-rows: 1

   * - Layer
     - Pitch
     - Tracks per um of spine
   * - M2
     - 0.270 um rows of seven tracks, one on the rail
     - 22.2
   * - M4
     - 0.048 um
     - 20.8
   * - M6
     - 0.064 um
     - 15.6

The router keeps 25% of every layer for vias and pin access, and half of M2
goes to the cells' own pins. That leaves (11.1 + 20.8 + 15.6) x 0.75 = 35.6
crossing nets per um of spine height.

The nets that pass through the spine follow from the RTL. Just east of column
0 they are:

.. list-table::
   :header-rows: 1

   * - Bus
     - Nets
   * - Key bus, valid and tuple of both lanes
     - 210
   * - Lookup valid and tag delay line
     - 34
   * - Running best of both lanes (error, hit, priority, set, leaf, action)
     - 60
   * - Command bus (operation, row, lane, two flips, 228 data bits, set
       configuration and scrub row)
     - 275
   * - Command and configuration strobes out, done pulses back, for sets 1,
       2, 4 and 5
     - 16
   * - Read return
     - 33
   * - Events of sets 1, 2, 4 and 5
     - 76
   * - Action copies, column reset, scan enable
     - 10
   * - Total
     - 714

These alone need 714 / 35.6 = 20 um. The first placements (see
``runs/pasiphae_acl-place-1.rst``) counted the nets whose pins lie either side
of each cut. East of the update engine the count was 670 to 700, as above.
Between 150 and 330 um it reached 2,000 to 2,250, because the dependent match
and the update engine spread their own wiring over that stretch of the spine.
The spine is sized for that peak at 90% of the capacity:

  2,040 / (0.9 x 35.6) = 64 um

It is rounded up to 64.80 um, a multiple of 2.16 um, the row height times the
M4 pitch. At the 41 um of the plan, 7% of the die overflowed at global route.
A taller spine of 71.28 um did not help, because the dependent match spread
over the extra height and its crossing count stayed the same.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Place
     - Layers
   * - ``key0_*``, ``key1_*``, ``scan_en``, ``scan_in``
     - west
     - within the spine, 2 um from its edges
     - M4, M6
   * - ``res0_*``, ``res1_*``, ``scan_out``
     - east
     - within the spine, 2 um from its edges
     - M4, M6
   * - ``reg_*``, ``cfg_clk``, ``cfg_rst_n``, ``core_clk``, ``core_rst_n``
     - south
     - in the channel between ``u_set_3`` and ``u_set_4``
     - M3, M5

The register port comes in below the update engine, which starts the command
bus and ends the read return. The core clock and reset come in through the
same channel, which lies close to the middle of the clock's sinks, because
the west half of the spine holds most of the top's registers. Scan chains run
west to east through the partitions, so their inputs are west and their
outputs east.

Placement of the top's units
----------------------------

Each unit is found by the register names of the netlist and takes along the
logic that feeds only its own registers. It is fenced into a window that
covers the north and south 35% of the spine, sized for its area at 40%
fill. The middle band and the gaps between windows stay free for shared
logic, the delay lines, the event registers and the repair buffers of the
through wires. Buffers that repairs place inside a window join its unit before
each legalization.

.. list-table::
   :header-rows: 1

   * - Unit
     - Registers
     - Window
   * - Key ingress
     - ``ingress_*``
     - at the west edge
   * - Update engine and register bridge, with both reset synchronizers
     - ``u_update_engine``, ``u_register_bridge``, ``u_*_reset_sync``,
       ``core_reset_n``
     - ending at the west channel
   * - Column 0 key, command and read registers and merge
     - ``column_*[0]``, ``gen_merge[0]``
     - just east of the update engine
   * - Columns 1 and 2
     - ``column_*[c]``, ``gen_merge[c]``
     - over the column's key pins, at least as wide as they are
   * - Output registers and action copies
     - ``result_*``, ``output_*``
     - at the east edge

Column 0's registers follow the update engine, so that the command bus leaves
the engine eastward and never crosses it twice. The windows of columns 1 and
2 span the partition's key pins, so that each key register stands near the
pins it drives. The dependent match has no
window. Fenced into the west end it drew four times the repair buffers and
overflowed 9% of the die, so it is left where its wires pull it, around the
update engine.

Power grid
----------

The top carries power on M7 to M9 and joins the partitions' M6 supply pins
from M7. Every strap spans the die.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width
     - Pitch of a VDD and VSS pair
     - Joined to
   * - M1, M2
     - rails
     - 0.018 um
     - 0.54 um
     - each other, and M7 by via stacks
   * - M7
     - north-south
     - 0.544 um
     - 10.8 um
     - M2, M8 and the partitions' M6 pins
   * - M8
     - east-west
     - 1.6 um
     - 6.4 um
     - M7, M9
   * - M9
     - north-south
     - 1.6 um
     - 6.4 um
     - M8 and the bumps

The M7 straps take 10% of the M7 tracks over the partitions. M8 and M9 carry
no signals, so they are as wide as their spacing rule allows for half the
area. The V6 cuts stand at 0.078 um and the V8 cuts at 0.114 um, as the deck
requires.

Bumps
-----

The grid is fed from bumps on M9, which are the power sources of sign-off. VDD
and VSS bumps alternate on a checkerboard of cells of about 50 um. Each is a
16 um pad, fed at its centre on every M9 strap of its own net that it covers.
``flow/pasiphae_acl/pdn.tcl`` writes these points, and the ``[power]`` table
of ``signoff/pasiphae_acl.toml`` holds a copy that ``make check`` compares.

The top's share of the static drop is 1.4% of the supply. The bump pitch is
derived from the drop of a sheet fed by a square array of sources, each
drawing the current of its own area A = 2 g\ :sub:`x` g\ :sub:`y` (both nets
share the checkerboard):

  V = I R / (2 pi) x (ln(b / r) - (1 - r\ :sup:`2` / b\ :sup:`2`) / 2)

with I = J A, b the radius of a disc of area A, and r = 9 um the radius of a
disc of a pad's area. The straps give a sheet of 0.401 x 6.4 / 1.6 = 1.60 ohm
per square on M9 and on M8, and 7.96 on M7, so 1.33 north-south and 1.60
east-west, 1.46 in all. The plan estimates 1.4 to 1.7 W/mm2 for the die, so
J = 1.7 / 0.7 = 2.43 A/mm2 at the typical supply of 0.7 V.

.. list-table::
   :header-rows: 1

   * - Bump cell
     - Spreading drop at 1.7 W/mm2
     - Drop by the flow's analysis
   * - 62.9 x 55.8 um
     - 0.67%
     - 1.27% at 1.59 W/mm2 (VDD)
   * - 48.4 x 51.2 um
     - 0.41%
     - 0.59% (VDD) and 0.82% (VSS) at 1.46 W/mm2

The analysis of the placed grid adds the drop below M7 (via stacks, rails and
the partitions' pins), which the spreading term leaves out. At the larger
cell it gave 1.27%, about 1.36% at 1.7 W/mm2, too close to the share. The
50 um cell is taken. Its worse rail scales to 0.96% at 1.7 W/mm2, which
leaves 0.44% for the workload's real power and the partitions' own figures.
The analysis (``flow/pasiphae_acl/ir.tcl``) gives each partition 1.7 W/mm2
of its area and the top's cells the timer's power at an input activity of
0.2, and takes M8 and M9 at M7's 0.401 ohm per square.

Sign-off's drop check on the workload's power gives 4.61% on VDD and 5.62%
on VSS (``pasiphae_acl-signoff-1``), far over the share. The workload draws
596 mW, of which 91 mW for each partition, that is 2.6 W/mm2 over the die and
3.1 W/mm2 over a partition, against the 1.7 W/mm2 above, and the check feeds
each partition at one point at its centre. The bump cell and the strap
widths must be derived again from that power.
