First synthesis of both levels
==============================

Both levels were synthesized at the long-life SS corner from commit
``ca9b576`` (the first commit that holds the partition RTL), with ``LANES`` at
2, from a clean export of that commit:

.. code-block:: sh

   make views synth equiv-synth

The partition holds its ten SRAM macros as black boxes from their Liberty.
The top was synthesized with ``set_engine`` as a black box, because the
partition's Liberty exists only after its layout, so the top's figures below
count its own logic alone.

Results
-------

Cells are standard cells without macros and black boxes. Logic cells leave
out buffers and tie cells, as sign-off counts them. The budget is the plan's
first estimate; the sign-off bound is 1.5 times the locked size.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Logic cells
     - Registers
     - SLVT share
     - Cell area (um2)
     - Budget
     - Sign-off bound
   * - ``set_engine``
     - 29,998
     - 29,993
     - 6,683
     - 10.5%
     - 4,390
     - 46,000
     - 138,000
   * - ``pasiphae_acl`` (own logic)
     - 34,301
     - 34,297
     - 9,006
     - 3.3%
     - 5,230
     - 29,000
     - 87,000

The partition lies at 65% of its budget. ``LANES`` is already at the top of
its range, so it stays at 2. The top's own logic is 18% over its budget of
29,000 cells, and within its sign-off bound. Of its registers, 4,795 are in
the dependent match array, 1,349 in the update engine, 176 in the register
bridge and 2,682 in key ingress, the column registers, the merges and the tag
delay line. The whole die then holds about 214,000 cells before layout, six
partitions and the top.

The partition's cell area of 4,390 um2 lies below the plan's estimate of
about 6,000 um2, and the macros take 14,042 um2.

Timing by the synthesis estimate, with ideal clocks and the SDC's derates:

.. code-block:: text

   set_engine:   30008 cells, 6683 of them registers, area 18432.6; the clock of 690 ps is met with 2 ps to spare
                 latest path: lane_slice[0].u_lane.s7_leaf[0] to lane_slice[0].u_lane.s8_syndromes[6]
   pasiphae_acl: 34307 cells, 9006 of them registers, area 5230.3; the clock of 690 ps is met with 3 ps to spare
                 latest path: u_dependent_match.entry_value[7][1] to u_dependent_match.value_word_parity[7][0]

Synthesis trades any spare time for area, so a slack of a few ps is its
normal result. The partition's latest path is the rule row read at edge 8:
the bank select register ``s7_leaf[0]`` drives 98 loads through the bank
multiplexer into the syndrome trees.

Checks
------

.. list-table::
   :header-rows: 1

   * - Check
     - set_engine
     - pasiphae_acl
   * - Equivalence of the netlist with the RTL (``make equiv-synth``)
     - equivalent, 6 s
     - equivalent, 8 s
   * - Early sign-off (lock, sdc, constrained, exceptions)
     - PARTIAL, all four pass
     - PARTIAL, all four pass
   * - Sign-off size check
     - pass, 29,993 of at most 138,000
     - not run

The equivalence jobs take an x of the RTL as any value, and they compare the
ten SRAM macros and the six partitions at their pins.

Not checked
-----------

The early sign-off runs used stand-in design descriptions in a scratch copy
of the project, because ``design.json`` and ``designs/set_engine.json`` were
not yet committed. At the top the partition has no Liberty yet, so sign-off
did not judge the paths into and out of it, and the size check could not
run. The crossing entries of ``signoff/pasiphae_acl.toml`` are written from
the RTL and have not been judged, because the crossings check needs the
top's layout.

Follow-up
---------

With the design descriptions committed (``428ae1d``), ``make early`` passed
lock, placement (taps), sdc, constrained and exceptions on both levels' placed
DEFs. The partition's RTL of that commit synthesizes to 30,414 cells (9.4%
SLVT), and both netlists are again proved equal to the RTL.

A trial of the crossings check on the top, with a scratch DEF of the netlist
and a stand-in partition Liberty written from the partition's synthesized
netlist, found the two raw resets unlisted in shift mode. The reset entry now
covers both modes. The request and acknowledge synchronizers, the held
address, write and read data and both resets then matched their entries. The
only crossings left unlisted were the partitions' ``scan_out`` pins, which
the stand-in Liberty leaves unclocked because the RTL ties them low, so the
check must be repeated on the partition's own Liberty after its layout.
