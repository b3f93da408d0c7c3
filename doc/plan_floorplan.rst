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
     - 200.880 x 146.880 um
   * - Column pitch
     - 211.392 um, a multiple of 0.576 um so that the partition pins stay on
       the top's M3, M5 and M7 tracks
   * - Channels between neighbouring partitions
     - 10.512 um (the limit is 12 um)
   * - Spine
     - 64.800 um, from 146.880 to 211.680 um
   * - Die
     - 623.700 x 358.560 um (223,634 um2), an aspect of 1.74
   * - Top rows
     - in the spine only, 1.08 um clear of the partitions

The channels keep rows of about 8.4 um with a tap at each end, so that the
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
logic that feeds only its own registers. Most units are fenced into a window
that covers the north and south 35% of the spine, sized for its area at 40%
fill. The update engine and the dependent match take the whole height of the
spine but for a 6 um strip along each row of partitions, which stays free
for the wires into the partition pins. The middle band and the gaps between
windows stay free for shared logic, the delay lines, the event registers and
the repair buffers of the through wires. Buffers that repairs place inside a
window join its unit before each legalization, and the windows are dropped
once the cells are placed.

.. list-table::
   :header-rows: 1

   * - Unit
     - Registers
     - Window
   * - Key ingress
     - ``ingress_*``
     - at the west edge
   * - Column 0 key, command and read registers and merge
     - ``column_*[0]``, ``gen_merge[0]``
     - over the column's key pins, at least 40 um wide
   * - Update engine and register bridge, with the ``cfg_clk`` reset
       synchronizer
     - ``u_update_engine``, ``u_register_bridge``, ``u_cfg_reset_sync``,
       ``core_reset_n``, ``cfg_reset_n``
     - just west of column 0, at 60% fill
   * - Dependent match
     - ``u_dependent_match``
     - the whole space between columns 0 and 1
   * - Columns 1 and 2
     - ``column_*[c]``, ``gen_merge[c]``
     - over the column's key pins, at least 40 um wide
   * - Output registers and action copies
     - ``result_*``, ``output_*``
     - at the east edge

The update engine stands west of column 0's registers, so that the command
bus leaves the engine eastward and never crosses it twice. The column windows
span the partition's key pins, so that each key register stands near the
pins it drives. The dependent match spread over 300 um of spine drew about
40,000 repair buffers, so it is held between columns 0 and 1. With the update
engine also between those columns its window was 62% full before repair and
over 80% after it, and the densest place of the spine at global route; west
of column 0 the engine leaves the dependent match 173 um of spine, 51% full
before repair (``runs/pasiphae_acl-route-5.rst``). The routability-driven
placement reads congestion with the same 25% cut of every layer that global
route keeps.

Power grid
----------

The top carries power on M7 to M9 and joins the partitions' M6 supply pins
from M7. Every strap spans the die. The M7 and M9 straps repeat at the
partitions' column pitch (211.392 um), so that every partition sees the same
straps.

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
     - each other, and M3 through V2
   * - M3
     - north-south shunts under each M7 strap
     - 0.162 um
     - as M7
     - the rails and the M4 ties
   * - M4
     - east-west ties, cut back to their vias under each M7 strap of their
       net
     - 0.024 um
     - 1.08 um
     - M3, and M7 by stacks of two cut columns
   * - M7
     - north-south, with a pair down each channel's centre line
     - 0.544 um, 0.256 um apart
     - 11.126 um (column pitch / 19)
     - the M4 ties, M8 and the partitions' M6 pins
   * - M8
     - east-west
     - 1.8 um
     - 6.0 um
     - M7, M9
   * - M9
     - north-south
     - 1.8 um
     - 5.872 um (column pitch / 36), the straps 1.136 um apart
     - M8 and the bumps

Sign-off's drop check feeds a partition's current (91 mW in the workload, 130
mA on each net) in at the middle of each of its 34 M6 supply pins, which all
lie on the partition's centre line. With the earlier grid (M7 pairs 5.4 um
apart, 1.6 um M8 and M9 straps, bumps on 50 um cells) the current then ran
up to 7 um along the 0.288 um pins to the nearest M7 strap, and the check
read 4.61% on VDD and 5.62% on VSS (``pasiphae_acl-signoff-1``). Each change
below attacks one part of that path:

* An M7 pair and an M9 pair stand astride each partition's centre line, so
  that the current meets an M7 strap within 0.4 um. The M7 pitch divides
  the column pitch an odd number of times, so that no pair stands in the
  middle of a channel, where the register port's pins come up. The pins keep
  1.5 um from the channel's centre line, where the grid's channel straps end
  in via stacks on the rail at the die's edge.
* M8 and M9 carry no signals. Their straps are 1.8 um wide, under the
  layers' 2.0 um limit, with the 1.0 um spacing that wide straps need, which
  gives 30% of each layer to each net against 25% before.
* The bumps alternate VDD and VSS on a checkerboard of 24 x 14 cells of
  25.99 x 25.61 um, about an eighth of the column and row pitches, fitted to
  the die from its edges: 168 bumps for each net, about 5.1 mA each at the
  workload's 851 mA a net. A bump is a 16 um pad, and it feeds every M9
  strap of its net that it covers along the whole length that it covers, as
  points one strap width apart (4,032 points a net). A first version
  centred the cells on the partitions' centres; it left 13 um strips along
  the die's edges without a pad, and sign-off read its worst drop there
  (2.94% on VDD at a hold buffer of the key inputs on the west edge, 1.99%
  on VSS at a clock buffer at the south end of the west channel), with
  1.36% inside the die.
* At the die's west and east edges the pair that would stand there falls
  half off the die and keeps only its inner strap (VSS in the west, VDD in
  the east). The missing net gets a strap of its own on that strap's inner
  side, at the pair's spacing, so that the edge cells' rails reach a stack
  of each net within about 2 um instead of 11 um.
* The partition clock chains' BUFx12f buffers, the strongest switching cells
  of the top, are spread: they run up the west channel along its strap pair,
  each chain's buffers stand at a different share of their segments, and the
  register tree's delay buffers stand 2.16 um apart on rails of their own
  (``flow/pasiphae_acl/cts.tcl``). Fifteen of them on one spot at the
  channel's south end read 2.13% there.

The rails reach M7 through shunts and ties rather than a stack at every rail.
A stack from a rail to M7 lands on M4 and M6, the spine's east-west layers,
and with one at every rail under every M7 strap, global route's congestion
gathered beside the straps: 620 congested places on ``pasiphae_acl-route-4``,
19 with the stacks' shapes taken out of a scratch copy. Every rail of a net
now joins the M3 shunt under each strap of its net through V2, which lands on
no east-west layer, and the shunt reaches the strap through an M4 tie at every
second rail of the net. A tie is kept only where it joins its shunt to a stack
up to M7, about 0.1 um on each side of the strap's centre line. The kit's V5
rule allows one cut in a stack of this width, so the count of stacks sets
their part of the drop. With ties at every fourth rail the flow's own
analysis read 2.8% on VDD and 2.9% on VSS, against 2.7% on both at every
second rail, and global route left 71 places, no fewer, so the ties stand at
every second rail. Stacks of two cut columns keep each
stack's M6 shape mostly inside one global-route cell: with seven columns the
same grid left 130 congested places, with three 106 and with two 42.
Sign-off's drop check on the result reads 1.26% on VDD and 1.29% on VSS, at
the partitions' feed points as before, and at most 0.84% and 0.95% at the
top's own cells (``runs/pasiphae_acl-route-5.rst``).

Each channel gets a VDD and VSS pair of its own down its centre line, with
shunts under it, because the M7 pairs nearest a channel straddle the
partitions' edges, where no stack fits.

``flow/pasiphae_acl/pdn.tcl`` derives the pitches from the partitions'
placement, checks that a pair of each net stands at each partition's centre
line, and writes the bump points to ``power_sources.toml``;
``signoff/pasiphae_acl.bumps.toml`` is a copy, which ``make check`` compares.

The flow's own analysis (``flow/pasiphae_acl/ir.tcl``) gives each partition
the 91 mW of its sign-off run. It spreads a partition's current over its pins
and reads the top's cells higher than sign-off does (2.67% on VDD and 2.71%
on VSS, ``pasiphae_acl-route-5``), so it is only an estimate, used to compare
grids. The M7 to M9 grid was sized by OpenROAD's drop analysis with the
partitions' current at their pins' middles, on scratch copies of the placed
top, and the shunts and ties by the flow's analysis and global route on
scratch copies of the clock-tree database; those scratch runs are not part of
the flow. The figure that counts is sign-off's ir check: 1.26% on VDD and
1.29% on VSS, within the 1.4% share, recorded in
``runs/pasiphae_acl-route-5.rst``.
