Partition trunk wire off its layers
===================================

On ``set_engine-route-1`` (203.04 um outline) the trunk check read 99.996%:
0.24 um of ``clknet_leaf_0_core_clk`` lay on M3 and M4. A scratch copy of the
flow at that width rebuilt the same final DEF byte for byte, and the trials
below ran on scratch copies of both outlines. None of them is part of the
flow.

Where
-----

The net drives ``clkbuf_leaf_1_core_clk`` and the clock pins of seven
level-2 clock gates (``ICGx2_ASAP7_75t_R``). Every piece off M5 and M6 lies
beside ``level2[0].u_node.u_clock_gate.u_cell`` (x = 135.540 to 136.566 um,
y = 58.590 to 58.860 um), whose clock pin is an M2 bar reached by a via
stack at x = 135.801 um.

.. list-table::
   :header-rows: 1

   * - Wire
     - Place
     - Why
   * - M4 and M3 jog of 0.144 um at y = 57.32 to 57.42 um
     - 1.2 um south of the gate
     - the trunk moves one M5 track over to the column above the pin's
       stack, under the VSS M6 strap
   * - M4 of 0.096 um at y = 59.196 um
     - 0.336 um north of the gate, 0.066 um past the pin-access allowance
     - a signal net holds that M5 track from y = 59.34 um up, and every M6
       track between the straps at 57.36 and 59.54 um is taken

Cause
-----

The trunk nets carry the rule ``clock_trunk``, twice the width and spacing on
M5 and M6. The kit's width tables for M5 and M6 have no entry at twice the
default width, so the router draws 6,048 of the 6,090 um at the default
width as tapered wire (its warnings ``DRT-9973`` and ``DRT-9919``). The rule
still makes the router look for its room, and where M6 is full beside a pin
the trunk drops to M3 and M4 (``DRT-9860`` names this net). At global route
23 trunk nets had guides on M4.

.. list-table:: Trials on the same global route
   :header-rows: 1

   * - Trial
     - Trunk wire off M5 and M6
   * - Trunk nets routed alone
     - none
   * - Rule as committed, router seeds 1 to 3, 203.04 um outline
     - on 2 of 3 seeds
   * - The same on the 200.88 um outline
     - on 1 of 3 seeds; the committed seed reads 100%
   * - Rule with double spacing only
     - on 2 nets
   * - Clock layers M5 to M6 from the tree stage on
     - 0.10 um on another net
   * - No rule, layers held by ``set_net_routing`` to M5 and M6
     - none, on both outlines and seeds 1 to 3

Without the rule the trunk stays on its layers at every seed, but on the
200.88 um outline the rebuilt tree then missed the 40 ps clock transition
limit at one buffer input (40.77 ps at ``clkbuf_3_1__f__08315_/A``, at the
end of a 76 um net on M5, against 37.5 ps with the rule), and setup came out
6.5 ps lower (+17.8 against +24.3 ps). The flow has no clock slew repair
after the tree, so that change was not taken. The committed layout
(``set_engine-route-2``) reads 100% on M5 and M6 (6,411.97 um), and the
check stays in ``make targets``.

The top uses the same doubled rule on M6 and M7, whose width tables lack
twice the default width too. Its route draws 7,468 of 7,517 um as tapered
wire, and its trunk check reads 100%.

Open
----

- The partition's pass rests on the router's path on this database: one of
  three other seeds leaves trunk wire off its layers.
- The trunk rule adds no width, so the trunks are default-width M5 and M6
  wire.
