Top placement after the dependent match and event fixes
=======================================================

Runs 8 to 10 placed and globally routed the top with the floorplan of
``pasiphae_acl-place-1.rst`` (run 6: 64.8 um spine, 10.08 um channels) and
three successive RTL versions. The partition is still a black box without a
timing view, so paths into and out of it are not timed. Timing is setup at SS
on the long-life views with ideal clocks:

.. code-block:: sh

   make check-layout

.. image:: pasiphae_acl-place-2.png
   :width: 600

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Change
   * - 8
     - ``3a5f8ff``
     - dependent compare split into 13-bit slices over two edges, parity
       check per entry, action copies and tag line through the column
       registers
   * - 9
     - ``a6c4367`` and the key register
     - the key registered again beside the dependent array at edge 1
   * - 10
     - ``bc9f501``
     - one key copy for each group of four entries, and one more register
       on every error event on its way to the update engine

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 6
     - Run 8
     - Run 9
     - Run 10
   * - WNS, TNS after placement
     - -183 ps, -4.7 ns
     - -389 ps, -9.2 ns
     - -77 ps
     - -46.5 ps, -0.87 ns
   * - WNS, TNS at global route
     - -225 ps, -6.6 ns
     - -361 ps
     - -92 ps
     - -33.5 ps, -0.97 ns
   * - Congested places at global route
     - 636
     - 1,442
     - 932
     - 414
   * - Tracks over the router's capacity
     - 926
     - not recorded
     - 1,358
     - 469

Run 10 holds 76,249 cells of 9,341 um2 besides taps and partitions, 40,829 of them repair
buffers and inverters. Its first synthesis gave 36,432 cells with 10,275
registers and 4.1% SLVT. The flow's own drop analysis gives 0.65% on VDD and
0.82% on VSS at an assumed activity.

Diagnosis
---------

Run 8 split the dependent compare, but its slices were fed straight from the
ingress registers at the west edge, while the placer keeps the dependent
array about 200 um east of them, beside the update engine. Every key bit then
crossed that distance and fanned out to 16 entries in one cycle (worst path
``ingress_tuple[53]`` to ``u_dependent_match.gen_lane[0].piece_match[1][4]``,
-389 ps). Run 9 registered the key again beside the array, within the edges
the dependent result already had, and the worst path moved to the error
events of column 2 (``column_event_row[2]`` to ``u_update_engine.row_seen``,
-77 ps), which crossed most of the spine in one cycle. Run 10 gave each group
of four entries its own key copy and every event one more register, so that
counters and status still see events in the same order.

Open
----

The worst paths of run 10 are the ingress-to-key-copy hop (-46.5 ps after
placement) and the running best between columns 1 and 2
(``gen_merge[1].u_result_merge.best_leaf`` to ``gen_merge[2]``, -37 ps),
whose wire spans a column pitch of 213 um. Global route still leaves 469
tracks over capacity in the spine, which detailed routing may or may not
absorb. Neither the clock tree nor detailed routing has run, and no figure
here includes the partition's own boundary paths.
