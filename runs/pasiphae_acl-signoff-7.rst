Top sign-off of revision 1.1.3
==============================

Run 13 is ``signoff run signoff/pasiphae_acl.toml --record -j 8`` on
``pasiphae_acl-route-10`` (commit ``e2ed8bf``), the top laid out with the
clock-path slew rounds against the views of ``set_engine-route-4``, whose
own whole run is ``set_engine-signoff-1.rst``. It ran in the working build
after the partition's run, with no other sign-off running.

.. code-block:: sh

   make signoff-levels SIGNOFF_CONFIGS=pasiphae_acl SIGNOFF_FLAGS="--record -j 8"

Run 13 took 47 minutes and ended SIGNOFF PASS:

.. code-block:: text

   PASS  crossings    8 of 8 items passed, 114 s
   PASS  bench        16 of 16 items passed, 285 s
   PASS  electrical   13 of 13 items passed, 300 s
   PASS  slack        42 of 42 items passed, 308 s
   PASS  ir           2 of 2 items passed, 1273 s
   PASS  mutants      2 of 2 items passed, 1858 s
   PASS  drc          3 of 3 items passed, 2591 s
           note: the deck ran on 454 of the die's 2268 windows; --seed draws others
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS pasiphae_acl: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Run 12, on the first layout of this revision (commit ``4472568``), also
ended SIGNOFF PASS with 29 checks (setup +18.4 ps, hold +6.4 ps), but the
project's slew check on its parasitics failed at every corner, at the
``cfg_clk`` tree's ``clkbuf_1_0_0_cfg_clk/A`` (46.0 ps at SS), which the
layout was then made again for (``pasiphae_acl-route-10.rst``). Its
``electrical`` check listed that pin at TT as the slowest, 42.7 ps against
the 70 ps data limit.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 11 (route 9, revision 1.1.2)
     - Run 13 (route 10, revision 1.1.3)
   * - Setup slack, hold slack, all modes and corners
     - +14.7 ps, +10.5 ps
     - +15.3 ps, +9.3 ps
   * - Worst setup path at SS
     - ``column_rst_n[1]`` to ``u_set_4/rst_n``
     - ``column_rst_n[1]`` to ``u_set_4/rst_n``
   * - Worst hold path at FF
     - ``u_update_engine.fatal_count[0]`` to a scan input
     - ``key0_tuple[15]`` to ``ingress_tuple[15]``
   * - Drop, VDD and VSS
     - 1.269%, 1.290%
     - 1.273%, 1.294%
   * - Power in the workload
     - 599.8 mW
     - 600.8 mW
   * - Worst data slew (sign-off ``electrical``)
     - 57.9 ps
     - 60.0 ps at ``load_slew50671/A`` (SS)
   * - Slowest pin on a clock path on sign-off's parasitics, SS, TT and FF
       (``make targets-slew-signoff``)
     - not measured
     - 38.9, 35.8 and 35.0 ps at ``clkbuf_1_0_0_cfg_clk/A``
   * - Clock-pin slew at TT, skew, port skew (sign-off's figures)
     - 21.5 ps
     - 22.7 ps, 16.2 ps, 8.9 ps
   * - Wire length
     - 868,974 um
     - 847,599 um
   * - Coverage, lines and branches
     - 99.81%, 99.14%
     - 99.81%, 99.14%
   * - Mutants, all and control
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
   * - DRC
     - 0 violations on 454 of 2,268 windows
     - 0 violations on 454 of 2,268 windows
   * - Bench: rule-row write, scrub pass at 25% free slots and idle
     - 51, 14,101 and 12,174 cycles
     - 51, 14,101 and 12,174 cycles

The surviving mutant is ``row_corrector.sv:35`` again, which needs three
upsets in one tree row. The bench's simulation took 31.8 s of processor
time. The drop is worst at the partitions' feed points, 8.91 mV at
``u_set_2`` on VDD and 9.06 mV at ``u_set_0`` on VSS, as on the earlier
tops.
