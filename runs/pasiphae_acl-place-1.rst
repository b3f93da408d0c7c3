First placement of pasiphae_acl
===============================

The top was floorplanned, gridded, placed and globally routed seven times, with
the stages as ``tools/layout_pasiphae_acl.mk`` runs them and ``set_engine`` a
black box of 203.040 x 146.880 um. Runs 1 to 4 took the first synthesized
netlist of the top (34,253 cells) and the partition's first abstract, whose
key pins lie between 91.1 and 137.7 um of its edge. Runs 5 to 7 took the
netlist of the RTL that keeps only the chosen entry bits in the dependent
select (34,566 cells) and the partition's next abstract, with its key pins
between 56.6 and 129.0 um. The partition has no timing view
yet, so paths into and out of it are not timed, and every figure below leaves
them out. Timing is setup at SS on the long-life views with ideal clocks. The
global route leaves out the clock nets, whose trees are not built yet (from
run 4 on).

.. list-table::
   :header-rows: 1

   * - Run
     - Spine
     - Change
   * - 1
     - 41.04 um
     - the plan's spine, windows for the ingress, columns, update engine and
       output, rows in the channels
   * - 2
     - 41.04 um
     - no rows in the channels, the dependent match fenced into the west end,
       column 0 west of the update engine
   * - 3
     - 62.64 um
     - spine from the counted crossings, dependent match free, column 0 east
       of the update engine
   * - 4
     - 62.64 um
     - clock nets left out of the global route
   * - 5
     - 64.80 um
     - spine at the derived 64 um, windows at 40% fill and 35% bands, bumps
       at 50 um cells, new netlist and abstract
   * - 6
     - 64.80 um
     - windows of columns 1 and 2 as wide as the partition's key pins and
       centred on them
   * - 7
     - 71.28 um
     - the spine for run 6's peak of 2,253 crossing nets, then back to run 6

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 1
     - Run 2
     - Run 3
     - Run 4
     - Run 5
     - Run 6
   * - Die
     - 629.3 x 334.8 um
     - 629.3 x 334.8 um
     - 629.3 x 356.4 um
     - 629.3 x 356.4 um
     - 629.3 x 358.6 um
     - 629.3 x 358.6 um
   * - WNS, TNS after placement
     - -382 ps, -35.3 ns
     - -273 ps, -20.8 ns
     - -404 ps, -5.8 ns
     - -404 ps, -5.8 ns
     - -370 ps, -4.3 ns
     - -183 ps, -4.7 ns
   * - WNS, TNS at global route
     - -538 ps, -88.7 ns
     - -676 ps, -301 ns
     - -327 ps, -5.4 ns
     - -324 ps, -5.4 ns
     - -286 ps, -3.3 ns
     - -225 ps, -6.6 ns
   * - Overflow over the router's capacity
     - 155,187 tracks
     - 780,360 tracks
     - 1,994 tracks
     - 1,021 tracks
     - 1,581 tracks
     - 926 tracks
   * - Die over what detailed routing fills
     - 7.2%, up to 747%
     - 12.3%, up to 3,133%
     - 0.0%, up to 106%
     - 0.0%, up to 104%
     - 0.0%, up to 106%
     - 0.0%, up to 98%

Run 6 holds 75,181 cells of 9,118 um2 besides 3,389 taps, 11.4% of them
SLVT. Run 5 held 72,406 cells of 8,828 um2, of which placement and its
repairs had added 38,856 buffers and inverters (3,541 um2), most of them on
the long wires of the spine, whose 70 ps slew limit asks for a buffer every
40 um or so.

Diagnosis
---------

Run 1 overflowed in 7% of the die. The count of nets whose pins lie either
side of a north-south cut was 680 to 700 east of the update engine, as the
RTL gives, but 2,000 to 2,350 between 150 and 400 um, where the dependent
match spread over 60 to 420 um and met the update engine and the column-0
buses. The spine carries about 35.6 crossing nets per um of height, so 41 um
holds 1,460. The west channel overflowed too, because cells had been placed
in its rows, across the register port's way up.

Run 2 fenced the dependent match into the west end at 49% fill and took the
rows out of the channels. Repair then placed four times as many buffers inside
the windows (9,597 against 2,289), and the overflow rose to 12% of the die, worst at the mouths of the
west channel. A fence that the through wires of the spine must cross fails
here, so the dependent match was left free from run 3 on.

From run 3 the spine was sized for the counted peak at 90% of its capacity,
64 um (``doc/plan_floorplan.rst``). Run 3 at 62.64 um left 1,994 tracks over
the router's adjusted capacity and no gcell short of real tracks. Run 4 left
the clock nets out, each an unbuilt net to every register, and halved the
overflow. Run 5, at the derived height, still left 1,581 tracks over on
1,565 gcell edges in the spine between 180 and 310 um. The nets at its
tightest spot, just west of column 1's window, were column 1's key registers
and their wires to ``u_set_1`` and ``u_set_4``, whose 104 lane-0 key pins lie
within 16.6 um of the partition's edge, and the dependent match's own wires.
Run 6 widens the windows of columns 1 and 2 to the span of the key pins, so
that each key register stands near its pins. Column 0's window stays narrow,
because it follows the update engine. The router ends with:

.. code-block:: text

   [INFO GRT-9010] 920 gcell edges exceed the adjusted capacity by 926 tracks; all have free tracks.
   [INFO GRT-9011] Tightest area (201.8, 179.0) (204.1, 181.3) um: 98% of what detailed routing can fill; 0.0% of the die is above 100%.

The 926 tracks lie in the spine between 150 and 250 um, around the update
engine and column 0, and near 350 um. Every gcell edge there still has free
tracks, but the route misses the target of no overflow.

Run 6 counted up to 2,253 nets across a cut at 200 um, which asks for 70 um
of spine at 90% of the capacity. Run 7 tried that: the dependent match spread
further over the taller spine, and the overflow rose to 2,443 tracks, with
placed WNS at -465 ps. The overflow follows where the dependent match spreads
more than the spine's height, so run 6 stands, and the remedy is in the
dependent match's structure (below).

The worst paths of run 6 at global route come from the RTL:

.. code-block:: text

   Startpoint: ingress_tuple[159]$_DFF_P_
   Endpoint: u_dependent_match.gen_lane[1].match_line[1][6]$_SDFF_PP0_
                               -224.5   slack (VIOLATED)

.. list-table::
   :header-rows: 1

   * - Registers at the end
     - Worst slack at global route
   * - ``u_dependent_match.gen_lane[].match_line``
     - -225 ps
   * - ``u_dependent_match.parity_error``
     - -101 ps
   * - ``output_error_action``, ``output_default_action``
     - -73 ps
   * - ``u_dependent_match.read_group``
     - -70 ps
   * - Result merges (running best)
     - -61 ps
   * - Tag and valid line
     - -47 ps
   * - ``u_update_engine``
     - -18 ps
   * - Output registers
     - +36 ps
   * - Column key registers (key bus)
     - +52 ps
   * - Read return
     - +58 ps
   * - Column command registers
     - +70 ps

The dependent match compares 104 key bits against 16 entries in one cycle and
then only delays the match lines for six edges. Its parity error is one OR
over the parities of all 16 entries in one cycle, and its readback one
multiplexer over the spread array. The action copies are loaded in one cycle
from the update engine at the west channel to the east edge, 420 um of wire
(-286 ps in run 5). The merges and the tag line miss by up to 61 ps where
their registers drift into the spread of the dependent match. Placed timing misses the target of 5% of the period
(-34 ps).

Fixes proposed
--------------

- RTL: carry the action copies east through one register per column, which
  the four cycles that ``interface.rst`` allows after a write leave room for.
- RTL: split the dependent compare over the delay edges it already has, for
  example by registering 13-bit partial matches at edge 1 and reducing them
  at edge 2. This also lets the array spread without losing time.
- RTL: register the readback word and the parity error in two levels inside
  the dependent match.
- Partition: spread the lane key pins over the width of each lane's half of
  the edge, which thins the wires at the column registers.

Not checked
-----------

The partition has no timing view, so the partition boundary paths, the
column event registers and the merge inputs from the partitions are untimed.
The clock tree is not built, hold is not timed, and detailed routing did not
run. The top's flops are not swapped for scan flops or stitched. The drop
figures of ``doc/plan_floorplan.rst`` are the flow's own analysis at an
estimated power. ``signoff run signoff/pasiphae_acl.toml --early`` on run 6's
placed DEF passed lock, placement (taps), exceptions, constrained and sdc
(``SIGNOFF PARTIAL``), with the scan outputs still undriven.
