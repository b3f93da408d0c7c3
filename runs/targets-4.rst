Target checks, flat timing and netlist checks on the final layouts
==================================================================

The project's own checks on the final layouts, ``set_engine-route-3`` and
``pasiphae_acl-route-7`` (commit ``a975432``), with the check scripts of
commit ``a5fe9f1``:

.. code-block:: sh

   make targets
   make flat-timing
   make netlist-checks

The same checks ran in the release run of ``release-1.0.rst``, which builds
the same layouts from a clean checkout, and gave the same figures. The drop
sum takes each level's drop from its release run.

Targets
-------

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Partition
     - Top
   * - Hold buffers
     - under 7% of cell area
     - 3.39% (234.0 of 6,904.9 um2)
     - 2.92%
   * - SLVT
     - at most 32% of cells
     - 21.87% (11,640 of 53,220)
     - 15.53% (12,401 of 79,872)
   * - Utilization at the floorplan
     - 66%, within one 0.432 um step of the outline
     - 65.96%, 66.11% one step narrower; 72.74% routed
     - 
   * - Channels
     - 12 um at most
     - 
     - 10.512 um, spine 64.8 um
   * - Clock trunk wire on its layers
     - 100%
     - 100% of 7,485.91 um on M5 and M6
     - 100% of 7,301.96 um on M6 and M7
   * - Drop, partition and top added
     - 2% a rail
     - 1.462% on VDD (0.193% + 1.269%), 1.468% on VSS (0.178% + 1.290%)
     - 
   * - Cells as placed
     - about 305,000, 60 macros
     - 56,851 a copy (49,791 logic, 612 clock tree, 2,817 hold buffers,
       3,631 taps)
     - 87,528 own (75,594 logic, 621 clock tree, 3,657 hold buffers, 7,656
       taps); 428,634 for the whole die, 60 macros

The cell count leaves out fill and decap (55,630 a partition, 167,224 at
the top). A clock tree cell is one that drives a net of the clock network,
from the clock port down to the registers' clock pins.

The utilization check now also fails a floorplan whose outline one step
narrower would still meet 66%. On the first outline (203.04 um) it reads
65.26% and 65.40% one step narrower, and fails:

.. code-block:: text

   pass: utilization at the floorplan 65.26%, at most 66%
   FAIL: one outline step (0.432 um) narrower the floorplan would be at 65.40%, over 66%, so the outline is within one step of the target

Flat timing
-----------

``make flat-timing`` times the top's netlist with the six partition copies
and their parasitics, 428,700 cells, in each mode at SS for setup and at FF
for hold, one session each. The port budgets now count from the mean clock
arrival at the top's own registers, as in the top's sign-off, and every
loaded net must carry parasitics from both files where it crosses a
partition pin.

.. list-table::
   :header-rows: 1

   * - Mode, check
     - Top
     - Worst partition copy
     - Budget reference (``core_clk``)
   * - func, setup at SS
     - +17.8 ps
     - +10.7 ps (``u_set_1``)
     - ``lookup_tag[3][26]``, 403.2 ps early and 494.0 ps late, top
       registers' mean 448.6 ps
   * - func, hold at FF
     - +11.0 ps
     - +4.6 ps
     - ``u_dependent_match.gen_entry[1].mask[11]``, 276.1 and 316.2 ps,
       mean 296.2 ps
   * - shift, setup at SS
     - +276.7 ps
     - +9,321.0 ps
     - as func
   * - shift, hold at FF
     - +11.0 ps
     - +4.6 ps
     - as func

The ``cfg_clk`` reference is the mean of the top's ``cfg_clk`` registers,
172.0 ps at SS and 112.9 ps at FF.

No endpoint misses. The partition copies read below the partition's own
sign-off (+21.5 ps setup, +5.4 ps hold), the worst copy being ``u_set_1`` at
+10.7 ps of setup; that margin was not traced further. On ``pasiphae_acl-route-5`` the same script reads
+17.5 ps setup and +10.0 ps hold in mode func, where the old one read
−7.1 ps at ``scan_out[5]`` and −4.1 ps at ``key1_tuple[53]``
(``targets-3``). The old reference was a register inside ``u_set_3``
(384.3 ps early), whose clock path shares only the root buffer with the
launch register's, so the launch path got 6.3 ps of reconvergence credit
instead of 51.2 ps. The ``scan_out`` nets were annotated in full there: their
wire capacitance in the flat session equals that of the top's SPEF alone.

A scratch copy of the script with ``u_set_3``'s SPEF left unread stopped
with exit 1:

.. code-block:: text

   Error: flat_timing_bad.tcl, 144 54365 loaded nets lack parasitics, all in /tmp/flatdbg/bad/unannotated.rpt: u_set_3/net14581 (no parasitics), ...

The 54,365 nets are every net of the partition's SPEF, 606 of them crossing
nets listed as lacking their partition part.

Netlist checks
--------------

``make netlist-checks`` on both final netlists passed: the scan
shift through the four partition chains (3,390 edges) and the nine chains of
the top (13,088 edges; chains 0 to 7 of 6,402 to 6,544 flops through three
partition chains each, the partition's of 1,694 and 1,695, and 85 ``cfg_clk`` flops), the four-state reset
simulation (13 control output bits of the partition and 5 of the top known
for 200 cycles after 40 ns of reset), and the proof of each routed netlist
against its RTL (EQUIVALENT at both levels). Each check rejected its bad
copy: two chain faults each, five control bits unknown after a removed reset,
and a swapped gate (NOT-EQUIVALENT).

Not checked
-----------

- The flat run with a gate's joined inputs timed as switching together,
  40.6 ps worse on ``pasiphae_acl-route-1`` (``targets-1``), was not
  repeated.
