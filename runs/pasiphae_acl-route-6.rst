Top on the 66% partition outline
================================

The partition narrowed to 200.88 um (``set_engine-route-2``), and the top
follows from its abstract: the column pitch is the partition width plus a
10 um channel, rounded up to the 0.576 um step that keeps the partition
pins on the top's vertical tracks, so 211.392 um, with channels of 10.512
um. The die is 623.700 x 358.560 um (223,634 um2, aspect 1.74), within
the 224,800 um2 goal.

.. code-block:: sh

   make layout-pasiphae_acl

.. image:: pasiphae_acl-route-6.png
   :width: 600

Power grid
----------

The M9 pitch is the column pitch over 36, and at 211.392 um that is
5.872 um, under the 5.92 um that two 1.8 um straps 1.16 um apart take, so
the grid stage stopped (``PDN-0175``). The spacing is now derived from the
pitch, 1.136 um, above the 1.0 um that wide straps need, and the grid
script stops if it ever falls below that (commit ``ee624ff``). The bumps
sit on 24 x 14 cells of 25.988 x 25.611 um, 168 a net.

Setup repair after the tree
---------------------------

The first layout on the new outline missed by 113.3 ps after the tree's
repair and by 176.7 ps at global route, with 154 congested places, and only
the repair rounds on the extracted routes brought it to +7.3 ps. The worst
paths were the column hops, each with a chain of fourteen BUFx2 repeaters
over 211 um:

.. code-block:: text

   Startpoint: column_tag[0][31]$_DFF_P_
   Endpoint: column_tag[1][31]$_DFF_P_
        1    4.3   30.0   52.5 1051.0 v rebuffer56029/Y (BUFx2_ASAP7_75t_R)
        ...
                            -176.7   slack (VIOLATED)

The repair after the tree ran with ``scan_en`` freed, so that the enable
keeps its buffer tree and the chain paths get hold repair. Its setup pass
then took the enable's paths into every flop's SE pin as real, 925 ps short
at the first step (``result_index[14]$_SDFF_PP0_/SE``), took the target as
out of reach (``RSZ-9960``) and stopped with the hops half repaired. Mode
func holds ``scan_en`` at 0, so those paths are false there, and mode shift
has a 10 ns period. Setup is now repaired with the enable held at 0, both
after the tree and at global route, and the enable is freed for the buffer
tree and the hold repair only (commit ``4bd6b32``).

.. list-table::
   :header-rows: 1

   * - Stage
     - Enable free in the setup repair
     - Enable at 0 in the setup repair (committed)
   * - Clock tree, before repair: setup, hold
     - −65.5 ps, −51.4 ps
     - −65.5 ps, −51.4 ps
   * - Clock tree, after repair
     - −113.3 ps, +8.1 ps
     - +2.6 ps, +8.3 ps
   * - Global route, after repair
     - −176.7 ps, +8.1 ps
     - +0.5 ps, +8.2 ps
   * - Global route, congested places
     - 154
     - 27
   * - Routed, before the repair rounds
     - −18.0 ps, −2.3 ps
     - −19.6 ps, −3.1 ps
   * - Final (flow): setup, hold
     - +7.3 ps, +10.2 ps
     - +15.9 ps, +11.3 ps

Global route
------------

All 27 places are east-west, 25 of them one track and two of them two tracks
over the capacity less the 25% reserve, and none over the real tracks. Of
them, 23 lie in the southern 13 um of the spine between x = 111 and 179 um,
over the lane-1 pins of ``u_set_3`` and in the west part of the dependent
array's window, and two in its northern part at the same place. The nets
through them are buffered east-west wires, the key copies of the dependent
array, the command bus and the keys on their way to the column registers,
so the demand is the spine's own wiring, as on ``pasiphae_acl-route-5``.

The strip that the update and dependent windows keep free along each row
of partitions is the part of the placement that sets the cell density
beside the pins. Two trials from the same floorplan, placement to global
route on four threads, moved it:

.. list-table::
   :header-rows: 1

   * - Pin strip
     - Congested places
     - Setup after repair at global route
   * - 4 um
     - 486
     - +0.2 ps
   * - 6 um (committed)
     - 27
     - +0.5 ps
   * - 9 um
     - 69
     - 0.0 ps

A wider strip packs the windows' cells more tightly and a narrower one puts
cells among the pin wires, so the strip stays at 6 um. The 27 places stay
open in ``signoff/pending``.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Route 5
     - Route 6
   * - Die
     - 629.316 x 358.560 um
     - 623.700 x 358.560 um
   * - Global route, congested places
     - 42
     - 27
   * - Final setup at SS, hold at FF (flow)
     - +15.7 ps, +8.7 ps
     - +15.9 ps, +11.3 ps
   * - Router violations, wiring faults
     - 0, 0
     - 0, 0
   * - Worst clock-pin slew, both corners (flow)
     - 30.7 ps
     - 31.3 ps
   * - Cells, area, SLVT share
     - 78,987, 10,596.9 um2, 19.0%
     - 80,141, 10,723.2 um2, 14.9%

The sign-off of this layout is ``pasiphae_acl-signoff-4``.
