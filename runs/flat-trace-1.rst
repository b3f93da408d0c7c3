Flat timing of the middle column's reset input
==============================================

Flat timing of release 1.0 (``targets-4``) reads the partition copies
``u_set_1`` and ``u_set_4``, the middle column, at +10.7 ps and +14.3 ps of
setup in mode ``func`` at SS, the other four at +20.5 ps, where the partition
alone signs off at +21.5 ps. This run traces the worst path of
``u_set_1``, ``u_set_4`` and ``u_set_0`` on the 1.0 layouts
(``set_engine-route-3`` and ``pasiphae_acl-route-7``).

Cause
-----

The worst path of both middle copies is the partition's reset. It starts at
the spine register ``column_rst_n[1]``, crosses three top cells to the pin
``rst_n`` and ends at ``u_executor.read_word[9]``, a synchronously reset
register of the table executor. The partition's sign-off meets the same
path by 26.9 ps with its input budget of 240 ps on ``rst_n``.

The budget allows 30 ps between the clock of the launching spine register
and the partition's registers. Column 0 is at that limit (30.5 ps at
``u_set_0``) and column 2 within it, but the middle column is not. Each copy
takes ``core_clk`` from the root through a buffer chain whose length follows
its distance (6 buffers to the middle column, 8 to column 0, 10 to column
2), and the top's registers are delayed to the mean of all six copies. The
registers of ``u_set_1`` and ``u_set_4`` thus average 374 ps, 74 ps ahead of
the top's registers (448.6 ps), and ``column_rst_n[1]`` is clocked at 402.5
ps early and 492.2 ps late, 73 ps behind the copy's mean (middle of early
and late) against the 30 ps allowed.

The top's data part of the path is shorter than the budget assumes (154.9 ps
from the launch clock to the partition's input buffer, against 209 ps of
register, buffer and wire), which absorbs most of the clock offset. Taken
against the capture clock and the reconvergence credit, the top delivers
``rst_n`` to ``u_set_1`` as an input delay of 254.9 ps would, 14.9 ps over
the budget, and to ``u_set_4`` as 251.6 ps would. With 1.5 ps more inside
the partition and 0.2 ps less setup time, the slack of ``u_set_1`` falls
from +26.9 ps to +10.7 ps. In column 0 the copies' registers average 420 ps
and the same reset arrives as 228.9 ps would at ``u_set_0``, so its worst
path is the partition's own (SRAM read of ``rule_bank[0]`` to
``s8_syndromes[0]``, +21.5 ps alone and +20.5 ps flat).

The top's sign-off, which times each copy from its timing view, reads the
same boundary at +8.4 ps (``u_set_1``) and +11.6 ps (``u_set_4``) in
``release-1.0``, so the top's sign-off covers the offset. Only the
partition's budget is kinder than the top. Release 1.0 is not changed, and
the plan's budgets now state the measured figure.

.. code-block:: text

   Startpoint: column_rst_n[1]$_DFF_P_
   Endpoint: u_set_1/u_executor.read_word[9]$_SDFF_PP0_
                   29.3    2.9  492.2 ^ column_rst_n[1]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
        1    0.7   29.5   89.6  581.8 v column_rst_n[1]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
                   14.0    2.6  647.1 ^ u_set_1/input25207/A (BUFx6f_ASAP7_75t_SL)
                   21.5    1.7  964.0 ^ u_set_1/u_executor.read_word[9]$_SDFF_PP0_/D (SDFHx4_ASAP7_75t_R)
                   14.8    2.5  834.3 ^ u_set_1/clkbuf_0_core_clk/A (BUFx12f_ASAP7_75t_SL)
                   23.4    0.5 1022.3 ^ u_set_1/u_executor.read_word[9]$_SDFF_PP0_/CLK (SDFHx4_ASAP7_75t_R)
                         -20.0 1002.3   clock uncertainty
                           6.1 1008.4   clock reconvergence pessimism
                         -33.7  974.7   library setup time
                                 10.7   slack (MET)

Figures
-------

The reset path to ``u_executor.read_word[9]`` in each traced copy and in the
partition's sign-off (``release-1.0``, mode ``func``, SS). Times are in ps
from the clock edge. For the partition alone the launch is the input delay
counted from the reference register ``level2[1].u_node.separators[175]``,
and its top part is that input delay with the port's driver.

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition alone
     - ``u_set_0`` (column 0)
     - ``u_set_1`` (column 1)
     - ``u_set_4`` (column 1)
   * - Launch clock, late
     - 242.7 (reference)
     - 495.2 (``column_rst_n[0]``)
     - 492.2 (``column_rst_n[1]``)
     - 492.2 (``column_rst_n[1]``)
   * - Top part, launch clock to input buffer
     - 243.3 (240 and the driver)
     - 167.4
     - 154.9
     - 151.7
   * - Partition part, input buffer to ``D``
     - 315.4
     - 318.4
     - 316.9
     - 316.5
   * - Capture clock, early
     - 192.6
     - 374.2
     - 332.7
     - 332.8
   * - Reconvergence credit
     - 0
     - 6.1
     - 6.1
     - 6.1
   * - Setup slack
     - +26.9
     - +35.1
     - +10.7
     - +14.3
   * - Equivalent input delay on ``rst_n``
     - 240
     - 228.9
     - 254.9
     - 251.6
   * - Worst slack of the copy
     - +21.5
     - +20.5
     - +10.7
     - +14.3

The equivalent input delay is 240 ps plus the change, against the
partition alone, of the input buffer's arrival less the capture clock and
the credit.

.. list-table:: ``core_clk`` arrival at SS by column, flat
   :header-rows: 1

   * - Column
     - Chain from the root
     - Copy clock pins, early
     - Copy registers, mean
     - Column reset register, early and late
   * - 0 (``u_set_0``, ``u_set_3``)
     - 8 buffers, 366.0 um
     - 185.9, 187.1
     - 419.7, 420.4
     - 405.2, 495.2
   * - 1 (``u_set_1``, ``u_set_4``)
     - 6 buffers, 275.7 um
     - 144.7, 145.6
     - 374.2, 374.5
     - 402.5, 492.2
   * - 2 (``u_set_2``, ``u_set_5``)
     - 10 buffers, 487.1 um
     - 224.9, 222.9
     - 462.4, 459.4
     - 395.7, 483.8

The top's registers average 448.6 ps. The reset path reads +62.3 ps at
``u_set_3``, +72.6 ps at ``u_set_2`` and +103.2 ps at ``u_set_5``. The same
offset lowers the command inputs of the middle column (+31.5 ps at
``u_set_1`` and +46.8 ps at ``u_set_4``, against +42.6 ps and +49.7 ps in
column 0), which stay above the partition's worst.

What was run
------------

A scratch copy of ``scripts/flat_timing.tcl``, outside the repository,
with reports added after the summary: the worst path of each copy, the
path through each copy's reset buffer, each copy's clock pin and register
mean, and the worst slack through each port group. It ran as
``make flat-timing`` runs its session, on the build's ``final.v`` and SPEF of
both levels, in mode ``func`` at SS with 4 threads, and its summary equals
that of ``targets-4``:

.. code-block:: text

   flat setup in func at SS: WNS 10.7 ps, TNS 0.0 ps, 0 failing endpoints (propagated clocks, every loaded net annotated)
   u_set_0: worst 20.5 ps, TNS 0.0 ps, 0 failing endpoints
   u_set_1: worst 10.7 ps, TNS 0.0 ps, 0 failing endpoints
   u_set_4: worst 14.3 ps, TNS 0.0 ps, 0 failing endpoints

The partition-alone figures are those of the partition's release sign-off
(``release-1.0``). It times the same netlist with parasitics of its own
extraction, so the partition parts of the two sessions may differ by a
picosecond or two.

Not checked
-----------

- Hold at FF was not traced. The earlier clock of the middle column helps
  hold on its inputs, and the later clock of column 2 works against hold
  there. Flat hold reads +4.6 ps in every copy (``targets-4``).
- The key and command inputs were not compared with the partition alone
  path by path.
- Mode ``shift`` and the TT corner were not run.
