First placement of set_engine
=============================

The partition was floorplanned, gridded, scan-stitched and placed from the
first synthesized netlist (the synthesis of commit ``ca9b576``) with the
scripts of commit ``c4d2ab2`` and the outline that ``af09859`` committed. The
stages ran as ``make layout-set_engine`` runs them, three times: as committed
in ``c4d2ab2`` (run 1), with a second limit repair after setup repair (run 2)
and with that repair after the last legalization (run 3).

Outline
-------

The outline was sized from the netlist with its flops swapped for scan flops,
the taps and the ten macros, which take 19,331 um2. At 66% that asks for a
core of 29,290 um2. The eight rule macros and their four pin channels set the
width, because a channel needs 14 um of rows between the 1 um halos, so the
outline was made narrower than the plan's 214 x 145 um and taller, which also
widens the band between the tree macros and the rule banks:

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Die
     - 203.040 x 146.880 um (a multiple of 0.432 um by a multiple of 2.16 um)
   * - Core
     - die less 0.108 um left and right and 0.270 um top and bottom
   * - Utilization at the floorplan
     - 65.13%
   * - Pin channels
     - 17.118 um between the two halves of each bank
   * - Band between tree macros and rule banks
     - 11.52 um

Results
-------

Timing is at SS with the long-life derates, ideal clocks and wires estimated
from placement. Crowding is that of a trial global route, as the share of the
die over what the detailed router fills with ease.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 1
     - Run 2
     - Run 3
   * - WNS, TNS
     - +36.4 ps, 0
     - +36.6 ps, 0
     - +36.4 ps, 0
   * - Cells, cell area (taps and macros left out)
     - 48,783, 6,564 um2
     - 48,795, 6,564 um2
     - 48,828, 6,567 um2
   * - Utilization after placement
     - 70.81%
     - 70.81%
     - 70.82%
   * - SLVT share
     - 17.6%
     - 17.6%
     - 17.6%
   * - Slew violations (70 ps)
     - 45, worst 126.8 ps
     - 18, worst 80.9 ps
     - 0
   * - Global route overflow, crowding
     - 0, 4.4%
     - 0, 4.4%
     - 0, 4.3%

The scan chains hold 1,670, 1,671, 1,671 and 1,671 flops, and the floorplan
check passed all 96 of its checks. The worst path of run 3 runs from the
level-2 node select of lane 0 into the tree address register:

.. code-block:: text

   Startpoint: lane_slice[0].u_lane.s2_value[2]$_DFF_P_
   Endpoint: lane_slice[0].u_lane.tree_address[0]$_DFF_P_
                                592.4   data arrival time
                                628.8   data required time
                                 36.4   slack (MET)

Diagnosis
---------

The slew violations of run 1 are all on cells that setup repair rebuilt or
sized after the last limit repair. With a limit repair after it (run 2), the
cells that legalization and the placement improvement then moved broke the
limit again by up to 11 ps. Run 3 repairs the limits after these moves and
legalizes once more.

The crowding lies at the lower ends of the pin channels, where the wires of
two macros' 532 pins turn into the core.

The static drop of run 3's grid was estimated afterwards with the method of
``make ir-estimate-set_engine`` (worst 95 mV on VDD and 101 mV on VSS,
average 6.9 mV).

The grid had M1 rails alone and a VDD and a VSS strap every 8.64 um on M5 and
M6. The estimate found the drop in the M1 rails between M5 straps and in the
via stacks under them. The partition's share of the static drop is 0.6%,
about 4.2 mV at TT, which even the average drop exceeded. The worst spot, at
(120.9, 44.3) um, is a cluster of XOR and AND gates that draws about 3.3 mW
in 120 um2. Their loads are the table executor's ``write_row``, ``state``,
``scrub_corrected`` and ``scrub_fatal`` registers, so they correct and encode
rows for table commands and scrubs. The assumed activity keeps them busy in every cycle, which in
service they are only while a command or a scrub row is worked, so the
estimate overstates that spot.

Fixes for the next run
----------------------

- Rails on M2 as well as M1, and straps every 2.16 um on M5 and every 4.32 um
  on M6, which cost about a fifth of the M5 and M6 tracks. Among the grids
  tried on run 3's placement with the same estimate, this one gave the
  lowest worst drop for the track cost:

  .. list-table::
     :header-rows: 1

     * - Rails
       - M5 pitch
       - M6 pitch
       - Worst drop (mV)
       - Average drop (mV)
     * - M1
       - 8.64
       - 8.64
       - 95
       - 6.8
     * - M1, M2
       - 8.64
       - 8.64
       - 52
       - 4.9
     * - M1, M2
       - 4.32
       - 8.64
       - 27
       - 1.9
     * - M1, M2
       - 2.16
       - 8.64
       - 15
       - 0.84
     * - M1, M2
       - 2.16
       - 4.32
       - 12
       - 0.43
     * - M1, M2
       - 1.08
       - 2.16
       - 6.2
       - 0.13

  Even the densest grid leaves the executor's hot spot over the share at the
  assumed activity. The workload's activity will tell whether it needs more.
- Partial blockages (50%) over the lower 6 um of each pin channel and the
  6 um below it, for the crowding there.

Not checked
-----------

The early sign-off run could not start, because ``designs/set_engine.json``
did not exist yet. The drop figures are estimates at an assumed input
activity of 0.2, not sign-off's workload, and they rest on typical-only SRAM
views.
