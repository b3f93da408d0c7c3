Timing views against their levels' own timing
=============================================

Each level's timing view, as the chip or the top reads it, against the
level's own timing on the same routed database, parasitics and corner. The
layouts are ``set_engine-route-2`` (commit ``5816321``) and
``pasiphae_acl-route-6`` (commit ``4bd6b32``), and the scripts those of
commit ``f89e0ab``.

.. code-block:: sh

   make handoff

``scripts/arc_timing.tcl`` times each level at one corner from its
functional SDC without driving cells and clock uncertainty, and
``scripts/compare_arcs.py`` reads the view's tables at the same slews and
loads. A view's delay arcs carry no derate of their own, and the reading SDC
multiplies them by the corner's data cell derate, so the model's clock to
output is the table's figure times that derate (1.1235 late at SS, 1.05 at
TT and FF late, 0.95 early at SS and TT, 0.912 early at FF). A group fails
where the worst port differs from its own figure by more than 2 ps or 1%,
whichever is larger, unless ``signoff/pending`` lists it.

Results
-------

Setup and hold of the key, register and scan inputs agree within 0.3 ps at
every corner and level. Clock to output, worst port of each group (ps):

.. list-table::
   :header-rows: 1

   * - Level, corner
     - Results, late and early
     - Acknowledge, late and early
     - Read data, late and early
   * - ``set_engine`` SS
     - +3.0, +0.0
     - +3.0, +0.0
     - +2.7, +0.0
   * - ``set_engine`` TT
     - +0.2, +0.0
     - +0.2, +0.0
     - +0.1, +0.0
   * - ``set_engine`` FF
     - +0.5, **−5.2**
     - +0.2, **−5.3**
     - +0.1, **−5.4**
   * - ``pasiphae_acl`` SS
     - +5.8, −0.3
     - +6.0, −0.5
     - +6.0, −0.4
   * - ``pasiphae_acl`` TT
     - +0.4, −0.2
     - +0.6, −0.0
     - +0.8, −0.3
   * - ``pasiphae_acl`` FF
     - +0.4, **−11.1**
     - +0.6, **−5.2**
     - +0.6, **−5.4**

The SS late figures stay within 1% (for example 671.3 against 665.5 ps at
``res1_action[3]``). For the partition the acknowledge group is
``cmd_done`` and ``scrub_done``, and the read data group is ``read_word``.

The six groups in bold are misses. A view's clock to output holds the clock
tree and the wires inside the level, and the reading SDC's early data cell
derate at FF, 0.912 with aging, then shortens the tree too, which the level's
own timing derates as a clock path at 0.95. The model is early by about 4%
of its clock path, pessimistic for hold at the registers that it drives.
The top's results have the longest clock path inside the block (331.4 ps own
at ``res1_tag[11]``), so they differ most. Both misses are listed in
``signoff/pending`` (``set_engine_model_FF_*_early``,
``pasiphae_acl_model_FF_*_early``).

No compared path passes through an SRAM, so no figure here rests on the
typical-only SRAM views. A copy of the partition's SS view with the setup
of ``key_tuple[207]`` moved by 5 ps failed the comparison, and ``make
check-arcs-bad`` holds the script to a bad case of its own.

Not checked
-----------

- The views are of mode func only. Mode shift is timed at the levels and
  by flat timing, and its SDCs are handed off resolved.
- Exceptions with ``-to`` are left out of the top's views, as the writer
  warns, so a view may be tighter than the top's own timing there.
