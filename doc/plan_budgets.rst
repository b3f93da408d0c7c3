Timing budgets and long-life views
==================================

Every timing view of Pasiphae-ACL is derived at build time from the
installed ASAP7 platform by ``flow/setup_views.tcl`` (``make views``), which
writes the Liberty copies and one settings file per corner into
``build/views``. The constraints in ``constraints/`` source those settings,
so the derates and limits below stand in the SDC of every mode and corner.
All times are in ps.

Long-life derates
-----------------

The block must meet timing after 15 years of service. Aging slows every cell,
so at SS the 7% aging multiplies the 5% on-chip variation on data and clock
cells alike. At FF, where hold is checked, the early spread of data cells
widens by 4%. The SRAM views exist only at the typical corner and carry 10%
variation with the same aging.

.. list-table::
   :header-rows: 1

   * - Corner
     - Use
     - Cells late
     - Cells early
     - Clock cells early
     - Nets
     - SRAM late
     - SRAM early
   * - SS (0.63 V, 100 C)
     - setup
     - 1.1235
     - 0.95
     - 0.95
     - ±5%
     - 1.177
     - 0.90
   * - TT (0.70 V, 25 C)
     - clock slew, power
     - 1.05
     - 0.95
     - 0.95
     - ±5%
     - 1.10
     - 0.90
   * - FF (0.77 V, 0 C)
     - hold
     - 1.05
     - 0.912
     - 0.95
     - ±5%
     - 1.10
     - 0.864

The early data derate at FF is the product 0.95 × 0.96 = 0.912 (0.91 when
rounded). The maximum transition is 70 ps on data nets and 40 ps
on clock nets at every corner, against the kit's own 320 ps. The clock trunks
run on M5 and M6 in the partition and on M6 and M7 at the top, and the
settings file passes these layers to the clock-tree stage.

The settings file is chosen by the variable ``SIGNOFF_CORNER`` in sign-off
and by ``TIMING_CORNER`` (SS, TT or FF) in the flow. An SDC read without
either stops with an error.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Mode
     - ``core_clk``
     - ``cfg_clk``
     - Uncertainty (setup, hold)
     - ``scan_en``
   * - ``func``
     - 689.6
     - 5000, asynchronous
     - 20, 8
     - 0
   * - ``shift``
     - 10000
     - 10000, in phase
     - 20, 8
     - 1

In ``shift`` both clocks come from the tester in phase. The paths between
them keep the bound of mode ``func``, 689.6 ps, and are not checked for hold,
because the synchronizer stages are on no scan chain and what they capture
while shifting is never observed.

Top-level port budgets
----------------------

The top-level budgets are the specification's limits, counted from the mean
clock arrival at the port registers. Inputs are driven by a ``BUFx4`` and
outputs carry 4 fF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay (min, max)
     - Output delay (min, max)
   * - ``key*``
     - ``core_clk``
     - 0, 250
     -
   * - ``res*``
     - ``core_clk``
     -
     - 0, 345
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``
     - ``cfg_clk``
     - 0, 2250
     -
   * - ``reg_ack``, ``reg_rdata``
     - ``cfg_clk``
     -
     - 0, 2250
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - ``core_clk``
     - 0, 250
     - 0, 345

Partition port budgets
----------------------

Every input of ``set_engine`` is launched by a column register in the spine
and crosses up to about 60 um of wire to the partition pin. Every output goes
from the partition's output register over the same wire to the merge logic
or the OR chain at the column, which ends in a column register. The figures
below are taken from the SS Liberty (RVT, 40 ps input slew) with the late
derate of 1.1235, and from the platform's wire values of 0.032 kohm and
0.173 fF per um.

.. list-table:: Input budget
   :header-rows: 1

   * - Top-level part of the path
     - Time
   * - Column register ``DFFHQNx2``, clock to output into a buffer (2.9 fF)
     - 123
   * - ``BUFx4`` driving the wire and pin (11.5 fF)
     - 75
   * - 60 um of wire (1.9 kohm, 10.4 fF), with the net derate
     - 11
   * - Clock arrival spread allowed at port registers
     - 30
   * - Total, rounded
     - 240

.. list-table:: Output budget
   :header-rows: 1

   * - Top-level part of the path
     - Time
   * - 60 um of wire from the partition pin
     - 11
   * - Merge at the column: 12-bit priority compare, error and set order,
       select of 33 result bits per lane
     - 230
   * - Setup of the merge register
     - 25
   * - Clock arrival spread allowed at port registers
     - 30
   * - Total, rounded
     - 300

This leaves the partition 429.6 ps from its pin to an input register and
369.6 ps from an output register to its pin, against about 200 ps that a
register and one buffer need there. Minimum delays are 0 on both sides: the
shortest top-level path (clock to output at FF, about 25 ps) is not counted,
which leaves it for the spread in clock arrival. Partition inputs are driven
by a ``BUFx4`` and outputs carry 10 fF, the 60 um of wire and a register pin.
The partition's timing views are written with the Tcl variable
``timing_views`` set, which leaves the drivers out of the functional SDC,
because a view would otherwise count the clock port's driver into every arc.

The partition's reset ``rst_n`` is a registered synchronous input from the
spine and has the same budget as the other inputs. Its scan ports keep these
budgets in both modes.

The 30 ps of clock arrival spread is about met in column 0 (30.5 ps at
``u_set_0``) and met in column 2, but not in the middle column. Each
partition copy takes ``core_clk`` through a buffer chain whose length
follows its distance from the root, while the top's registers are delayed to
the mean of all six copies. The registers of ``u_set_1`` and ``u_set_4``
therefore run about 74 ps ahead of the top's, and the spine register that
launches their reset (``column_rst_n[1]``) trails them by 73 ps. On
``rst_n`` the shorter top-level data path absorbs most of this. Flat timing
at SS measures the top's delay into ``rst_n`` as equal to an input delay of
254.9 ps at ``u_set_1`` and 251.6 ps at ``u_set_4``, against 228.9 ps at
``u_set_0``, and the reset path meets setup by 10.7 ps at ``u_set_1`` where
the partition's sign-off gives it 26.9 ps (``runs/flat-trace-1.rst``). The
release 1.0 partition keeps the 240 ps budget.

Crossings and asynchronous inputs
---------------------------------

.. list-table::
   :header-rows: 1

   * - Paths
     - Mode
     - Bound
     - Reason
   * - ``cfg_clk`` to ``core_clk`` and back
     - both
     - 689.6 maximum, hold not checked
     - The register bridge passes request and acknowledge through two-flop
       synchronizers and holds address, write and read data until the far
       side has seen them, so data must settle within one core period.
   * - ``core_rst_n``, ``cfg_rst_n`` to their synchronizers
     - both
     - 689.6 maximum, hold not checked
     - Both resets assert asynchronously and are released through reset
       synchronizers.

The ``scan_en`` input is held by case analysis at 0 in ``func`` and at 1 in
``shift``.
