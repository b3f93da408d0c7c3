Top sign-off
============

The top was signed off whole with ``signoff run signoff/pasiphae_acl.toml -j 4
--record`` on the layout of ``pasiphae_acl-route-1.rst`` (run M), with the
partition's routed views and its own whole run (``set_engine-route-1.rst``,
SIGNOFF PASS). Three earlier whole runs stopped at a failing check, and each
was ended once the cause was fixed, so that the next run started from the
fixed project.

.. list-table::
   :header-rows: 1

   * - Run
     - Failed
     - Cause
     - Fix
   * - 1
     - ``structure``: 2 constant outputs, 8 nets with drivers that can fight
     - Bit 12 of ``res0_index`` and ``res1_index`` is always 0, because the
       highest index is 3087. The net that each row's last partition drives
       kept the name of the ``scan_out`` port that the chain threading moved
       to a top flop, so the netlist read as two drivers on each port
     - ``[[allow]]`` for the two bits with that reason; the stitching
       renames the net after the partition pin (``structure`` then passed)
   * - 2
     - ``equiv``: 16 of 2,964 partition inputs differ from the synthesized
       netlist
     - The chain threading rewires the ``scan_in`` pins of ``u_set_0``,
       ``u_set_1``, ``u_set_3`` and ``u_set_4`` to top flops
     - The pins are held at 0 with ``scan_en`` in the comparison, since a
       partition takes nothing from them in functional mode (``equiv`` then
       passed in 45 s)
   * - 3
     - ``rtl``: 20 of 11,196 registers' next states differ; ``ir``: 4.61%
       and 5.62% drop
     - The select's two-bit entry-number registers are named by a flat bit
       index in the RTL and by element and bit in the netlist, so they find
       no partner. The drop is the top grid's, below
     - The registers go under ``[[retimed]]``, as the routed netlist is
       proved equal to the RTL by the project's equivalence check (``rtl``
       then passed in 84 s); the drop stands in ``signoff/pending``

Run 4
-----

Run 4 started from the fixed project and ends SIGNOFF OPEN, with the drop as
its one open item, in 93 minutes on four jobs; DRC took most of it:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 716 s
   PASS  lvs          7 of 7 items passed, 746 s
   PASS  rtl          6 of 6 items passed, 1037 s
   OPEN  ir           0 of 2 items passed, 1514 s
           fail drop/VDD: 4.6107 % (at most 1.4), 32.3 mV at u_set_5 (527.76, 72.112)
           fail drop/VSS: 5.6236 % (at most 1.4), 39.4 mV at u_set_0 (101.52, 284.272)
   PASS  gatesim      24 of 24 items passed, 2096 s
   PASS  mutants      2 of 2 items passed, 4394 s
   PASS  drc          3 of 3 items passed, 5546 s
           note: the deck ran on 454 of the die's 2268 windows; --seed draws others
   PASS  levels       1 of 1 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN pasiphae_acl (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

The power check read 596 mW on the workload, each partition counting with
the 91.04 mW of its own run. The run wrote the top's figures to
``runs/signoff.csv``.

Drop
----

The check feeds each partition at one point at its centre, on M1, with the
91 mW of its own run, and the six points are the six worst nodes of VDD
(0.6677 to 0.6814 V of 0.7 V). The top's own cells read up to 2.0% on VDD
(clock buffers at 97.5, 157.4 um) and 3.1% on VSS (101.4, 207.9 um), so the
miss is not only the points' spreading: the workload draws 2.6 W/mm2 over the
die and 3.1 W/mm2 over a partition, against the 1.7 W/mm2 from which
``doc/plan_floorplan.rst`` derived the bump cell of 48.4 x 51.2 um and the
strap widths. The grid has to be derived again from the workload's power,
with denser straps or more bumps over the partitions. Both rails stand in
``signoff/pending``; with the partition's own 0.27% the added drop is over
the 2% per rail as well.

Not checked
-----------

- The fakeram macros have no layout in the kit, so the top's GDS holds them
  as empty cells inside each partition and LVS traces the partitions to
  their pins only.
- The top is timed by the partition's Liberty views, not flat; flat timing
  is ``targets-1.rst``'s.
