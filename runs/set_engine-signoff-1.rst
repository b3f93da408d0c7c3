Partition sign-off of revision 1.1.3
====================================

One whole ``signoff run signoff/set_engine.toml --record -j 4`` on
``set_engine-route-4`` (commit ``e2ed8bf``), in the working build, beside the
top's layout run and with no other sign-off running. It took 33 minutes and
ended SIGNOFF PASS:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 503 s
   PASS  slack        36 of 36 items passed, 504 s
   PASS  bench        15 of 15 items passed, 734 s
   PASS  clocks       10 of 10 items passed, 1177 s
   PASS  ir           2 of 2 items passed, 1574 s
   PASS  drc          3 of 3 items passed, 1701 s
           note: the deck ran on 63 of the die's 315 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 1828 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   SIGNOFF PASS set_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Release 1.0's run of the partition counted 29 checks; the ``levels`` check
has nothing to judge at this level.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (``set_engine-route-3``, ``release-1.0``)
     - Revision 1.1.3 (``set_engine-route-4``)
   * - Setup slack, hold slack, all modes and corners
     - +21.5 ps, +5.4 ps
     - +21.5 ps, +9.2 ps
   * - Drop, VDD and VSS
     - 0.193%, 0.178%
     - 0.193%, 0.179%
   * - Power in the workload
     - 91.8 mW
     - 92.0 mW
   * - Worst data slew (sign-off ``electrical``)
     - not recorded
     - 57.1 ps at ``rebuffer24025/A`` (SS)
   * - Clock-pin slew at TT (sign-off's figure)
     - 23.7 ps
     - 23.7 ps
   * - Slowest pin on a clock path on sign-off's parasitics
       (``make targets-slew-signoff``), SS, TT and FF
     - not measured
     - 38.4 ps at ``clkbuf_4_2_0_core_clk/A``, 34.3 and 33.6 ps at
       ``clkbuf_3_5__f__08320_/A``
   * - Mean register clock arrival at SS, skew, port skew
     - not recorded
     - 219.0 ps, 15.2 ps, 6.0 ps
   * - Wire length
     - not recorded
     - 487,048 um
   * - Coverage, lines and branches
     - 99.44%, 99.35%
     - 99.44%, 99.35%
   * - Mutants caught, all and control
     - 30 of 30, 20 of 20
     - 100%, 100%
   * - DRC
     - 0 violations on 63 of 315 windows
     - 0 violations on 63 of 315 windows

Sign-off's ``electrical`` check holds every pin to the 70 ps data limit and
judges no pin against the SDC's 40 ps clock-path limit; the project's slew
check does, on the parasitics that OpenROAD extracts from the final DEF
(``make targets-slew``) and on sign-off's own (``make
targets-slew-signoff``), which read the same (``targets-7``).
