Placement of set_engine with the close grid
===========================================

This run carries the fixes that ``set_engine-place-1.rst`` chose: rails on
M1 and M2, straps every 2.16 um on M5 and every 4.32 um on M6, partial
blockages (50%) at the lower ends of the pin channels, and the last limit
repair with 10% of slew margin. The netlist is still the first synthesis
(commit ``ca9b576``), and the outline is unchanged. The scripts are those of
commit ``ddc9e8d``:

.. code-block:: sh

   make -o build/synth/set_engine/synth.v layout-set_engine check-floorplan-set_engine ir-estimate-set_engine

.. image:: set_engine-place-2.png
   :width: 600

The rule banks stand along the north edge, lane 0 in the west half, with the
four pin channels between the halves of each bank. The tree macros stand in
the south-west and south-east corners, and the pins lie on the south edge
between them.

Results
-------

Run 3 is the last run of ``set_engine-place-1.rst``. Run 4 had the close grid
without the channel blockages, and run 5 is this run. Timing is at SS with
the long-life derates, ideal clocks and wires estimated from placement.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 3
     - Run 4
     - Run 5
   * - WNS, TNS
     - +36.4 ps, 0
     - +25.4 ps, 0
     - +6.2 ps, 0
   * - Cell area (taps and macros left out)
     - 6,567 um2
     - 6,401 um2
     - 6,417 um2
   * - Utilization after placement
     - 70.82%
     - 70.26%
     - 70.32%
   * - SLVT share
     - 17.6%
     - 25.4%
     - 24.1%
   * - Slew violations (70 ps)
     - 0
     - 2
     - 0
   * - Global route overflow, crowding
     - 0, 4.3%
     - 0, 6.5%
     - 0, 5.1%
   * - Static drop estimate, worst and average (VDD)
     - 95 mV, 6.8 mV
     - 12 mV, 0.43 mV
     - 13.8 mV, 0.43 mV

The floorplan check passed all 96 of its checks on run 5, and the chains hold
1,670, 1,671, 1,671 and 1,671 flops. The early sign-off on run 5's DEF
(``make early-layout-set_engine``) passed lock, the tap rule, sdc,
constrained and exceptions:

.. code-block:: text

   PASS  placement    2 of 2 items passed, 6 s
   PASS  exceptions   3 of 3 items passed, 71 s
   PASS  constrained  19 of 19 items passed, 71 s
   PASS  sdc          22 of 22 items passed, 71 s
   SIGNOFF PARTIAL set_engine (not signed off): 5 passed

Diagnosis
---------

The close grid takes about a fifth of the M5 and M6 tracks, so the router's
estimate of crowding rose from 4.3% to 6.5% of the die, with the worst spots
still at the lower ends of the pin channels. The partial blockages there took
it back to 5.1%. Setup repair used more SLVT cells on the longer wires (25.4%
and 24.1%, against the limit of 32%).

Run 5's worst end is a single path, and the next lies at +25.6 ps, level
with run 4's worst. It is the level-2 parity check of lane 1, which this
placement spread further than run 4's.

.. code-block:: text

   Startpoint: lane_slice[1].u_lane.s2_node_separators[52]$_DFF_P_
   Endpoint: lane_slice[1].u_lane.s3_level2_error$_DFF_P_
     2    1.7   43.8   91.0   91.0 v lane_slice[1].u_lane.s2_node_separators[52]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
     2    8.3   38.5   54.0  217.1 v load_slew31898/Y (BUFx3_ASAP7_75t_R)
     1    0.7   46.6   45.3  262.4 ^ _54846_/SN (FAx1_ASAP7_75t_SL)
     1    3.3   22.9   18.7  618.0 v remap29475/Y (INVx2_ASAP7_75t_L)
                             625.3   data required time
                               6.2   slack (MET)

The placed timing meets the aim of -35 ps with margin, and no path points at
the RTL. Cell area grew by 32% from the netlist with scan flops (4,877 um2) to
placement, mostly in the buffers and inverters (1,497 um2) that the limit
repairs and setup repair added for the 70 ps transition limit and the long
wires out to the macros.

Netlist of commit ``3e1dabb``
-----------------------------

The same scripts then placed the synthesis of the RTL at commit ``3e1dabb``
(30,414 cells, 6,777 registers) as run 6. It fills the outline to 65.26% at
the floorplan, and the floorplan check and the early sign-off passed again.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 6
   * - WNS, TNS
     - +19.0 ps, 0
   * - Cell area, utilization after placement
     - 6,375 um2, 70.17%
   * - SLVT share
     - 15.6%
   * - Slew violations
     - 0
   * - Global route overflow, crowding
     - 0, 5.8%
   * - Static drop estimate, worst and average (VDD)
     - 5.7 mV (0.81%), 0.38 mV

The executor's row logic no longer gathers in one spot. The worst drop
estimate fell from 13.8 to 5.7 mV, at a lane 1 cell in a pin channel and at
the executor's syndrome check, and it is still over the share of 4.2 mV.

Not checked
-----------

- The early sign-off judges taps and constraints only, with ideal clocks
  and no parasitics.
- Clock tree, hold and routing are later stages. The channels and halos leave
  room for the SRAM inputs' hold buffers, which are not inserted yet.
- The drop figures are estimates at an assumed input activity of 0.2, with
  the macros at the requirements' figures, not sign-off's workload. The worst
  spot is the table executor's row logic, which that activity keeps busy in
  every cycle. The worst estimate is 2.0% (run 6: 0.81%) against the
  partition's share of 0.6%, and the average is 0.06%.
- The SRAM views are typical only, so the SRAM path figures are estimates.
