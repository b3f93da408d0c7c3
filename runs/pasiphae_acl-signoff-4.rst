Top sign-off on the sixth layout
================================

Run 8 is ``signoff run signoff/pasiphae_acl.toml -j 4 --record`` on
``pasiphae_acl-route-6`` (commit ``4bd6b32``) and the partition of
``set_engine-route-2``, whose own whole run had passed just before. Its bench
is that of commit ``a5fe9f1``, before the scrub bound of ``mutants-2``.

.. code-block:: text

   PASS  slack        42 of 42 items passed, 790 s
   PASS  electrical   13 of 13 items passed, 787 s
   PASS  power        4 of 4 items passed, 982 s
   FAIL  ir           1 of 2 items passed, 1672 s
           fail drop/VSS: 2.89 % (at most 1.4), 20.2 mV at hold59036 (0.243, 160.92)
   PASS  mutants      2 of 2 items passed, 4308 s
   FAIL  drc          3 of 4 items passed, 5846 s
           fail rule/M4.S.2: 28 of 'Min. horizontal spacing between M4 : 40nm' at (589.88, 296.41) in pasiphae_acl, (589.92, 296.41) in pasiphae_acl, (589.92, 294.10) in pasiphae_acl and 25 more; stock blocks have none
           note: the deck ran on 454 of the die's 2268 windows; --seed draws others
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF FAIL pasiphae_acl (not signed off): 27 passed; failed: ir, drc; not applicable: frozen, antenna, rebuilt, faults, record

The run took 98 minutes on four jobs, beside other work, and wrote its
figures to ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 7 (route 5)
     - Run 8 (route 6)
   * - Die area, goal at most 224,800 um2
     - 225,648 um2
     - 223,634 um2
   * - Setup slack, hold slack, all modes and corners
     - +15.7 ps, +8.0 ps
     - +17.8 ps, +11.2 ps
   * - Drop, VDD and VSS
     - 1.264%, 1.286%
     - 1.268%, 2.89%
   * - Power in the workload
     - 596.2 mW
     - 598.8 mW
   * - Clock skew, mean latency at SS, clock slew
     - 
     - 15.6 ps, 464.6 ps, 22.2 ps
   * - Wire length
     - 879,024 um
     - 855,942 um, of which 33,231 um on M7 and none on M8 or M9
   * - Coverage, lines and branches
     - 99.81%, 99.14%
     - 99.81%, 99.14%

Drop at the west edge
---------------------

All 1,219 cells over the 1.4% share on VSS lie within 10 um of the west
edge, between y = 159 and 199 um, among the key inputs' hold buffers. The
first VSS strap on M7 stood 11.8 um in from the edge. The grid script puts a
VDD and VSS pair astride each partition's centre line at the M7 pitch, and
at the west edge the pair's VDD strap falls off the die, so the script adds a
VDD strap inside the pair. On the 623.7 um die the pair's centre lies 0.306
um from the edge, the VDD strap's centre left of it, and pdngen then starts
the pairs a whole pitch in, so the pair's VSS strap went too. The script now
adds the inner VSS strap in that case as well (commit ``a975432``).

DRC beside the macro pins
-------------------------

The 28 markers lie in three partition copies at the same place of the
partition, x = 167.10 to 167.14 um and y = 68.6 to 87 um in its frame: the
pin column of lane 1's rule bank 1 low half, whose right edge is at 167.164
um. An M5 strap crosses that column, and pdngen put its vias to the macro's
M4 supply bars up to the bars' ends, so each via's M4 pad ended at 167.101
um, 39 nm from the router's wire on a signal pin at 167.140 um. The fakeram
macros have no layout, so only the pad and the pin wire are drawn, and the
deck asks 40 nm. Neither of the partition's own draws (63 of 315 windows
each) held that place. The partition's grid script now takes out every
supply via within 40 nm of a macro's signal pins (147 of them), and every
supply bar keeps its other vias (commit ``a975432``).

Both fixes change the layouts, which the release run of
``release-1.0.rst`` signs off.
