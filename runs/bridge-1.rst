The register bridge's sampling of the core reset
================================================

Revision 1.1.1 gave the ``cfg_clk`` side of the register bridge a reset
synchronizer of its own (``u_core_running_sync``), which the core reset
synchronizer's output clears at once. Its output, ``core_running``, so falls
at any point of a ``cfg_clk`` period, and the state machine took it as data
into 36 flops of one decision (``cfg_state``, ``request_flag``, ``reg_ack``
and ``reg_rdata``). Where a ``cfg_clk`` edge came between the fall's
arrivals at two of them, they resolved differently. A zero-delay simulation
gives every flop the same arrival, so the bench passed.

Revision 1.1.2 (``fixes/bridge_rtl.patch``, applied after
``fixes/rtl.patch``) lets one flop, ``running_sample``, sample
``core_running`` at the same edge as ``request_sample`` samples ``reg_req``,
and the state machine acts on the two samples a cycle later. A request is
then judged by the edge that sampled it. The acknowledge comes one
``cfg_clk`` cycle later than before.

Test
----

.. code-block:: sh

   make bridge-skew bridge-skew-before-mend

Synthesis builds the bridge alone, from the sources of revision 1.1.2 and
from those of revision 1.1.1. ``scripts/bridge_skew.py`` finds every
``cfg_clk`` flop whose D input reads the output of ``u_core_running_sync``
through any gates, and writes one variant of the netlist for each, in which
that flop's gates are duplicated and fed from a copy of ``core_running``
30 ps late, and one variant without the delay. The bench
(``tb/register_bridge_skew_tb.sv``, created by ``fixes/bridge_tb.patch``)
runs every variant at once in the simulator with the kit's cell models and
no cell delays, with the clocks at 5 ns and 689.6 ps and the resets built
as the top builds them. Each of 16 cases reads ``ID`` with the request first
sampled at edge E0 and a core reset of 40 ns falling 15 ps before one of
the edges E-1 to E7 (case A before E1, case B before E0) or in mid-cycle,
then reads ``CAPS`` after the release. The bench accepts a read acknowledged
in the reset with 0 or the value read, or held and acknowledged within 12
cycles of the release, and nothing else: no hang, no partial ``reg_rdata``,
no change of ``reg_rdata`` while ``reg_ack`` is 1, and no execution after
the release of a request acknowledged in the reset.

Results
-------

.. list-table::
   :header-rows: 1

   * - Bridge
     - Flops reading ``core_running``
     - Variants failing
     - Run
   * - Revision 1.1.1
     - 36
     - 14 of 36 with one flop late; none without skew
     - 1.3 s
   * - Revision 1.1.2
     - 1 (``running_sample``)
     - none
     - 0.8 s

On revision 1.1.1 both cases of the fault hang the port:

.. code-block:: text

   FAIL variant reg_ack, case A (fall 15 ps before E1): read of ID: no reg_ack 60 cfg_clk cycles after the core reset ended, the access hangs
   FAIL variant request_flag, case B (fall 15 ps before E0): read of ID: no reg_ack 60 cfg_clk cycles after the core reset ended, the access hangs

The same run shows the other outcomes of the structure. With a late
``cfg_state`` bit, ``reg_ack`` stayed 1 after ``reg_req`` fell and the next
read took 0, and with a late ``reg_rdata`` bit, a read acknowledged in the
reset carried that one bit of the ``ID`` (10 bits, fall 15 ps before E3,
where the acknowledge arrives). On revision 1.1.2 the unskewed bridge holds
case B's request until after the release, and the bridge with
``running_sample`` late acknowledges it in the reset with 0, both allowed:

.. code-block:: text

   case A (fall 15 ps before E1): acknowledged in the reset (unskewed, running_sample)
   case B (fall 15 ps before E0): acknowledged in the reset (running_sample); after the release (unskewed)
   PASS  the mended register bridge, without skew and with running_sample late

With the bench's limits lowered in a copy of it, the unskewed bridge of
revision 1.1.2 took 6 to 7 ``cfg_clk`` cycles from ``reg_req`` to
``reg_ack``, as the phase of the core clock fell, and acknowledged a
request held through the reset 7 to 8 cycles after the release, against 6
and 6 to 7 for revision 1.1.1's; ``reg_ack`` fell 1 cycle after ``reg_req``
(limits 12, 12 and 6).

Other synchronizer outputs
--------------------------

The same script was run by hand on the synthesized top for each reset
synchronizer. In revision 1.1.2 the output of ``u_core_running_sync`` is
read by ``u_register_bridge.running_sample`` alone, that of
``u_cfg_reset_sync`` by ``cfg_reset_n`` alone, and that of
``u_core_reset_sync`` by ``core_reset_n`` and ``result_reset_n``. The last
two are each the only clear of their registers. If they take the fall at
different edges, the result registers still load a whole result or 0 at
every edge, because they follow ``result_reset_n`` alone, and the rest of
the core domain is held in reset for the whole pulse either way. The
partition has no asynchronous clear.

Not covered
-----------

The simulation has no cell delays and no metastability. It shows that a
late arrival at one flop leaves the port working, and ``running_sample``
has a whole ``cfg_clk`` period to resolve before the state machine reads it,
but no failure rate was computed. The bench runs the bridge synthesized
alone, not the top's routed netlist. In that netlist
(``pasiphae_acl-route-9``) the output of ``u_core_running_sync`` reaches
the D pin of ``running_sample`` alone, through an inverter and a buffer. The
full regression with the mend passes
(``pasiphae_acl-signoff-6.rst``, bench 16 of 16).
